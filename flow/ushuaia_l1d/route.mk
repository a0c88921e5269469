# ushuaia_l1d settings after placement

include $(dir $(DESIGN_CONFIG))config.mk

# Clock tree
# Skew and insertion count over the registers of both levels.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_ROOT_BUF = BUFx24_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 30
export CTS_OPTIONS = -obstruction_aware -distance_between_buffers 150
export CLOCK_WIRE_LAYER = M7
export CLOCK_GATE_CELL = ICG*
export CLOCK_GATE_SPAN = 90
export CLOCK_GATE_MIN_SINKS = 8
export CLOCK_TRIM_CELL = BUFx2_ASAP7_75t_L
export CLOCK_TRIM_STEP = 20
export CLOCK_TRIM_TOLERANCE = 10
export CLOCK_TRIM_ROUNDS = 0
export CLOCK_TRIM_PERCENTILE = 100
export CLOCK_TRIM_MOST = 8
export CLOCK_SKEW_LIMIT = 100
export CLOCK_INSERTION_LIMIT = 600

# Timing repair
export SETUP_MARGIN = 0
export HOLD_MARGIN = 15
export REPAIR_TNS = 0
export REPAIR_PASSES = 10
export CTS_SETUP_ITERATIONS = 100

# Global route of the placement
# The crossings between the regions route on the upper layers, as the route stage will give them, and are judged
# on these parasitics with ideal clocks. CROSSING_GROUPS names groups of PATH_GROUPS. Their nets that cross a
# partition, CROSSING_MIN_SPAN or more from west to east, are held to CROSSING_LAYERS, and the worst nets by slack
# are the router's critical nets.
# M4 and M5 join the held layers for the runs at the crossings' ends, since the partitions' abstract blocks both
# over them. Held to M6 and M7, the nets that end at the east column's pins needed M7 in the 12 um spine (101% of
# its tracks over row 1) and detoured up to 2 mm through the south and east strips (run 46). With M5 the spine
# cleared, but an east port stack's request bits still had to leave it on M6, which the fence column used to 76%,
# and they detoured on M6 through the strips and the row channels (run 47).
export CROSSING_GROUPS = pt_lookup_west pt_lookup_east pt_store_west pt_store_east fill_head fill_row_in fill_row_out \
  capture_west capture_east credit_west credit_east link_out link_in req_west req_east rsp_west rsp_east \
  capture_far_west capture_far_east
export CROSSING_LAYERS = M4-M7
export CROSSING_MIN_SPAN = 150
export CRITICAL_NETS_PERCENTAGE = 10

# Global route
# ROUTE_ENGINE is fastroute or cugr. CUGR takes 6 to 15 minutes on this top, where each of FastRoute's overflow
# passes takes 5 to 20.
export ROUTE_ENGINE = cugr
export ROUTE_ITERATIONS = 30
export ROUTE_MAX_OVERFLOW = 0

# Detailed route
export ROUTE_THREADS = 4
export ROUTE_END_ITERATION = 64
export ROUTE_MAX_VIOLATIONS = 0

# Final reports
# The platform's RC table has no entry for the mesh layers. These are the extraction rules' values.
export M8_RESISTANCE = 8.4e-3
export M9_RESISTANCE = 8.9e-3
