# ushuaia_l1d placement

source $::env(FLOW_SCRIPTS)/common/open.tcl
source $::env(FLOW_SCRIPTS)/common/scan.tcl
open_stage scan.odb
set block [ord::get_db_block]

# Find the clock port behind a flop through buffers, inverters and clock gates
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

# Order a group of flops down its west half and back up its east half
# Both ends then lie at the north end of the group, near the scan ports.
proc loop_order {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set middle [expr {[llength $by_x] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x 0 [expr {$middle - 1}]]]
  set up [lsort -integer -index 2 [lrange $by_x $middle end]]
  return [lmap flop [concat $down $up] {lindex $flop 0}]
}

# Connect one chain from its scan_in port through the flops to its scan_out port
proc connect_chain {chain order} {
  set block [ord::get_db_block]
  set end_inst [lindex $order end]
  if {[string match $::env(SCAN_NO_END) [$end_inst getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 $end_inst]
  }
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $in_term connect $previous
  }
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $previous
    }
  }
  release_port $out_term
  $out_term connect $previous
  puts "place: chain $chain on [[lindex $order 0] getName] ... [[lindex $order end] getName], [llength $order] flops"
  return [llength $order]
}

# Routing layers and cell choice
# The congestion estimate at the end of this stage takes the global route's own adjustments. With the platform's
# flat 0.25 it counted a quarter less of M6 and M7 than the route has over the partitions.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $::env(DONT_USE_CELLS)

# Buffer the ports
# Synthesis buffers are taken out first, so that timing-driven placement sizes the nets itself.
remove_buffers
buffer_ports -inputs -outputs

# Find the spine between the partition columns
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set spine_low [$die xMin]
set spine_high [$die xMax]
set pair_rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MACRO)} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $middle} {
    set spine_low [expr {max($spine_low, [$box xMax])}]
  } else {
    set spine_high [expr {min($spine_high, [$box xMin])}]
  }
  if {[regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    dict set pair_rows [expr {$bank / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}

# Fence a group of cells into the spine around a height
# The fence spans the spine's width, and its height follows from the cells' area at the given density. The placer
# keeps every other cell out of it.
proc fence_spine {name insts center density spine_low spine_high} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set width [expr {$spine_high - $spine_low}]
  set row [[lindex [$block getRows] 0] getSite]
  set half [expr {int(ceil($area / $density / $width / 2 / [$row getHeight])) * [$row getHeight]}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $spine_low [expr {$center - $half}] $spine_high [expr {$center + $half}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "place: fence %s holds %d cells, %.0f um2, in %.1f x %.1f um at y %.1f um" $name [llength $insts] \
    [expr {$area / 1e6}] [expr {$width / 1e3}] [expr {2 * $half / 1e3}] [expr {$center / 1e3}]]
  return $half
}

# Fence the select loop at the middle of the spine
# The loop registers, the credit counters and the logic between them stand in one block of the spine at the
# middle row channel, so that the one-cycle loop stays short and the rest of the spine is left to the buses.
# Logic that only feeds the loop from other registers, such as the line match from AG, stays out of the fence:
# it was two thirds of the fence's cells and stretched the loop along the spine.
set loop_flops [get_cells $::env(SELECT_FENCE_FLOPS)]
set loop_insts [lmap cell $loop_flops {sta::sta_to_db_inst $cell}]
set downstream [dict create]
foreach cell [get_fanout -from [get_pins -of_objects $loop_flops -filter "direction == output"] -flat -only_cells] {
  dict set downstream [get_full_name $cell] 1
}
set upstream_only 0
foreach cell [get_fanin -to [get_pins -of_objects $loop_flops -filter "direction == input"] -flat -only_cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] ||
      [string match *clk* [get_full_name $cell]]} {
    continue
  }
  if {![dict exists $downstream [get_full_name $cell]]} {
    incr upstream_only
    continue
  }
  lappend loop_insts $inst
}
puts "place: $upstream_only cells that only feed the select loop stay outside its fence"
set loop_insts [lsort -unique $loop_insts]
set rows [lsort -integer [dict values $pair_rows]]
set loop_center [expr {([lindex $rows 1] + [lindex $rows 2]) / 2}]
set loop_half [fence_spine select_loop $loop_insts $loop_center $::env(FENCE_DENSITY) $spine_low $spine_high]

# Fence each pair's issue registers between the loop and its row
# The registers drive the request pins of the pair's two partitions, which stand either side of the spine. At
# the row itself, their trips to the partitions kept about 500 ps while their inputs from SEL missed by up to
# 250 ps, so each fence is drawn a fraction of the way towards the loop and stops short of the loop's fence.
set pull $::env(ISSUE_FENCE_PULL)
dict for {pair row} $pair_rows {
  set insts [lmap cell [get_cells [format $::env(ISSUE_FENCE_FLOPS) $pair]] {sta::sta_to_db_inst $cell}]
  set center [expr {int($row + $pull * ($loop_center - $row))}]
  set clearance [expr {$loop_half + 20000}]
  if {abs($center - $loop_center) < $clearance} {
    set center [expr {$row > $loop_center ? $loop_center + $clearance : $loop_center - $clearance}]
  }
  fence_spine issue_pair_$pair $insts $center $::env(FENCE_DENSITY) $spine_low $spine_high
}

# Place globally, timing driven
# A routability-driven run spread the spine's cells further and ended with more overflow, not less.
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

# Lift the fences
# They shape the global placement only. Repair and clock buffers join no group, and the legalizer would have to
# move every one of them out of a fence.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Sort the scan flops by clock
# The ring node's flops take the last chain on their own, since every chain shifts on one clock.
set first $::env(SCAN_FIRST_CHAIN)
set ring_chain [expr {$first + $::env(SCAN_CHAINS) - 1}]
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  dict lappend domains [clock_source $inst] $flop
}
dict for {source flops} $domains {
  puts "place: [llength $flops] scan flops on clock port '$source'"
}
if {[lsort [dict keys $domains]] ne [lsort [list clk $::env(SCAN_RING_CLOCK)]]} {
  error "place: scan flops on clock ports [dict keys $domains], expected clk and $::env(SCAN_RING_CLOCK)"
}

# Stitch the main clock's flops by location
# The flops are cut by x into one slice a chain, and each chain loops down and up its slice.
set main_flops [lsort -integer -index 1 [dict get $domains clk]]
set main_chains [expr {$::env(SCAN_CHAINS) - 1}]
set count [llength $main_flops]
set lengths {}
for {set index 0} {$index < $main_chains} {incr index} {
  set slice [lrange $main_flops [expr {$index * $count / $main_chains}] [expr {($index + 1) * $count / $main_chains - 1}]]
  lappend lengths [connect_chain [expr {$first + $index}] [loop_order $slice]]
}
lappend lengths [connect_chain $ring_chain [loop_order [dict get $domains $::env(SCAN_RING_CLOCK)]]]
puts "place: scan chain lengths $lengths"
foreach length $lengths {
  if {$length > $::env(SCAN_MAX_LENGTH)} {
    error "place: a chain of $length flops is longer than $::env(SCAN_MAX_LENGTH)"
  }
}
write_db $::env(RESULTS_DIR)/place_global.odb

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design -verbose

# Legalize
set_placement_padding -global -left $::env(DETAIL_PAD) -right $::env(DETAIL_PAD)
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing at the slow corner and hold at the fast corner
# With test_mode free, the reset ports reach the outputs through the reset bypass, which only the shift mode
# uses, so the main clock's group is reported on its own too.
set reports $::env(REPORTS_DIR)
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -path_group clk -format end
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/place_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# Report the select loop and both trips between the levels
set banks [get_cells -filter "ref_name == $::env(BANK_MACRO)" *]
set bank_inputs [concat [get_pins -of_objects $banks -filter "name =~ req_*"] \
  [get_pins -of_objects $banks -filter "name == rst_in"]]
set bank_outputs [concat [get_pins -of_objects $banks -filter "name =~ rsp_*"] \
  [get_pins -of_objects $banks -filter "name =~ ack_*"]]
set loop_flops [get_cells $::env(SELECT_LOOP_FLOPS)]
foreach {name arguments} [list \
    select_loop [list -from $loop_flops -to $loop_flops] \
    to_banks [list -to $bank_inputs] \
    from_banks [list -through $bank_outputs]] {
  report_checks -path_delay max -scenes slow {*}$arguments -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded > $reports/place_$name.rpt
  report_checks -path_delay max -scenes slow {*}$arguments -format end
}

# Report area and the Vt mix
report_design_area
set vt_counts [dict create]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr vt_counts $vt
  }
}
dict for {vt number} $vt_counts {
  puts [format "place: %-2s %6d cells, %.1f%%" $vt $number [expr {100.0 * $number / $cells}]]
}
puts "place: $cells standard cells without taps"

close_stage place.odb

# Save a picture of the placement without the power grid
# The picture comes before the global route, after which save_image fails in this session.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Shape Types/Routing/*} false} $reports/place.png

# Estimate congestion by global routing
# The clock nets, still without a tree, are left out, and the overflow passes are bounded, since each takes
# minutes at this size.
global_route -allow_congestion -congestion_iterations $::env(CONGESTION_PASSES) \
  -skip_large_fanout_nets $::env(CONGESTION_MAX_FANOUT) -congestion_report_file $reports/place_congestion.rpt -verbose
