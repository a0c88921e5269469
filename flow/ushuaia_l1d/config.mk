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
# and both columns' port and capture registers, the spine the east column's fold gates, the fill copies and the
# repeaters of the crossings, and the east strip the L2 link. Each width is moved to the nearest partition origin on
# the row and track grid. The row channels take the widest width on that grid up to the 12 um limit.
# The west region is sized from the vertical demand at run 42's busiest cut with the beats folded, and the south
# strip holds the aspect at 1.65 with that region.
export WEST_REGION = 110
export EAST_STRIP = 15
export NORTH_STRIP = 10
export SOUTH_STRIP = 103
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

# Placement
export PLACE_DENSITY = 0.60
export PLACE_PAD = 1
export DETAIL_PAD = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export ROUTE_LAYER_ADJUSTMENT = M2 0.35 M3 0.25 M4 0.25 M5 0.15 M6 0.05 M7 0.05
export SELECT_FENCE_FLOPS = u_select.entry_leaders* u_select.entry_first* u_select.entry_store_words* \
  u_select.entry_count* u_select.entry_ready* u_select.g_entry*pending* u_select.g_entry*first_column* \
  u_select.g_entry*valid* u_select.g_entry*store_pick* u_select.g_read_copy* u_select.started* u_select.record_* \
  u_select.queue_free* u_select.gap* u_select.store_free* u_select.store_left* u_select.head_valid* \
  u_select.head_bank* u_select.miss_seen* u_select.popped_seen* u_select.summary_* u_select.g_pair_issue* \
  u_select.g_bank_issue* u_select.lookup_id* u_select.lookup_words* u_select.store_w* u_ring.invalidate_pending*
export FENCE_DENSITY = 0.35
# Row groups: name, what the number counts (bank or pair), how the cells are found ("flops" for registers with the
# levels of logic ahead of them, "cells" by name), where they stand ("region" in the west region's column along the
# partitions' pins, "pins" beside the bank's pins, "spine"), and a regular expression over register or cell names
# with %d for the number. A dot stands for each bracket, since the list is read without backslashes. The groups of
# one row and column are stacked in this order, the last nearest the merge. Both columns' port and capture
# registers stand in the west region at their row's height, and each bank's fold gates beside its result pins.
# The fold and the row OR are modules that synthesis keeps, so their cells carry the instance's name.
export ROW_FENCE_FLOPS = \
  port bank flops region ^(u_select.g_port.%d.[.]|bank_reset.%d.) \
  fold bank cells pins ^u_merge.g_capture.%d.[.]u_fold/ \
  capture bank flops region ^(u_merge.g_capture.%d.[.]|capture_reset.%d.) \
  row pair cells region ^u_merge.g_row.%d.[.]u_or/ \
  fill pair flops spine ^u_link.g_fill_row.%d.[.]
export ROW_FENCE_DEPTH = 20
# Groups that stand at their bank's pins take a strip of this width along the pin edge, over the pins they use.
export PIN_FENCE_WIDTH = 3
export ROW_FENCE_LEVELS = 2
# Spread over the whole row at 25%, the stacks drew long nets that the slew repair buffered 9,727 times, against
# 1,649 at 35%, and the placement lost 295 ps (run 45 against run 44).
export ROW_FENCE_DENSITY = 0.35
# Every fence leaves a lane of this share of the west region's width free at its height.
export FENCE_LANE_SHARE = 0.34
export MERGE_FENCE_FLOPS = ^u_merge[.](?!g_capture|g_copy)
# Slices of the merge: a regular expression whose group is a register's bit index, and the bits per lane. Lanes j
# and j + 8 share slice j, since both take their words from word j of the folded beat.
export MERGE_SLICES = 8
export MERGE_LANE_FLOPS = ^u_merge[.](?:g_hold.[0-9]+.[.]data|out_data_word).([0-9]+). 32 \
  ^u_merge[.](?:g_hold.[0-9]+.[.]mask|out_mask_word).([0-9]+). 1
export MERGE_FENCE_DENSITY = 0.50
export RESET_SYNC_FLOPS = u_reset_sync.stages*
export RESET_FENCE_WIDTH = 6
export EAST_FENCE_FLOPS = ^u_link[.]
export LINK_FENCE_DENSITY = 0.55
# Path groups: name, start registers, end registers (regular expressions over register names) and the partition
# pins that the paths pass (a regular expression over instance/pin names), "-" where a field does not apply
export PATH_GROUPS = \
  select_loop ^u_select[.](entry_leaders|entry_first|g_entry.[01].[.]pending) \
    ^u_select[.](entry_leaders|entry_first|g_entry.[01].[.]pending) - \
  pt_west ^u_select[.](g_bank_issue|g_pair_issue|lookup_id|lookup_words|store_w) ^u_select[.]g_port.[0246]. - \
  pt_east ^u_select[.](g_bank_issue|g_pair_issue|lookup_id|lookup_words|store_w) ^u_select[.]g_port.[1357]. - \
  fill_row_in ^u_link[.](?!g_fill_row) ^u_link[.]g_fill_row - \
  fill_row_out ^u_link[.]g_fill_row ^(?!u_link[.]) - \
  capture_west ^u_merge[.]g_capture.[0246]. ^(?!u_merge[.]g_capture) - \
  capture_east ^u_merge[.]g_capture.[1357]. ^(?!u_merge[.]g_capture) - \
  credit_west - ^ ^g_bank.[0246].[.]u_bank/ack_(entry|record)_credit \
  credit_east - ^ ^g_bank.[1357].[.]u_bank/ack_(entry|record)_credit \
  link_out ^u_link[.](?!g_fill_row) ^(?!u_link[.]) - \
  link_in ^(?!u_link[.]|u_merge[.]g_capture) ^u_link[.](?!g_fill_row) - \
  req_west ^(u_select[.]g_port.[0246].|bank_reset.[0246].) - ^g_bank.[0246].[.]u_bank/(req_|rst_in) \
  req_east ^(u_select[.]g_port.[1357].|bank_reset.[1357].) - ^g_bank.[1357].[.]u_bank/(req_|rst_in) \
  rsp_west - ^u_merge[.]g_capture.[0246]. ^g_bank.[0246].[.]u_bank/rsp_ \
  rsp_east - ^u_merge[.]g_capture.[1357]. ^g_bank.[1357].[.]u_bank/rsp_
# Budgets outside the partition of the groups that pass its pins, in ps
export PORT_BUDGETS = req_west 300 req_east 300 rsp_west 400 rsp_east 400
export CONGESTION_PASSES = 0
export CONGESTION_MAX_FANOUT = 1000
