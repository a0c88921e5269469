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
                       $(PROJECT_ROOT)/rtl/l1d_beat_fold.sv \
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
# and each row's register column, the spine the east column's fold gates and the repeaters of the crossings, and
# the east strip the L2 link. Each width is moved to the nearest partition origin on
# the row and track grid. The row channels take the widest width on that grid up to the 12 um limit.
# The west region is sized from the vertical demand at run 42's busiest cut with the beats folded. The east strip
# holds the link's fence at the other fences' density: at 15 um and 55% its M3 ran at 0.94 of its tracks over
# the whole fence on the route (run 62). The south strip holds the aspect at 1.65 with both.
export WEST_REGION = 110
export EAST_STRIP = 30
export NORTH_STRIP = 10
export SOUTH_STRIP = 128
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
export WEST_INSTRUCTION_SPAN = 250
export WEST_RESULT_SPAN = 120
export WEST_PIN_GAP = 2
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
export SCAN_CHAINS = 30
export SCAN_RING_CLOCK = ring_clk
# The RTL has 29 chains for the main clock's flops and one for the ring node's.
export SCAN_MAX_LENGTH = 1000
export SCAN_KEEP_OUT = *reset_sync*
export SCAN_NO_END = *u_sync*meta*

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export ROUTE_LAYER_ADJUSTMENT = M2 0.35 M3 0.25 M4 0.25 M5 0.15 M6 0.05 M7 0.05

# Placement settings are read by the placement and every later stage only, so that a change to them keeps
# the synthesized netlist, the floorplan and the power grid.
include $(PROJECT_ROOT)/flow/ushuaia_l1d/place.mk
