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
# The register columns take a strip along the partitions' pins, the loop and the merge a column along the west
# pins, and a lane between them stays free at every height. Runs 40, 41 and 43 closed a band of the region with
# fences, the nets across the band stayed long, and the repair then added 36,000 to 59,000 buffers.
set reset_width [expr {round($::env(RESET_FENCE_WIDTH) * 1e3)}]
set depth [expr {round($::env(COLUMN_DEPTH) * 1e3)}]
set lane [expr {round($::env(FENCE_LANE_SHARE) * ($west_edge - [$die xMin]))}]
set west_fences_edge [expr {$west_edge - $depth - $lane}]
set strip [expr {round($::env(PIN_FENCE_WIDTH) * 1e3)}]
puts [format "place: west fences to %.3f um, free lane %.3f um, columns from %.3f um" \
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
# logic that only feeds the group from other registers outside it. Cells that the columns fixed stay out.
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
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] || [$inst isFixed] ||
        [string match *clk* [get_full_name $cell]] || ![dict exists $downstream [get_full_name $cell]]} {
      continue
    }
    lappend insts $inst
  }
  return [lsort -unique $insts]
}

# Find registers with the last few levels of logic ahead of them
# Cells that an earlier fence took or that the columns fixed stay where they are.
proc near_fanin {flops levels} {
  set insts {}
  foreach cell $flops {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst getGroup] eq "NULL" && ![$inst isFixed]} {
      lappend insts $inst
    }
  }
  foreach cell [get_fanin -to [get_pins -of_objects $flops -filter "direction == input"] -flat -only_cells \
      -levels $levels] {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] ||
        [$inst getGroup] ne "NULL" || [$inst isFixed] || [string match *clk* [get_full_name $cell]]} {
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

proc matching_flops {expression} {
  set flops {}
  foreach register $::registers {
    if {[regexp $expression [lindex $register 0]]} {
      lappend flops [lindex $register 1]
    }
  }
  return $flops
}

proc pin_center {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the merge's height from the out_* pins
set result_y {}
foreach term [$block getBTerms] {
  if {[string match out_* [$term getName]]} {
    lappend result_y [lindex [pin_center [$term getName]] 1]
  }
}
set merge_y [expr {[tcl::mathop::+ {*}$result_y] / [llength $result_y]}]

# Find the partition pins and the registers that a cell reaches
# The search runs forward from the cell's outputs and backward from its data inputs through at most the given
# levels of logic, not counting buffers and inverters. It stops at registers, partitions and nets of more than 64
# pins, and never follows a clock, scan or enable pin, so the scan chain and the reset and clock trees are not
# taken for data.
proc reached {inst levels} {
  set driven {}
  set taken {}
  set registers {}
  set seen [dict create]
  set work {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    lappend work [list $net [expr {[$iterm isOutputSignal] ? "forward" : "backward"}] 0]
  }
  while {[llength $work] > 0} {
    set work [lassign $work step]
    lassign $step net direction level
    if {[dict exists $seen "$net $direction"] || [$net getITermCount] > 64} {
      continue
    }
    dict set seen "$net $direction" 1
    foreach other [$net getITerms] {
      if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} {
        continue
      }
      set cell [$other getInst]
      set master [$cell getMaster]
      if {$cell eq $inst || [[$other getMTerm] getName] in {CLK SE SI}} {
        continue
      }
      if {[$master isBlock]} {
        lappend [expr {$direction eq "forward" ? "driven" : "taken"}] $other
      } elseif {[$master isSequential]} {
        lappend registers $cell
      } else {
        set ends {}
        set inputs 0
        foreach far [$cell getITerms] {
          set far_net [$far getNet]
          if {$far_net eq "NULL" || [$far_net getSigType] ne "SIGNAL"} {
            continue
          }
          if {[$far isInputSignal]} {
            incr inputs
          }
          if {$direction eq "forward" ? [$far isOutputSignal] : [$far isInputSignal]} {
            lappend ends $far_net
          }
        }
        set cost [expr {$inputs == 1 ? 0 : 1}]
        if {$level + $cost <= $levels} {
          foreach far_net $ends {
            lappend work [list $far_net $direction [expr {$level + $cost}]]
          }
        }
      }
    }
  }
  return [list $driven $taken [lsort -unique $registers]]
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc pin_height {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Find each column cell's height from the partition pins
# A cell stands at the median height of the pins that it drives, or else of the pins that it takes. For a "near"
# group the pins are first cut into spans 10 um apart, the two spans with the most pins are the result groups,
# and the height of a pin in the group farther from the merge is moved by the distance between the groups, so
# that the far group's registers stand beside the near group's. Pins outside both groups, such as the valid and
# id pins, count only for a cell without other pins, and their heights are clamped into the near group. A cell that reaches no pin takes the median height of the column cells that it reaches, and a cell that
# reaches neither, such as a reset register whose net is too wide to follow, the median of its own group.
set named {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
    lappend named [list [string map {\\ {}} [$inst getName]] $inst]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set column_target [dict create]
set column_cells [dict create]
set column_bands [dict create]
foreach pair [dict keys $pair_rows] {
  foreach {name count select height pattern} $::env(COLUMN_GROUPS) {
    foreach index [expr {$count eq "bank" ? [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] : [list $pair]}] {
      set expression [string map [list %d $index] $pattern]
      set insts {}
      foreach entry $named {
        lassign $entry instance_name inst
        if {![regexp $expression $instance_name]} {
          continue
        }
        set master [$inst getMaster]
        if {$select eq "flops" ? [$master isSequential] && [$master findMTerm D] ne "NULL" :
            ![$master isSequential]} {
          lappend insts $inst
        }
      }
      if {[llength $insts] == 0} {
        continue
      }
      set heights [dict create]
      set links [dict create]
      foreach inst $insts {
        lassign [reached $inst $::env(COLUMN_LEVELS)] driven taken linked
        set pins [expr {[llength $driven] ? $driven : $taken}]
        if {[llength $pins]} {
          dict set heights $inst [lmap iterm $pins {pin_height $iterm}]
        }
        dict set links $inst $linked
      }
      if {$height eq "near" && [dict size $heights] > 0} {
        set spans {}
        foreach y [lsort -integer [concat {*}[dict values $heights]]] {
          if {[llength $spans] > 0 && $y - [lindex $spans end 1] <= round(10 * 1e3)} {
            lset spans end 1 $y
            lset spans end 2 [expr {[lindex $spans end 2] + 1}]
          } else {
            lappend spans [list $y $y 1]
          }
        }
        set spans [lrange [lsort -integer -decreasing -index 2 $spans] 0 1]
        set spans [lsort -command {apply {{one two} {
          upvar merge_y merge_y
          expr {abs(([lindex $one 0] + [lindex $one 1]) / 2 - $merge_y) -
                abs(([lindex $two 0] + [lindex $two 1]) / 2 - $merge_y)}
        }}} $spans]
        lassign [lindex $spans 0] near_low near_high
        lassign [expr {[llength $spans] > 1 ? [lindex $spans 1] : [lindex $spans 0]}] far_low far_high
        foreach inst $insts {
          dict set column_bands $inst [list $near_low $near_high]
        }
        dict for {inst ys} $heights {
          set inside [lmap y $ys {expr {($y >= $near_low && $y <= $near_high) || ($y >= $far_low && $y <= $far_high) ?
            $y : [continue]}}]
          if {[llength $inside]} {
            set ys $inside
          }
          dict set heights $inst [lmap y $ys {expr {$y >= $far_low && $y <= $far_high && $far_low != $near_low ?
            $y - $far_low + $near_low : min(max($y, $near_low), $near_high)}}]
        }
      }
      foreach inst $insts {
        if {[dict exists $heights $inst]} {
          dict set column_target $inst [median [dict get $heights $inst]]
        }
      }
      set alone 0
      foreach inst $insts {
        if {[dict exists $column_target $inst]} {
          continue
        }
        set ys {}
        foreach other [dict get $links $inst] {
          if {[dict exists $column_target $other]} {
            lappend ys [dict get $column_target $other]
          }
        }
        if {[llength $ys] == 0} {
          foreach other $insts {
            if {[dict exists $column_target $other]} {
              lappend ys [dict get $column_target $other]
            }
          }
          incr alone
        }
        if {[llength $ys] == 0} {
          error "place: column group ${name}_$index reaches no partition pin"
        }
        dict set column_target $inst [median $ys]
      }
      dict lappend column_cells $pair {*}$insts
      puts [format "place: column group %s_%d has %d cells, %d placed from pins, %d at the group's middle" $name \
        $index [llength $insts] [dict size $heights] $alone]
    }
  }
}

# Size the columns from the cells that want each placement row
# Each cell takes its width over COLUMN_SHARE, and the columns are as wide as the busiest 15 rows (4 um) need on
# average. A few registers clamped to the edge of a result group want more in one row, and they spread to the
# rows beside it.
set share $::env(COLUMN_SHARE)
set demand [dict create]
dict for {inst y} $column_target {
  set width [[$inst getMaster] getWidth]
  set pitch [expr {int(ceil($width / $share / $site_width)) * $site_width}]
  dict incr demand [expr {int(floor(double($y) / $row_height))}] $pitch
}
set widest 0
dict for {row width} $demand {
  set sum 0
  for {set offset -7} {$offset <= 7} {incr offset} {
    if {[dict exists $demand [expr {$row + $offset}]]} {
      incr sum [dict get $demand [expr {$row + $offset}]]
    }
  }
  set widest [expr {max($widest, $sum / 15)}]
}

# Size for each near result group too
# A row's capture registers and its row OR stand within a row of the group's span, beside the port and fill
# registers whose pins lie at those heights, so the span must hold all of them. Sized from the 15-row windows
# alone, row 0's span ran out of room for its capture registers (run 49's first attempt).
set band_demand [dict create]
dict for {inst band} $column_bands {
  set width [[$inst getMaster] getWidth]
  dict incr band_demand $band [expr {int(ceil($width / $share / $site_width)) * $site_width}]
}
dict for {band width} $band_demand {
  lassign $band low high
  dict for {inst y} $column_target {
    if {![dict exists $column_bands $inst] && $y >= $low && $y < $high} {
      dict incr band_demand $band [expr {int(ceil([[$inst getMaster] getWidth] / $share / $site_width)) * $site_width}]
    }
  }
}
dict for {band width} $band_demand {
  lassign $band low high
  set rows [expr {($high - $low) / $row_height + 2}]
  set widest [expr {max($widest, $width / $rows)}]
  puts [format "place: near result group %.1f to %.1f um needs %.3f um of column" [expr {$low / 1e3}] \
    [expr {$high / 1e3}] [expr {double($width) / $rows / 1e3}]]
}
set column_width [expr {int(ceil(double($widest) / $site_width)) * $site_width}]
set column_high [expr {$west_edge - $strip}]
set column_low [expr {$column_high - $column_width}]
puts [format "place: columns %.3f um wide from %.3f to %.3f um, %d cells" [expr {$column_width / 1e3}] \
  [expr {$column_low / 1e3}] [expr {$column_high / 1e3}] [dict size $column_target]]
if {$column_low < $west_edge - $depth} {
  error "place: the columns need [expr {$column_width / 1e3}] um, more than COLUMN_DEPTH less the fold strip"
}

# Fence the fill landing register at the middle of the rows in the columns' width
set landing_flops [matching_flops $::env(LANDING_FENCE_FLOPS)]
if {[llength $landing_flops] > 0} {
  set landing_insts [near_fanin $landing_flops $::env(FENCE_LEVELS)]
  fence_cells landing $landing_insts $column_low $column_high $rows_middle \
    [fence_half $landing_insts $column_width $::env(FENCE_DENSITY)]
}

# Place the column cells in the rows nearest their heights
# Cells fill each row from the pin edge westward, one pitch each, and a cell whose row is full takes the nearest
# row with room, a cell of a "near" group within a row of the near result group. Taps and fences are kept clear.
# The cells stay fixed through global placement, so that the placer puts the logic around them.
proc free_rows {x_low x_high} {
  set block [ord::get_db_block]
  upvar row_height row_height site_width site_width
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $x_low && [$box xMax] >= $x_high} {
      set right [expr {[$box xMin] + ($x_high - [$box xMin]) / $site_width * $site_width}]
      dict set rows [expr {[$box yMin] / $row_height}] [list [$box yMin] [$row getOrient] $right {}]
    }
  }
  set blocked {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      lappend blocked [$inst getBBox]
    }
  }
  foreach region [$block getRegions] {
    lappend blocked {*}[$region getBoundaries]
  }
  foreach box $blocked {
    if {[$box xMax] <= $x_low || [$box xMin] >= $x_high} {
      continue
    }
    for {set key [expr {[$box yMin] / $row_height}]} {$key * $row_height < [$box yMax]} {incr key} {
      if {[dict exists $rows $key]} {
        set entry [dict get $rows $key]
        lset entry 3 [concat [lindex $entry 3] [list [list [$box xMin] [$box xMax]]]]
        dict set rows $key $entry
      }
    }
  }
  return $rows
}

proc row_slot {rows_name low key width} {
  upvar $rows_name rows site_width site_width
  if {![dict exists $rows $key]} {
    return ""
  }
  lassign [dict get $rows $key] y orient right blocked
  while {$right - $width >= $low} {
    set clear 1
    foreach span $blocked {
      if {[lindex $span 0] < $right && [lindex $span 1] > $right - $width} {
        set right [expr {$right - (($right - [lindex $span 0] + $site_width - 1) / $site_width) * $site_width}]
        set clear 0
        break
      }
    }
    if {$clear} {
      return [list [expr {$right - $width}] $y $orient]
    }
  }
  return ""
}

# Take a slot, fix the cell in it and leave the pitch free behind it
proc fix_in_slot {rows_name inst slot pitch} {
  upvar $rows_name rows row_height row_height
  lassign $slot x row_y orient
  set key [expr {$row_y / $row_height}]
  set entry [dict get $rows $key]
  lset entry 2 [expr {$x + [[$inst getMaster] getWidth] - $pitch}]
  dict set rows $key $entry
  $inst setOrient $orient
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
}

set column_rows [free_rows $column_low $column_high]
set column_spans [dict create]
set fixed_insts [dict keys $column_target]
dict for {pair insts} $column_cells {
  set moved 0
  set farthest 0
  foreach inst $insts {
    set y [dict get $column_target $inst]
    set width [[$inst getMaster] getWidth]
    set pitch [expr {int(ceil($width / $share / $site_width)) * $site_width}]
    set nearest [expr {$y / $row_height}]
    set band [expr {[dict exists $column_bands $inst] ? [dict get $column_bands $inst] : {}}]
    if {[llength $band] > 0} {
      set nearest [expr {max([lindex $band 0] / $row_height, min(([lindex $band 1] - 1) / $row_height, $nearest))}]
    }
    set slot ""
    for {set step 0} {$step < 200 && $slot eq ""} {incr step} {
      set key [expr {$nearest + ($step + 1) / 2 * ($step % 2 ? 1 : -1)}]
      if {[llength $band] == 0 || ($key * $row_height >= [lindex $band 0] - $row_height &&
          ($key + 1) * $row_height <= [lindex $band 1] + $row_height)} {
        set slot [row_slot column_rows $column_low $key $width]
      }
    }
    if {$slot eq ""} {
      error "place: no room in the column for [$inst getName] near y [expr {$y / 1e3}] um"
    }
    fix_in_slot column_rows $inst $slot $pitch
    set row_y [lindex $slot 1]
    set key [expr {$row_y / $row_height}]
    set distance [expr {abs($row_y + $row_height / 2 - $y)}]
    set farthest [expr {max($farthest, $distance)}]
    if {$key != $nearest} {
      incr moved
    }
    if {![dict exists $column_spans $pair]} {
      dict set column_spans $pair [list $row_y [expr {$row_y + $row_height}]]
    }
    lassign [dict get $column_spans $pair] low high
    dict set column_spans $pair [list [expr {min($low, $row_y)}] [expr {max($high, $row_y + $row_height)}]]
  }
  lassign [dict get $column_spans $pair] low high
  puts [format "place: column %d holds %d cells from %.1f to %.1f um, %d off their nearest row, farthest %.2f um" \
    $pair [llength $insts] [expr {$low / 1e3}] [expr {$high / 1e3}] $moved [expr {$farthest / 1e3}]]
}

# Fence the select loop at the middle of the west region
# The loop registers, the credit counters, the middle regions' reset registers and the logic between them stand
# in one block beside the middle row channel, so that the one-cycle loop stays short. Logic that only feeds the
# loop from other registers, such as the line match from AG, stays out of the fence. The strip along the west
# edge stays free for the reset fence and the port buffers.
set loop_flops [get_cells $::env(SELECT_FENCE_FLOPS)]
set loop_insts [group_cells $loop_flops [get_pins -of_objects $loop_flops -filter "direction == output"]]
set loop_x_low [expr {[$die xMin] + $reset_width}]
set loop_half [fence_half $loop_insts [expr {$west_fences_edge - $loop_x_low}] $::env(FENCE_DENSITY)]
fence_cells select_loop $loop_insts $loop_x_low $west_fences_edge $rows_middle $loop_half

# Take the store's word crossbar out before the pair fences
# The crossbar builds each word of the sector from any of the 16 lanes of the held instruction, some 4,200 gates
# between the entries' data and the five copies of the write fields. Inside the loop's fence (top run 51) or packed
# at the placement's density above the pair fences (run 52) it overflowed the global route, so it gets a fence of
# its own at a lower density, at the north end of the select stack beside the entries, before the pair fences
# take its last levels.
lassign $::env(XBAR_FENCE) xbar_sinks xbar_levels xbar_density
set xbar_flops [matching_flops $xbar_sinks]
set xbar_insts {}
foreach cell [get_fanin -to [get_pins -of_objects $xbar_flops -filter "direction == input"] -flat -only_cells \
    -levels $xbar_levels] {
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential] ||
      [$inst getGroup] ne "NULL" || [$inst isFixed] || [string match *clk* [get_full_name $cell]]} {
    continue
  }
  lappend xbar_insts $inst
}
set xbar_insts [lsort -unique $xbar_insts]
set xbar_region [odb::dbRegion_create $block xbar]
$xbar_region setRegionType EXCLUSIVE
set xbar_group [odb::dbGroup_create $xbar_region xbar]
foreach inst $xbar_insts {
  $xbar_group addInst $inst
}
set xbar_half [fence_half $xbar_insts [expr {$west_fences_edge - $loop_x_low}] $xbar_density]

# Fence each pair's issue registers at the end of the loop's fence that faces the pair's row
# The pairs nearest the middle stand next to the loop, so the stack stays one block and the lane beside it free.
set stack_high [expr {$rows_middle + $loop_half}]
set stack_low [expr {$rows_middle - $loop_half}]
set pairs [lsort -command {apply {{one two} {
  upvar pair_rows pair_rows rows_middle rows_middle
  set first [expr {abs([tcl::mathop::+ {*}[dict get $pair_rows $one]] / 2 - $rows_middle)}]
  set second [expr {abs([tcl::mathop::+ {*}[dict get $pair_rows $two]] / 2 - $rows_middle)}]
  expr {$first < $second ? -1 : $first > $second}
}}} [dict keys $pair_rows]]
foreach pair $pairs {
  set flops [matching_flops [string map [list %d $pair] $::env(PAIR_FENCE_FLOPS)]]
  if {[llength $flops] == 0} {
    continue
  }
  set insts [near_fanin $flops $::env(FENCE_LEVELS)]
  set half [fence_half $insts [expr {$west_fences_edge - $loop_x_low}] $::env(FENCE_DENSITY)]
  if {[tcl::mathop::+ {*}[dict get $pair_rows $pair]] / 2 > $rows_middle} {
    fence_cells pair_issue_$pair $insts $loop_x_low $west_fences_edge [expr {$stack_high + $half}] $half
    set stack_high [expr {$stack_high + 2 * $half}]
  } else {
    fence_cells pair_issue_$pair $insts $loop_x_low $west_fences_edge [expr {$stack_low - $half}] $half
    set stack_low [expr {$stack_low - 2 * $half}]
  }
}

# Place the crossbar's fence at the north end of the stack
odb::dbBox_create $xbar_region $loop_x_low $stack_high $west_fences_edge [expr {$stack_high + 2 * $xbar_half}]
puts [format "place: fence xbar holds %d cells in %.1f x %.1f um from y %.1f um" [llength $xbar_insts] \
  [expr {($west_fences_edge - $loop_x_low) / 1e3}] [expr {2 * $xbar_half / 1e3}] [expr {$stack_high / 1e3}]]
set stack_high [expr {$stack_high + 2 * $xbar_half}]

# Fix the reset synchronizer at the rst_n pin
# The reset's max delay runs from rst_n through the synchronizer's test-mode bypass to the reset registers of
# every region, so the synchronizer and its bypass stand at the pin and only the synchronized reset travels. A
# fence of these three cells made the global placer stop on divergence in its own region (GPL-0307).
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
lassign [pin_center rst_n] pin_x pin_y
set reset_low [expr {max([$die xMin], $pin_x - $reset_width)}]
set reset_rows [free_rows $reset_low [expr {$reset_low + $reset_width}]]
set nearest [expr {min($pin_y, [$die yMax] - $row_height) / $row_height}]
foreach inst $reset_insts {
  set slot ""
  for {set step 0} {$step < 40 && $slot eq ""} {incr step} {
    set slot [row_slot reset_rows $reset_low [expr {$nearest + ($step + 1) / 2 * ($step % 2 ? 1 : -1)}] \
      [[$inst getMaster] getWidth]]
  }
  if {$slot eq ""} {
    error "place: no room for [$inst getName] at the rst_n pin"
  }
  fix_in_slot reset_rows $inst $slot [[$inst getMaster] getWidth]
  lappend fixed_insts $inst
}
puts [format "place: %d reset synchronizer cells fixed at the rst_n pin, (%.1f %.1f) um" [llength $reset_insts] \
  [expr {$pin_x / 1e3}] [expr {$pin_y / 1e3}]]

# Fence each bank's fold gates beside its result pins
# The gates take a strip along the bank's pin edge, in the west region or the spine, with a box over each span
# of the pins that they connect to. In run 44 each fold stood in a 5.4 um fence at its row's middle, and its 528
# input wires ran up to 80 um along the spine and the row fences' column.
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
          lappend heights [pin_height $other]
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
dict for {bank bank_inst} $bank_insts {
  set expression [string map [list %d $bank] $::env(FOLD_FENCE_CELLS)]
  set insts {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && [regexp $expression [string map {\\ {}} [$inst getName]]]} {
      lappend insts $inst
    }
  }
  if {[llength $insts] == 0} {
    continue
  }
  set edge [expr {$bank % 2 ? $spine_high : $west_edge}]
  fence_spans fold_$bank $insts [expr {$edge - $strip}] $edge \
    [connected_pin_spans $insts $bank_inst [expr {round(10 * 1e3)}]]
}

# Fence the merge by the result pins, one slice a word
# Each slice holds one word of the folded hold slots and the two output lanes that the word can fill (lanes j and
# j + 8 at LANES = 8), stacked in the order of the out_* pins, so that each bit of a row bus runs to one height.
# In one block the merge's registers mixed their bits, and every row bus crossed the block several times (run 36).
# Registers of no slice, the merge's control, stand in the middle of the stack. The stack is centered on the out_*
# pins, in the column of the west fences, below the select stack.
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
    set insts [near_fanin [dict get $slice_flops $slice] $::env(FENCE_LEVELS)]
    set half [fence_half $insts $merge_width $::env(MERGE_FENCE_DENSITY)]
    lappend slices [list $slice $insts $half]
    incr height [expr {2 * $half}]
  }
  set top [expr {min($merge_y + $height / 2, $stack_low)}]
  foreach entry $slices {
    lassign $entry slice insts half
    fence_cells merge_$slice $insts [$die xMin] $west_fences_edge [expr {$top - $half}] $half
    set top [expr {$top - 2 * $half}]
  }
}

# Fence the L2 link into the east strip
# The link's queues, credit counters, head register and port registers stand between the L2 pins and the
# crossings. The fence is centered on the rows' middle beside the L2 pins. It takes every cell between two of the
# link's registers besides the last levels ahead of them, since the fill queue's age choice lies deeper and spilled
# into the middle row channel (run 62).
set link_flops [matching_flops $::env(EAST_FENCE_FLOPS)]
if {[llength $link_flops] > 0} {
  set link_insts [near_fanin $link_flops $::env(FENCE_LEVELS)]
  foreach inst [group_cells $link_flops [get_pins -of_objects $link_flops -filter "direction == output"]] {
    if {[$inst getGroup] eq "NULL"} {
      lappend link_insts $inst
    }
  }
  set link_insts [lsort -unique $link_insts]
  set half [fence_half $link_insts [expr {[$die xMax] - $east_edge}] $::env(LINK_FENCE_DENSITY)]
  set half [expr {min($half, ($row_high - $row_low) / 2)}]
  fence_cells link $link_insts $east_edge [$die xMax] $rows_middle $half
}

# Check the free lane beside the fences and the columns
# At every height of the west region, the widest span that no fence or column covers must be at least
# FENCE_LANE_SHARE of the region's width. A column counts from its west side to the partitions over the height
# that its cells use.
set fence_boxes {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    if {[$box xMin] < $west_edge} {
      lappend fence_boxes [list [$box xMin] [$box yMin] [expr {min([$box xMax], $west_edge)}] [$box yMax]]
    }
  }
}
dict for {pair span} $column_spans {
  lappend fence_boxes [list $column_low [lindex $span 0] $west_edge [lindex $span 1]]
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
# A routability-driven run spread the spine's cells further and ended with more overflow, not less. The nets of
# the column cells are held from the placer's own repair, because it tried to put buffers ahead of their fixed
# pins and failed (RSZ-3006, or a crash). The repair after the placement buffers them.
set held {}
foreach inst $fixed_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
}
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)
foreach net $held {
  $net setDoNotTouch 0
}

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

# Repair slew, capacitance and fanout, then setup at the slow corner
# The trips between the regions are judged on the global route of this placement with ideal clocks, so the logic
# is sized first. Without the setup repair the link's fill age choice stood on x1 gates driving 20 to 30 fF and
# placed setup read -568.9 ps (run 58); with it run 55 read -163.1 ps. The repair is capped like the one after the
# clock tree. Gain-based fan-out buffering (repair_design -buffer_gain) crashed in its early sizing (runs 59, 60).
estimate_parasitics -placement
repair_design -verbose
repair_timing -setup -setup_margin 0 -repair_tns $::env(PLACE_REPAIR_TNS) -max_passes $::env(PLACE_REPAIR_PASSES) \
  -max_iterations $::env(PLACE_REPAIR_ITERATIONS) -verbose

# Legalize
set_placement_padding -global -left $::env(DETAIL_PAD) -right $::env(DETAIL_PAD)
detailed_placement
optimize_mirroring
check_placement -verbose

# Release the columns
# They stay fixed through repair and legalization, which put repair buffers into the pitch left beside each
# cell. Released before repair, the legalizer moved 101 of them more than two rows off their pins (a probe on run
# 46's netlist). The clock tree's legalization may move them again.
foreach inst $fixed_insts {
  $inst setPlacementStatus PLACED
}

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

# Report each column's density and how far its cells stand from their pins' heights
dict for {pair span} $column_spans {
  lassign $span low high
  set area 0.0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {![[$inst getMaster] isBlock] && $x >= $column_low && $x < $column_high && $y >= $low && $y < $high} {
      set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / 1e6}]
    }
  }
  set farthest 0
  foreach inst [dict get $column_cells $pair] {
    set box [$inst getBBox]
    set farthest [expr {max($farthest, abs(([$box yMin] + [$box yMax]) / 2 - [dict get $column_target $inst]))}]
  }
  set size [expr {double($column_high - $column_low) * ($high - $low) / 1e6}]
  puts [format "place: column %d %6.0f um2 of cells in %6.0f um2, density %.1f%%, farthest cell %.2f um from its height" \
    $pair $area $size [expr {100.0 * $area / $size}] [expr {$farthest / 1e3}]]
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
write_guides $reports/place.guide

report_west_demand place $reports/place.guide
