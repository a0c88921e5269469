# l1d_bank settings after placement

include $(dir $(DESIGN_CONFIG))config.mk

# Clock tree
# The tree is built from SLVT buffers and gates, which take about 45 ps off the mean latency against LVT.
# Its 500 or so cells count against the SLVT share, which the timing ECO brings back under its target.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 20
export CTS_CLUSTER_DIAMETER = 35
export CTS_GATE_CLUSTER_SIZE = 16
export CTS_GATE_CLUSTER_DIAMETER = 50
export CTS_MACRO_REACH = 30
export CTS_MACRO_LEAD = 30e-12
export CTS_ROOT_GATE = u_root_gate.u_icg
export CTS_ROOT_GATE_CELL = ICGx4_ASAP7_75t_SL
export CTS_GATE_CELL = ICGx2_ASAP7_75t_SL
# Gates with more registers than this are cloned, so that every gated branch needs two buffer levels
export CTS_GATE_SINKS = 60
# The group-select registers, clocked a little ahead of the mean and within the budget around it
export CTS_EARLY_REGISTERS = u_data.da_data_group*
export CTS_EARLY_LEAD = 15e-12
# Branch means within 8 ps of the registers' mean, every register within the 25 ps budget around it
export CTS_BALANCE_TOLERANCE = 8e-12
export CTS_BALANCE_BUDGET = 25e-12
export CTS_BALANCE_ROUNDS = 40

# Timing repair
# Flat timing reads hold inside a partition a few picoseconds worse than the partition alone.
export SETUP_MARGIN = 0
export HOLD_MARGIN = 10
export ROUTE_REPAIR_ITERATIONS = 200

# Global route
# The placement's congestion map puts most demand on M2 and M3 and leaves M5 half used.
export ROUTE_LAYER_ADJUSTMENT = M2 0.35 M3 0.25 M4 0.25 M5 0.10
export ROUTE_ITERATIONS = 10
# Detailed routing starts only from a global route whose overflow it can clear in its first passes, a few tens
# of edges. More than that means the floorplan or the placement needs work, and more rounds make it worse.
export ROUTE_OVERFLOW_LIMIT = 50

# Detailed route
export ROUTE_THREADS = 8
export ROUTE_END_ITERATION = 64
