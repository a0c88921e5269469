# ushuaia_l1d placement

source $::env(FLOW_SCRIPTS)/common/open.tcl
source $::env(FLOW_SCRIPTS)/common/scan.tcl
source $::env(FLOW_SCRIPTS)/ushuaia_l1d/report.tcl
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

# Find the top's regions from the partitions
set die [$block getDieArea]
set regions [top_regions]
dict with regions {}
puts [format "place: west region to %.3f um, spine %.3f to %.3f um, rows centered at %.3f um" \
  [expr {$west_edge / 1e3}] [expr {$spine_low / 1e3}] [expr {$spine_high / 1e3}] [expr {$rows_middle / 1e3}]]

# Divide the west region's width
# The row fences take a column along the partitions' pins, the loop and the merge a column along the west pins,
# and a lane between them stays free at every height. Runs 40, 41 and 43 closed a band of the region with fences,
# the nets across the band stayed long, and the repair then added 36,000 to 59,000 buffers.
set reset_width [expr {round($::env(RESET_FENCE_WIDTH) * 1e3)}]
set depth [expr {round($::env(ROW_FENCE_DEPTH) * 1e3)}]
set lane [expr {round($::env(FENCE_LANE_SHARE) * ($west_edge - [$die xMin]))}]
set west_fences_edge [expr {$west_edge - $depth - $lane}]
puts [format "place: west fences to %.3f um, free lane %.3f um, row fences from %.3f um" \
  [expr {$west_fences_edge / 1e3}] [expr {$lane / 1e3}] [expr {($west_edge - $depth) / 1e3}]]

# Fence a group of cells into a column of a region around a height
# The fence spans the column's width, and its height follows from the cells' area at the given density. The
# placer keeps every other cell out of it.
proc fence_half {insts width density} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set row_height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  return [expr {int(ceil($area / $density / $width / 2 / $row_height)) * $row_height}]
}

proc fence_cells {name insts x_low x_high center half} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x_low [expr {$center - $half}] $x_high [expr {$center + $half}]
  set group [odb::dbGroup_create $region $name]
  set area 0.0
  foreach inst $insts {
    $group addInst $inst
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
  puts [format "place: fence %s holds %d cells, %.0f um2, in %.1f x %.1f um at (%.1f %.1f) um" $name \
    [llength $insts] [expr {$area / 1e6}] [expr {($x_high - $x_low) / 1e3}] [expr {2 * $half / 1e3}] \
    [expr {($x_low + $x_high) / 2e3}] [expr {$center / 1e3}]]
}

# Find the flops of a pattern with the logic between them and their own outputs
# A cell joins when it lies in the fan-in of the flops and in the fan-out of the given sources, which keeps
# logic that only feeds the group from other registers outside it.
proc group_cells {flops sources} {
  set insts [lmap cell $flops {sta::sta_to_db_inst $cell}]
  if {[llength $sources] == 0} {
    return $insts
  }
  set downstream [dict create]
  foreach cell [get_fanout -from $sources -flat -only_cells] {
    dict set downstream [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to [get_pins -of_objects $flops -filter "direction == input"] -flat -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] ||
        [string match *clk* [get_full_name $cell]] || ![dict exists $downstream [get_full_name $cell]]} {
      continue
    }
    lappend insts $inst
  }
  return [lsort -unique $insts]
}

# Fence the select loop at the middle of the west region
# The loop registers, the credit counters and the logic between them stand in one block beside the middle row
# channel, so that the one-cycle loop stays short. Logic that only feeds the loop from other registers, such as
# the line match from AG, stays out of the fence. The strip along the west edge stays free for the reset fence
# and the port buffers.
set loop_flops [get_cells $::env(SELECT_FENCE_FLOPS)]
set loop_insts [group_cells $loop_flops [get_pins -of_objects $loop_flops -filter "direction == output"]]
set loop_half [fence_half $loop_insts [expr {$west_fences_edge - [$die xMin] - $reset_width}] $::env(FENCE_DENSITY)]
fence_cells select_loop $loop_insts [expr {[$die xMin] + $reset_width}] $west_fences_edge $rows_middle $loop_half

# Fence the reset synchronizer at the rst_n pin
# The reset's max delay runs from rst_n through the synchronizer's test-mode bypass to the reset registers of
# every region, so the synchronizer and its bypass stand at the pin and only the synchronized reset travels.
proc pin_center {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set reset_flops [get_cells $::env(RESET_SYNC_FLOPS)]
set reset_insts [lmap cell $reset_flops {sta::sta_to_db_inst $cell}]
set from_pin [dict create]
foreach cell [get_fanout -from [get_ports rst_n] -flat -only_cells -levels 4] {
  dict set from_pin [get_full_name $cell] 1
}
foreach cell [get_fanout -from [get_pins -of_objects $reset_flops -filter "direction == output"] -flat -only_cells \
    -levels 2] {
  set inst [sta::sta_to_db_inst $cell]
  if {[dict exists $from_pin [get_full_name $cell]] && $inst ne "NULL" && ![[$inst getMaster] isSequential]} {
    lappend reset_insts $inst
  }
}
fence_cells reset $reset_insts [$die xMin] [expr {[$die xMin] + $reset_width}] [lindex [pin_center rst_n] 1] \
  [fence_half $reset_insts $reset_width $::env(FENCE_DENSITY)]

# Fence each row's registers at the row's height
# Each entry of ROW_FENCE_FLOPS names a group, whether its number counts banks or pairs, whether it takes
# registers with the last few levels of logic ahead of them ("flops") or cells by name ("cells"), where it stands,
# and a regular expression in which %d stands for the number. A group stands in the west region's column along
# the partitions' pins ("region"), beside its bank's pins ("pins", the spine for the east column), or in the spine
# ("spine"). Cells that an earlier group took stay in it, and patterns that match nothing are skipped.
proc near_fanin {flops levels} {
  set insts {}
  foreach cell $flops {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst getGroup] eq "NULL"} {
      lappend insts $inst
    }
  }
  foreach cell [get_fanin -to [get_pins -of_objects $flops -filter "direction == input"] -flat -only_cells \
      -levels $levels] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] ||
        [$inst getGroup] ne "NULL" || [string match *clk* [get_full_name $cell]]} {
      continue
    }
    lappend insts $inst
  }
  return [lsort -unique $insts]
}

set registers {}
foreach cell [all_registers -cells] {
  if {[get_property $cell ref_name] ne $::env(BANK_MACRO)} {
    lappend registers [list [string map {\\ {}} [get_full_name $cell]] $cell]
  }
}

# Find the spans of a partition's pins that a group's cells connect to
# Pins closer than the gap join one span.
proc connected_pin_spans {insts bank gap} {
  set heights {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $bank} {
          set box [$other getBBox]
          lappend heights [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  set spans {}
  foreach y [lsort -integer -unique $heights] {
    if {[llength $spans] > 0 && $y - [lindex $spans end 1] <= $gap} {
      lset spans end 1 $y
    } else {
      lappend spans [list $y $y]
    }
  }
  return $spans
}

# Fence a group of cells into boxes along a column
proc fence_spans {name insts x_low x_high spans} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set margin [expr {round(1.08 * 1e3)}]
  foreach span $spans {
    odb::dbBox_create $region $x_low [expr {[lindex $span 0] - $margin}] $x_high [expr {[lindex $span 1] + $margin}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "place: fence %s holds %d cells in %d boxes %.1f um wide along the pins, %s um" $name [llength $insts] \
    [llength $spans] [expr {($x_high - $x_low) / 1e3}] [lmap span $spans {format "%.1f to %.1f" \
    [expr {[lindex $span 0] / 1e3}] [expr {[lindex $span 1] / 1e3}]}]]
}

set bank_insts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_MACRO) && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    dict set bank_insts $bank $inst
  }
}
set strip [expr {round($::env(PIN_FENCE_WIDTH) * 1e3)}]

# Stack each row's groups of a column from the merge's side outward
# The groups stand in the order of ROW_FENCE_FLOPS, the first farthest from the rows' middle, so that the last,
# the row's OR, faces the merge. A group that stands at its bank's pins takes a strip along the pin edge instead,
# with a box over each span of the pins that its cells connect to, and the stacks keep clear of that strip.
set groups [dict create]
foreach {name count select place pattern} $::env(ROW_FENCE_FLOPS) {
  foreach index [expr {$count eq "bank" ? {0 1 2 3 4 5 6 7} : {0 1 2 3}}] {
    set expression [string map [list %d $index] $pattern]
    if {$select eq "cells"} {
      set insts {}
      foreach inst [$block getInsts] {
        if {[$inst getGroup] eq "NULL" && [regexp $expression [string map {\\ {}} [$inst getName]]]} {
          lappend insts $inst
        }
      }
    } else {
      set flops {}
      foreach register $registers {
        if {[regexp $expression [lindex $register 0]]} {
          lappend flops [lindex $register 1]
        }
      }
      set insts [expr {[llength $flops] ? [near_fanin $flops $::env(ROW_FENCE_LEVELS)] : {}}]
    }
    if {[llength $insts] == 0} {
      continue
    }
    set pair [expr {$count eq "bank" ? $index / 2 : $index}]
    set east [expr {$count eq "bank" && $index % 2 == 1}]
    set column [expr {$place eq "spine" || ($place eq "pins" && $east) ? "spine" : "region"}]
    if {$place eq "pins"} {
      set edge [expr {$east ? $spine_high : $west_edge}]
      set spans [connected_pin_spans $insts [dict get $bank_insts $index] [expr {round(10 * 1e3)}]]
      fence_spans ${name}_$index $insts [expr {$edge - $strip}] $edge $spans
      continue
    }
    set group [odb::dbGroup_create $block ${name}_$index]
    foreach inst $insts {
      $group addInst $inst
    }
    dict lappend groups "$column $pair" [list ${name}_$index $insts]
  }
}

dict for {key members} $groups {
  lassign $key column pair
  if {$column eq "spine"} {
    set x_low $spine_low
    set x_high [expr {$spine_high - $strip}]
  } else {
    set x_low [expr {$west_edge - $depth}]
    set x_high [expr {$west_edge - $strip}]
  }
  set halves [lmap member $members {fence_half [lindex $member 1] [expr {$x_high - $x_low}] $::env(ROW_FENCE_DENSITY)}]
  set height [expr {2 * [tcl::mathop::+ {*}$halves]}]
  lassign [dict get $pair_rows $pair] low high
  set north [expr {$low + $high >= 2 * $rows_middle}]
  set edge [expr {($low + $high) / 2 + ($north ? $height / 2 : -$height / 2)}]
  foreach member $members half $halves {
    lassign $member name insts
    odb::dbGroup_destroy [$block findGroup $name]
    set center [expr {$north ? $edge - $half : $edge + $half}]
    set edge [expr {$north ? $edge - 2 * $half : $edge + 2 * $half}]
    fence_cells $name $insts $x_low $x_high $center $half
  }
}

# Fence the merge by the result pins, one slice a word
# Each slice holds one word of the folded hold slots and the two output lanes that the word can fill (lanes j and
# j + 8 at LANES = 8), stacked in the order of the out_* pins, so that each bit of a row bus runs to one height.
# In one block the merge's registers mixed their bits, and every row bus crossed the block several times (run 36).
# Registers of no slice, the merge's control, stand in the middle of the stack. The stack is centered on the out_*
# pins, in the column of the west fences, below the select loop's fence.
set slice_flops [dict create]
foreach register $registers {
  set name [lindex $register 0]
  if {![regexp $::env(MERGE_FENCE_FLOPS) $name]} {
    continue
  }
  set slice control
  foreach {pattern bits} $::env(MERGE_LANE_FLOPS) {
    if {[regexp $pattern $name -> index]} {
      set slice [expr {($index / $bits) % $::env(MERGE_SLICES)}]
      break
    }
  }
  dict lappend slice_flops $slice [lindex $register 1]
}
if {[dict size $slice_flops] > 0} {
  set lanes [lsort -integer -decreasing [dict keys [dict remove $slice_flops control]]]
  set order [concat [lrange $lanes 0 [expr {[llength $lanes] / 2 - 1}]] control \
    [lrange $lanes [expr {[llength $lanes] / 2}] end]]
  set merge_width [expr {$west_fences_edge - [$die xMin]}]
  set slices {}
  set height 0
  foreach slice $order {
    if {![dict exists $slice_flops $slice]} {
      continue
    }
    set insts [near_fanin [dict get $slice_flops $slice] $::env(ROW_FENCE_LEVELS)]
    set half [fence_half $insts $merge_width $::env(MERGE_FENCE_DENSITY)]
    lappend slices [list $slice $insts $half]
    incr height [expr {2 * $half}]
  }
  set result_y {}
  foreach term [$block getBTerms] {
    if {[string match out_* [$term getName]]} {
      lappend result_y [lindex [pin_center [$term getName]] 1]
    }
  }
  set top [expr {[tcl::mathop::+ {*}$result_y] / [llength $result_y] + $height / 2}]
  set top [expr {min($top, $rows_middle - $loop_half)}]
  foreach entry $slices {
    lassign $entry slice insts half
    fence_cells merge_$slice $insts [$die xMin] $west_fences_edge [expr {$top - $half}] $half
    set top [expr {$top - 2 * $half}]
  }
}

# Fence the L2 link into the east strip
# The link's queues, credit counters, head register and port registers stand between the L2 pins and the
# crossings. The fence is centered on the rows' middle beside the L2 pins. Its density is higher than the other
# fences', because at 0.35 the 15 um strip stretched the fill queue over 553 um and its head multiplexer missed
# by 1.25 ns (run 31).
set link_flops {}
foreach register $registers {
  if {[regexp $::env(EAST_FENCE_FLOPS) [lindex $register 0]]} {
    lappend link_flops [lindex $register 1]
  }
}
if {[llength $link_flops] > 0} {
  set link_insts [near_fanin $link_flops $::env(ROW_FENCE_LEVELS)]
  set half [fence_half $link_insts [expr {[$die xMax] - $east_edge}] $::env(LINK_FENCE_DENSITY)]
  set half [expr {min($half, ($row_high - $row_low) / 2)}]
  fence_cells link $link_insts $east_edge [$die xMax] $rows_middle $half
}

# Check the free lane beside the fences
# At every height of the west region, the widest span that no fence covers must be at least FENCE_LANE_SHARE of
# the region's width.
set fence_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    if {[$box xMin] < $west_edge} {
      lappend fence_boxes [list [$box xMin] [$box yMin] [expr {min([$box xMax], $west_edge)}] [$box yMax]]
    }
  }
}
set heights [lsort -integer -unique [concat {*}[lmap box $fence_boxes {list [lindex $box 1] [lindex $box 3]}]]]
set narrowest [list [expr {$west_edge - [$die xMin]}] 0]
foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
  set y [expr {($low + $high) / 2}]
  set spans {}
  foreach box $fence_boxes {
    lassign $box x0 y0 x1 y1
    if {$y0 < $y && $y1 > $y} {
      lappend spans [list $x0 $x1]
    }
  }
  set spans [lsort -integer -index 0 $spans]
  set free 0
  set x [$die xMin]
  foreach span [concat $spans [list [list $west_edge $west_edge]]] {
    set free [expr {max($free, [lindex $span 0] - $x)}]
    set x [expr {max($x, [lindex $span 1])}]
  }
  if {$free < [lindex $narrowest 0]} {
    set narrowest [list $free $y]
  }
}
lassign $narrowest free y
puts [format "place: narrowest free lane of the west region %.3f um at y %.1f um, %.0f%% of its width" \
  [expr {$free / 1e3}] [expr {$y / 1e3}] [expr {100.0 * $free / ($west_edge - [$die xMin])}]]
if {$free < $::env(FENCE_LANE_SHARE) * ($west_edge - [$die xMin]) - 1} {
  error "place: the fences leave a lane of [expr {$free / 1e3}] um free at y [expr {$y / 1e3}] um"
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

# Report the main clock, the select loop, the trips to and from each column and the L2 crossing
report_path_groups place

# Report the cell density of each region
# A cell counts in the region that holds its center. The west region's density must leave room for the clock
# tree and hold repair, which add about a quarter.
set region_boxes [dict create \
  west_region [list [$die xMin] [$die yMin] $west_edge [$die yMax]] \
  spine [list $spine_low $row_low $spine_high $row_high] \
  east_strip [list $east_edge [$die yMin] [$die xMax] [$die yMax]]]
set region_area [dict create]
dict for {name box} $region_boxes {
  dict set region_area $name 0.0
}
set channel_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set area [expr {double([$master getWidth]) * [$master getHeight] / 1e6}]
  set placed 0
  dict for {name region} $region_boxes {
    lassign $region x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      dict set region_area $name [expr {[dict get $region_area $name] + $area}]
      set placed 1
      break
    }
  }
  if {!$placed} {
    set channel_area [expr {$channel_area + $area}]
  }
}
dict for {name region} $region_boxes {
  lassign $region x0 y0 x1 y1
  set size [expr {double($x1 - $x0) * ($y1 - $y0) / 1e6}]
  puts [format "place: region %-12s %8.0f um2 of cells in %8.0f um2, density %.1f%%" $name \
    [dict get $region_area $name] $size [expr {100.0 * [dict get $region_area $name] / $size}]]
}
puts [format "place: cells outside the west region, spine and east strip %.0f um2" $channel_area]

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
write_guides $reports/place.guide

report_west_demand place $reports/place.guide
