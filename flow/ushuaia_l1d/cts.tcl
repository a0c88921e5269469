# ushuaia_l1d clock tree

source $::env(FLOW_SCRIPTS)/common/open.tcl
source $::env(FLOW_SCRIPTS)/ushuaia_l1d/clock.tcl
source $::env(FLOW_SCRIPTS)/ushuaia_l1d/report.tcl
open_stage place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# Estimate clock wires on the tree's layer
# The platform's clock wire is 51 ohm/um, which the tree builder would answer with needless levels.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Read the partition's register latency from its slow view
# Every register of both levels is clocked at one target, the partition pin's arrival plus the partition's mean
# register latency, taken here as the middle of the view's range.
lassign [bank_tree_latency slow] tree_min tree_max from_view
set bank_latency [expr {($tree_min + $tree_max) / 2}]
if {$from_view} {
  puts [format "cts: partition registers %.1f to %.1f ps after the pin, mean taken as %.1f ps" \
    $tree_min $tree_max $bank_latency]
} else {
  puts "cts: the partition view has no clock tree, so its registers count as clocked at the pin"
}

# Find the top's regions around the partitions
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set bounds [dict create west [$die xMax] east [$die xMin] north [$die yMin] spine_low [$die xMin] \
  spine_high [$die xMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MACRO)} {
    continue
  }
  set box [$inst getBBox]
  dict set bounds west [expr {min([dict get $bounds west], [$box xMin])}]
  dict set bounds east [expr {max([dict get $bounds east], [$box xMax])}]
  dict set bounds north [expr {max([dict get $bounds north], [$box yMax])}]
  if {[$box xMax] < $middle} {
    dict set bounds spine_low [expr {max([dict get $bounds spine_low], [$box xMax])}]
  } else {
    dict set bounds spine_high [expr {min([dict get $bounds spine_high], [$box xMin])}]
  }
}

# Name the region and band of a point
# Strips and the spine are cut into bands along y, the north strip and the row channels along x.
proc gate_region {x y bounds span} {
  set band [expr {int(floor(double($y) / $span))}]
  if {$x < [dict get $bounds west]} {
    return "west_$band"
  }
  if {$x > [dict get $bounds east]} {
    return "east_$band"
  }
  if {$y > [dict get $bounds north]} {
    return "north_[expr {int(floor(double($x) / $span))}]"
  }
  if {$x > [dict get $bounds spine_low] && $x < [dict get $bounds spine_high]} {
    return "spine_$band"
  }
  set side [expr {$x < [dict get $bounds spine_low] ? "west" : "east"}]
  return "channel_${side}_[expr {int(floor(double($y) / $span))}]"
}

# Split each clock gate by region
# A gate enables one stage or slot across all sixteen lanes, whose registers lie along a whole strip or the spine.
# Each band of CLOCK_GATE_SPAN um in one region gets its own copy of the gate, placed among its registers, so that
# every gated tree stays local and the main tree balances the copies. A band with few registers joins the
# nearest larger one.
set span [expr {round($::env(CLOCK_GATE_SPAN) * $dbu)}]
set gates 0
set copies 0
foreach inst [$block getInsts] {
  if {![string match $::env(CLOCK_GATE_CELL) [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set gated_net [[$inst findITerm GCLK] getNet]
  set groups [dict create]
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend groups [gate_region $x $y $bounds $span] [list $iterm $x $y]
  }

  set centers [dict create]
  dict for {key members} $groups {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 1]
      incr sum_y [lindex $member 2]
    }
    dict set centers $key [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  set large [dict keys [dict filter $groups script {key members} {
    expr {[llength $members] >= $::env(CLOCK_GATE_MIN_SINKS)}
  }]]
  if {[llength $large] <= 1} {
    continue
  }
  dict for {key members} $groups {
    if {$key in $large} {
      continue
    }
    lassign [dict get $centers $key] x y
    set nearest [lindex $large 0]
    set best ""
    foreach other $large {
      lassign [dict get $centers $other] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set nearest $other
      }
    }
    dict set groups $nearest [concat [dict get $groups $nearest] $members]
    dict unset groups $key
  }

  set index 0
  foreach key [lsort [dict keys $groups]] {
    lassign [dict get $centers $key] x y
    if {$index == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$index"]
      foreach iterm [$inst getITerms] {
        set term [[$iterm getMTerm] getName]
        if {$term ne "GCLK" && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          [$gate findITerm $term] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_$index"]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach member [dict get $groups $key] {
        set sink [lindex $member 0]
        $sink disconnect
        $sink connect $net
      }
      incr copies
    }
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] $y
    $gate setPlacementStatus PLACED
    incr index
  }
}
puts "cts: $gates clock gates, $copies copies added by region"
global_connect
detailed_placement

# Buffer the gates' enables to their copies
# The clock nets are held untouched meanwhile, or the repair would buffer them as long wires ahead of the tree.
set clock_nets {}
foreach port {clk ring_clk} {
  lappend clock_nets [[$block findBTerm $port] getNet]
}
foreach inst [$block getInsts] {
  if {[string match $::env(CLOCK_GATE_CELL) [[$inst getMaster] getName]]} {
    lappend clock_nets [[$inst findITerm GCLK] getNet]
  }
}
set clock_nets [get_nets [lmap net [lsort -unique $clock_nets] {$net getName}]]
set_dont_touch $clock_nets
estimate_parasitics -placement
repair_design
unset_dont_touch $clock_nets
detailed_placement

# Build one tree for each clock
# With its default insertion delay, the tree builder gives the partition pins and the clock gates a tree of their
# own, and leads the partition pins by the view's max clock tree path. The trim below brings the pins to the mean.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -balance_levels -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  {*}$::env(CTS_OPTIONS)

# Legalize the tree buffers
set_placement_padding -global -left $::env(DETAIL_PAD) -right $::env(DETAIL_PAD)
detailed_placement
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
report_clock_levels "cts: built"

# Measure every leaf and partition pin against the common target
# With CLOCK_TRIM_ROUNDS above 0 the early ones also get delay buffers. Six rounds took the spread from 223 to
# 142 ps at the cost of 3,561 buffers and a timing update a round, short of the limit, so the trim is off.
lassign [trim_clock_tree $bank_latency $::env(CLOCK_TRIM_ROUNDS) $::env(CLOCK_TRIM_TOLERANCE) \
  $::env(CLOCK_TRIM_CELL) $::env(CLOCK_TRIM_STEP) $::env(CLOCK_TRIM_PERCENTILE) $::env(CLOCK_TRIM_MOST)] \
  target worst added
puts [format "cts: target %.1f ps, worst leaf %.1f ps off, %d trim buffers" $target $worst $added]
detailed_placement
estimate_parasitics -placement
report_clock_levels "cts: trimmed"

# Read the constraints again on the built tree
# With the tree built, the port budgets count from the mean register arrival instead of the clock port.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Hold test_mode low for the repairs
# It is low in functional use. While the chains shift it is high, but then only the scan paths change, and the
# repair sees those with scan_en free. High, it would also stop every gated clock in the timer.
set_case_analysis 0 [get_ports test_mode]

# Repair setup at the slow corner and hold at both
# The setup repair is capped, because on this top 600 iterations left the worst path as it was and took eight
# minutes.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) \
  -max_passes $::env(REPAIR_PASSES) -max_iterations $::env(CTS_SETUP_ITERATIONS) -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

# Report the tree and timing
estimate_parasitics -placement
report_clock_levels "cts: repaired"
report_stage_timing cts

close_stage cts.odb
