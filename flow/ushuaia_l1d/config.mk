# ushuaia_l1d flow settings

export PLATFORM = asap7
export DESIGN_NAME = ushuaia_l1d
export DESIGN_NICKNAME = ushuaia_l1d

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export PROJECT_ROOT

# Sources
# The partition's RTL stays out, so that l1d_bank is the black box of its Liberty view.
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/l1d_pkg.sv \
                       $(PROJECT_ROOT)/rtl/l1d_clock_gate.sv \
                       $(PROJECT_ROOT)/rtl/l1d_sync.sv \
                       $(PROJECT_ROOT)/rtl/l1d_reset_sync.sv \
                       $(PROJECT_ROOT)/rtl/l1d_input.sv \
                       $(PROJECT_ROOT)/rtl/l1d_agen.sv \
                       $(PROJECT_ROOT)/rtl/l1d_match.sv \
                       $(PROJECT_ROOT)/rtl/l1d_select.sv \
                       $(PROJECT_ROOT)/rtl/l1d_row_or.sv \
                       $(PROJECT_ROOT)/rtl/l1d_merge.sv \
                       $(PROJECT_ROOT)/rtl/l1d_link.sv \
                       $(PROJECT_ROOT)/rtl/l1d_ring.sv \
                       $(PROJECT_ROOT)/rtl/ushuaia_l1d.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/ushuaia_l1d.sdc
export FLOW_SDC = $(SDC_FILE)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow
export FLOW_FREE_TEST_PINS = 1

# Partition views
export BANK_MACRO = l1d_bank
export BANK_VIEWS ?= $(PROJECT_ROOT)/build/topflow/views
export ADDITIONAL_LEFS = $(BANK_VIEWS)/$(BANK_MACRO).lef
export ADDITIONAL_LIBS = $(BANK_VIEWS)/$(BANK_MACRO)_slow.lib

# Corners
# The first Vt gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_VIEWS)/$(BANK_MACRO)_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_VIEWS)/$(BANK_MACRO)_fast.lib

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan
# All partitions stand MY with their pins to the west. The west region holds the front stages, SEL, the merge
# and the west column's port registers, the spine the east column's port registers and the repeaters of the
# crossings, and the east strip the L2 link. Each width is moved to the nearest partition origin on the row and
# track grid. The row channels take the widest width on that grid up to the 12 um limit.
# The west region is sized from the vertical demand at its busiest cut in the first placement (run 29), and the
# south strip holds the aspect at 1.65 with that region.
export WEST_REGION = 64
export EAST_STRIP = 15
export NORTH_STRIP = 10
export SOUTH_STRIP = 28
export SPINE_WIDTH = 12
export ROW_CHANNEL = 12
export MAX_CHANNEL = 12
export ASPECT_MIN = 1.65
export ASPECT_MAX = 1.95
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.27

# Pins
export WEST_PIN_LAYERS = M4 M6
export EAST_PIN_LAYERS = M4 M6
export NORTH_PIN_LAYERS = M5 M7
export PIN_EDGE_MARGIN = 2.0
export WEST_PIN_SPAN = 360
export EAST_PIN_SPAN = 360

# Power grid
export RAIL_PITCH = 0.54
export MESH_WIDTH = 1.6
export MESH_PITCH = 10.0
export RAIL_STACK_COLUMNS = 2
export PARTITION_STACK_ROWS = 4
export PAD_SIZE = 16.0
export PAD_PITCH = 50.0
export PAD_POINTS = 5

# Scan
export SCAN_FIRST_CHAIN = 32
export SCAN_CHAINS = 27
export SCAN_RING_CLOCK = ring_clk
# The RTL has 26 chains for the main clock's flops and one for the ring node's.
export SCAN_MAX_LENGTH = 1000
export SCAN_KEEP_OUT = *reset_sync*
export SCAN_NO_END = *u_sync*meta*

# Placement
export PLACE_DENSITY = 0.60
export PLACE_PAD = 1
export DETAIL_PAD = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export ROUTE_LAYER_ADJUSTMENT = M2 0.35 M3 0.25 M4 0.25 M5 0.15 M6 0.05 M7 0.05
export SELECT_LOOP_FLOPS = u_select.held_leaders*
export SELECT_FENCE_FLOPS = u_select.held_leaders* u_select.held_first* u_select.held_store* u_select.record_* \
  u_select.entry_* u_select.summary_* u_select.held_pending* u_select.held_valid* u_select.held_started* \
  u_select.queue_free* u_select.gap* u_select.store_free* u_select.skid_valid* u_select.head_valid* \
  u_select.head_bank* u_select.miss_seen* u_select.popped_seen* u_ring.invalidate_pending*
export FENCE_DENSITY = 0.35
# Row groups: name, kind (pair, bank, spine, or "or" for the cells that a pair's two banks' registers both drive),
# and a regular expression over register names with %d for the number. A dot
# stands for each bracket, since the list is read without backslashes.
export ROW_FENCE_FLOPS = issue pair ^u_select.g_pair.%d.[.] \
  port bank ^u_select.g_port.%d.[.] \
  capture bank ^u_merge.g_capture.%d.[.] \
  row or ^u_merge.g_capture.%d.[.]
export ROW_FENCE_DEPTH = 15
export ROW_FENCE_LEVELS = 2
export EAST_FENCE_FLOPS = ^u_link[.]
export LINK_FENCE_DENSITY = 0.55
export CONGESTION_PASSES = 0
export CONGESTION_MAX_FANOUT = 1000
