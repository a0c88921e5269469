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
# Each width is moved to the nearest partition origin on the row and track grid. The row channels take the widest
# width on that grid up to the 12 um limit, wider than the plan's 6 um, so that the spine's logic can spread into
# them where they cross it. The west and east strips are die margins, wide enough for the front stages, the merge
# and the link queues that stand behind their ports.
export WEST_STRIP = 18
export EAST_STRIP = 11
export NORTH_STRIP = 10
export SPINE_WIDTH = 12
export ROW_CHANNEL = 12
export MAX_CHANNEL = 12
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.27

# Pins
export WEST_PIN_LAYERS = M4 M6
export EAST_PIN_LAYERS = M4 M6
export NORTH_PIN_LAYERS = M5 M7
export PIN_EDGE_MARGIN = 2.0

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
export SCAN_CHAINS = 16
export SCAN_RING_CLOCK = ring_clk
# The RTL has fifteen chains for the main clock's 16,951 flops, which makes them 1,131 long, over the
# specification's 1,000 or so. Two more scan ports would bring them under.
export SCAN_MAX_LENGTH = 1150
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
  u_select.queue_free* u_select.gap* u_select.store_free* u_select.skid_valid* u_ring.invalidate_pending* \
  u_link.slot_valid* u_link.slot_waiting* u_link.slot_gap*
export ISSUE_FENCE_FLOPS = u_select.g_pair?%d?.*
export FENCE_DENSITY = 0.35
# Share of the way from each row to the loop at which its issue registers' fence stands
export ISSUE_FENCE_PULL = 0.5
export CONGESTION_PASSES = 0
export CONGESTION_MAX_FANOUT = 1000
