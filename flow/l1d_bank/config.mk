# l1d_bank flow settings

export PLATFORM = asap7
export DESIGN_NAME = l1d_bank
export DESIGN_NICKNAME = l1d_bank

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export PROJECT_ROOT

# Sources
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/l1d_pkg.sv \
                       $(PROJECT_ROOT)/rtl/l1d_clock_gate.sv \
                       $(PROJECT_ROOT)/rtl/l1d_data_sram.sv \
                       $(PROJECT_ROOT)/rtl/l1d_tag_sram.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/bank_*.sv)) \
                       $(PROJECT_ROOT)/rtl/l1d_bank.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/l1d_bank.sdc
export FLOW_SDC = $(SDC_FILE)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow

# Macros
export DATA_MACRO = fakeram7_64x256
export TAG_MACRO = fakeram_32x46
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(DATA_MACRO).lef \
                         $(PLATFORM_DIR)/lef/$(TAG_MACRO).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(DATA_MACRO).lib \
                         $(PLATFORM_DIR)/lib/NLDM/$(TAG_MACRO).lib

# Corners
# The first Vt gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map and the generic ABC pass give slow carry chains at this size.
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Floorplan
# The outline follows the top's rows, so width over height is set here and the area by utilization.
export PARTITION_UTILIZATION = 54
export PARTITION_ASPECT = 1.08
export CORE_MARGIN = 1.08
export MACRO_PIN_CHANNEL = 16.2
export MACRO_HOLD_ROOM = 5.4
export MACRO_HOLD_DENSITY = 40
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.08
# Rows cut at each channel mouth, below the row halo: along the macro edge from the pin edge and past the pin halo
# (reach), and into the band (depth, six rows)
export MACRO_MOUTH_REACH = 3.0
export MACRO_MOUTH_DEPTH = 1.62
export TAG_EDGE_DISTANCE = 8.0
export TAG_GAP = 5.4
export PIN_STRIP = 14.0

# Pins
export PIN_LAYER = M4
export PIN_PITCH = 0.144
export PIN_GROUP_GAP = 1.44

# Power grid
export RAIL_PITCH = 0.54
export STRAP_WIDTH = 0.12
export STRAP_PITCH = 5.4

# Scan
export SCAN_CHAINS = 4
export SCAN_MAX_LENGTH = 1000
export SCAN_KEEP_OUT = *u_reset_sync*
export SCAN_NO_END = *u_sync*meta*
export SCAN_COLUMN_WIDTH = 10.0

# Placement
export PLACE_DENSITY = 0.50
export PLACE_PAD = 1
export DETAIL_PAD = 0
export REPAIR_TNS = 100
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M4
