# l1d_bank clock tree

source $::env(FLOW_SCRIPTS)/common/open.tcl
source $::env(FLOW_SCRIPTS)/l1d_bank/procs.tcl
open_stage place.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Estimate clock wires on M5
# The platform's clock wire is 51 ohm/um, which the tree builder would answer with needless levels.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the net
# The tree builder would give the macros a tree of their own that arrives well before the registers. They get
# a branch of the register tree once that is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend macro_clocks $inst [[$pin getNet] getName]
  $pin disconnect
}
puts "cts: [expr {[llength $macro_clocks] / 2}] macro clock pins taken off the tree"

# Strengthen the clock gates
# The wrapper's ICGx1 in RVT drives a whole branch, and its slow edge adds directly to the insertion delay.
set db [ord::get_db]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  if {[$inst getName] eq $::env(CTS_ROOT_GATE)} {
    $inst swapMaster [$db findMaster $::env(CTS_ROOT_GATE_CELL)]
  } else {
    $inst swapMaster [$db findMaster $::env(CTS_GATE_CELL)]
  }
}

# Split the largest gated branches
clone_clock_gates $::env(CTS_ROOT_GATE) $::env(CTS_GATE_SINKS)

# Build the tree below the root clock gate
# The second-level clock gates are sinks of the root's tree, clustered by their own size and diameter. The tree
# gets no wide-spacing rule, because the global router restarts its rounds each time it has to drop one.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -macro_clustering_size $::env(CTS_GATE_CLUSTER_SIZE) -macro_clustering_max_diameter $::env(CTS_GATE_CLUSTER_DIAMETER)

# Balance the branches around the registers' mean
balance_tree $::env(CTS_ROOT_BUF) $::env(CTS_BALANCE_TOLERANCE) $::env(CTS_BALANCE_BUDGET) $::env(CTS_BALANCE_ROUNDS)

# Clock the group-select registers from a measured tap
# The tapped registers keep the balance tolerance inside the budget. A tap has about half the tree's stages
# and one long wire, so extraction moves it differently from the mean, in run O by 7.5 ps.
tap_registers $::env(CTS_EARLY_REGISTERS) $::env(CTS_ROOT_BUF) [lindex $::env(CTS_BUF_LIST) 0] \
  $::env(CTS_EARLY_LEAD) $::env(CTS_MACRO_REACH) \
  [expr {$::env(CTS_BALANCE_BUDGET) - $::env(CTS_BALANCE_TOLERANCE)}] $::env(CTS_BALANCE_BUDGET)

# Clock the macros a little ahead of the registers' mean
# The macros need about 50 ps of hold on every input, which an early clock gives them without thousands of
# hold buffers, and the read path out of them is the partition's longest.
set macros {}
set root_net ""
foreach {inst net_name} $macro_clocks {
  lappend macros $inst
  set root_net $net_name
}
build_macro_tree $macros clk $root_net $::env(CTS_ROOT_BUF) $::env(CTS_MACRO_REACH) $::env(CTS_MACRO_LEAD)
global_connect

# Legalize the tree buffers
set_placement_padding -global -left $::env(DETAIL_PAD) -right $::env(DETAIL_PAD)
detailed_placement
estimate_parasitics -placement
report_tree "cts: before repair"

# Read the constraints again on the built tree
# With the tree built, the port budgets count from the mean register arrival instead of the clock port.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the tree and timing
estimate_parasitics -placement
report_tree "cts: after repair"
report_stage_timing cts

close_stage cts.odb
