# ushuaia_l1d power grid

source $::env(FLOW_SCRIPTS)/common/open.tcl
open_stage pins.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails in the top's regions and M9 straps over the die
# Both rails share one strap pitch, so each VDD strap sits halfway between two VSS straps. A pad centered on a
# strap of the other rail then covers two straps of its own.
set mesh_width $::env(MESH_WIDTH)
set mesh_pitch $::env(MESH_PITCH)
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $::env(RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $::env(RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 4}] -extend_to_boundary

# Connect the rails to M9 by stacked vias
# pdngen's default via arrays break the deck's cut spacing above M6, so every stack through V6 and every via
# between the mesh layers gets a cut pitch. A stack as wide as the 1.6 um strap blocked every vertical track
# under it on M3, M5 and M7, a quarter of the spine's, so each stack keeps only a few columns of cuts.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch {0.114 0.08} -max_columns $::env(RAIL_STACK_COLUMNS)

# Lay M8 straps over the partitions and drop stacked vias onto their M5 straps
# M8 stays off the top's regions, where its straps would block the rails' stacks to M9. A stack as tall as the
# 1.6 um strap cut a third of the M6 tracks over the partitions every 5.4 um, where the top has only M6 for its
# east-west wiring, so each stack keeps a few rows of cuts.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $::env(BANK_MACRO) -grid_over_boundary
add_pdn_stripe -grid partitions -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 4}]
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows $::env(PARTITION_STACK_ROWS)
add_pdn_connect -grid partitions -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# Check the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Count the vias onto each partition's straps
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set stacks 0
  set wires 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M5"} {
          incr stacks
        }
      } else {
        incr wires
      }
    }
  }
  puts "pdn: $name has $wires wires and $stacks vias onto the partitions' M5 straps"
  if {$stacks == 0} {
    error "pdn: no via reaches the partitions' $name straps"
  }
}

# Report the M6 and M7 tracks over the partitions that the stacks cross
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_MACRO)} {
    lappend bank_boxes [$inst getBBox]
  }
}
foreach layer_name {M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid $layer]
  set positions [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set first [lindex $positions 0]
  set step [expr {[lindex $positions 1] - $first}]
  set halo [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set crossed [dict create]
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] via_x via_y
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] ne $layer} {
            continue
          }
          set low [expr {$horizontal ? $via_y + [$shape yMin] : $via_x + [$shape xMin]}]
          set high [expr {$horizontal ? $via_y + [$shape yMax] : $via_x + [$shape xMax]}]
          foreach bank $bank_boxes {
            if {$via_x > [$bank xMin] && $via_x < [$bank xMax] && $via_y > [$bank yMin] && $via_y < [$bank yMax]} {
              set start [expr {int(ceil(double($low - $halo - $first) / $step))}]
              set end [expr {int(floor(double($high + $halo - $first) / $step))}]
              for {set track $start} {$track <= $end} {incr track} {
                dict set crossed "$bank $track" 1
              }
            }
          }
        }
      }
    }
  }
  set tracks 0
  foreach bank $bank_boxes {
    set span [expr {$horizontal ? [$bank getDY] : [$bank getDX]}]
    incr tracks [expr {$span / $step}]
  }
  puts [format "pdn: the stacks cross %d of %d %s tracks over the partitions, %.1f%%" [dict size $crossed] $tracks \
    $layer_name [expr {100.0 * [dict size $crossed] / $tracks}]]
}

# Find the M9 straps of each rail
set straps [dict create VDD {} VSS {}]
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box getDY] > [$box getDX]} {
        dict lappend straps $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  dict set straps $name [lsort -unique -integer -index 0 [dict get $straps $name]]
  puts "pdn: $name has [llength [dict get $straps $name]] M9 straps"
}

# Lay out the supply pads and their source points
# Each rail has 16 um pads on a 50 um pitch, and the VSS array is offset by half a pitch in both directions.
# A pad stands centered on a strap of the other rail, so it covers the two straps of its own rail beside it.
# Its current enters at points spread along those two straps under the pad.
set die [$block getDieArea]
set pad_size [expr {round($::env(PAD_SIZE) * $dbu)}]
set pad_pitch [expr {round($::env(PAD_PITCH) * $dbu)}]
set half_pad [expr {$pad_size / 2}]
set points $::env(PAD_POINTS)
set columns [expr {([$die dx] - $pad_size) / $pad_pitch + 1}]
set rows [expr {([$die dy] - $pad_size) / $pad_pitch + 1}]
set first_y [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $pad_pitch) / 2}]
set sources [dict create VDD {} VSS {}]
set pad_count [dict create VDD 0 VSS 0]
foreach name {VDD VSS} other {VSS VDD} shift {0 1} {
  set centers [lmap strap [dict get $straps $other] {lindex $strap 0}]
  set target [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $pad_pitch) / 2 + $shift * $pad_pitch / 2}]
  set best [lindex $centers 0]
  foreach x $centers {
    if {abs($x - $target) < abs($best - $target)} {
      set best $x
    }
  }
  set first_x [expr {$best - $pad_pitch * (($best - [$die xMin] - $half_pad) / $pad_pitch)}]
  for {set x $first_x} {$x + $half_pad <= [$die xMax]} {incr x $pad_pitch} {
    for {set y [expr {$first_y + $shift * $pad_pitch / 2}]} {$y + $half_pad <= [$die yMax]} {incr y $pad_pitch} {
      if {$y - $half_pad < [$die yMin]} {
        continue
      }
      set covered 0
      foreach strap [dict get $straps $name] {
        lassign $strap strap_x low high
        if {abs($strap_x - $x) + round($mesh_width * $dbu) / 2 > $half_pad || $low > $y - $half_pad || \
            $high < $y + $half_pad} {
          continue
        }
        incr covered
        for {set point 0} {$point < $points} {incr point} {
          set point_y [expr {$y - $half_pad + ($point + 0.5) * $pad_size / $points}]
          dict lappend sources $name [format {["M9", %.3f, %.3f]} [expr {double($strap_x) / $dbu}] \
            [expr {double($point_y) / $dbu}]]
        }
      }
      if {$covered < 2} {
        error "pdn: the $name pad at ([expr {double($x) / $dbu}] [expr {double($y) / $dbu}]) covers $covered straps"
      }
      dict incr pad_count $name
    }
  }
  puts "pdn: [dict get $pad_count $name] $name pads, [llength [dict get $sources $name]] source points"
}

# Write the source points for the grid's sign-off
set sources_file $::env(RESULTS_DIR)/power_sources.toml
set out [open $sources_file w]
puts $out "\[power\]"
foreach name {VDD VSS} {
  puts $out "sources.$name = \["
  puts $out "  [join [dict get $sources $name] ",\n  "]"
  puts $out "\]"
}
close $out
puts "pdn: wrote $sources_file"

close_stage pdn.odb
