# l1d_bank floorplan

source $::env(FLOW_SCRIPTS)/common/open.tcl
open_stage scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area of the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size the core for the target utilization
# Heights snap to two rows and widths to the site, so the rails and straps repeat evenly.
set row_height 0.27
set site_width 0.054
set utilization [expr {$::env(PARTITION_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {2 * $row_height * round(sqrt($core_area / $::env(PARTITION_ASPECT)) / (2 * $row_height))}]
set core_width [expr {$site_width * round($core_area / $core_height / $site_width)}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]

# Snap a coordinate to the site or the row grid
proc snap {value pitch origin} {
  return [expr {$origin + $pitch * round(($value - $origin) / $pitch)}]
}

# Find the data and tag macros by master
set data_macros {}
set tag_macros {}
foreach inst [$block getInsts] {
  switch -- [[$inst getMaster] getName] \
    $::env(DATA_MACRO) { lappend data_macros $inst } \
    $::env(TAG_MACRO) { lappend tag_macros $inst }
}
puts "floorplan: [llength $data_macros] data macros, [llength $tag_macros] tag macros"
if {[llength $data_macros] != 8 || [llength $tag_macros] != 4} {
  error "floorplan: expected 8 data macros and 4 tag macros"
}
set data_master [[lindex $data_macros 0] getMaster]
set data_width [expr {double([$data_master getWidth]) / $dbu}]
set data_height [expr {double([$data_master getHeight]) / $dbu}]
set tag_master [[lindex $tag_macros 0] getMaster]
set tag_width [expr {double([$tag_master getWidth]) / $dbu}]
set tag_height [expr {double([$tag_master getHeight]) / $dbu}]

# Place a macro by the lower left corner of its outline
proc place_at {inst left bottom orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Find the left edge of each data macro column, west to east
# The macro width is no multiple of the site, so each edge is rounded up from the one before it, which keeps
# the back-to-back macros of two pairs from overlapping.
proc snap_up {value pitch origin} {
  return [expr {$origin + $pitch * ceil(($value - $origin) / $pitch - 1e-6)}]
}
set channel $::env(MACRO_PIN_CHANNEL)
set column_left {}
set left $core_left
foreach pair {0 1} {
  lappend column_left $left
  set left [snap_up [expr {$left + $data_width + $channel}] $site_width $core_left]
  lappend column_left $left
  set left [snap_up [expr {$left + $data_width}] $site_width $core_left]
}

# Check that two macro pairs leave a strip along the pin edge and the tag row fits between the rows
set pair_width [expr {2 * $data_width + $channel}]
set east_strip [expr {$core_right - $left}]
set band_height [expr {$core_height - 2 * $data_height}]
puts [format "floorplan: macro pairs %.2f um wide, east strip %.2f um, middle band %.2f um" \
  $pair_width $east_strip $band_height]
if {$east_strip < $::env(PIN_STRIP) || $band_height < $tag_height + 2 * $::env(MACRO_ROWS_HALO_Y)} {
  error "floorplan: the macro rows leave no strip along the pin edge or no band for the tag row"
}

# Place the data macros in two rows of two pairs
# Macro (g, k) holds sector k of group g. Groups 0 and 1 of a sector face each other across a channel that holds
# their group multiplexer, so no pin edge faces another. Sectors 0 and 1 take the north row, 2 and 3 the south.
# The read pins lie along the lower quarter of a macro's edge. The north row is mirrored top to bottom, so that in
# both rows they lie at the far end of the channel from the band, and the 512 read wires of a pair spread along
# the channel before its mouth instead of crowding it.
foreach inst $data_macros {
  set name [$inst getName]
  if {![regexp {g_group\\?\[(\d+)\\?\].*g_sector\\?\[(\d+)\\?\]} $name -> group sector]} {
    error "floorplan: cannot read group and sector from $name"
  }
  set pair [expr {$sector % 2}]
  set left [lindex $column_left [expr {2 * $pair + $group}]]
  if {$sector < 2} {
    set bottom [expr {$core_top - $data_height}]
    set bottom [expr {$core_bottom + $row_height * floor(($bottom - $core_bottom) / $row_height)}]
  } else {
    set bottom $core_bottom
  }
  set orientation [expr {$group == 0 ? "MY" : "R0"}]
  if {$sector < 2} {
    set orientation [dict get {MY R180 R0 MX} $orientation]
  }
  place_at $inst $left $bottom $orientation
}

# Place the tag macros in a row across the middle of the band
# Their pins face west into the tag compare logic. A column of them beside the pin strip left the band's
# horizontal wires a quarter of its height where the band meets the strip, so they stand side by side with
# room for hold buffers between them, the last one a fixed distance from the pin edge.
set tag_pitch [snap_up [expr {$tag_width + $::env(TAG_GAP)}] $site_width 0]
set tag_right [expr {$core_right - $::env(TAG_EDGE_DISTANCE)}]
set tag_bottom [snap [expr {$core_bottom + ($core_height - $tag_height) / 2}] $row_height $core_bottom]
foreach inst $tag_macros {
  set name [$inst getName]
  if {![regexp {g_way\\?\[(\d+)\\?\]} $name -> way]} {
    error "floorplan: cannot read the way from $name"
  }
  set left [snap [expr {$tag_right - $tag_width - $way * $tag_pitch}] $site_width $core_left]
  place_at $inst $left $tag_bottom R0
}

# Put every macro's pins on the pin layer's tracks
# The pins are 24 nm squares on a 48 nm pitch, and a pin that no track crosses is reached only by off-track
# access, which the router failed at a south-row read pin and at a tag macro's clock pin (DRT-0255). Each macro
# moves by whole rows toward the middle of the core until its pins' centers lie on M4 tracks. A macro off the
# row grid made the placement's global route fail (GRT-0229).
set pin_layer [[ord::get_db_tech] findLayer $::env(PIN_LAYER)]
set track_y [[$block findTrackGrid $pin_layer] getGridY]
set track_origin [lindex $track_y 0]
set track_pitch [expr {[lindex $track_y 1] - [lindex $track_y 0]}]
set row_step [expr {round($row_height * $dbu)}]
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin_y ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin_y [[$iterm getBBox] yCenter]
      break
    }
  }
  lassign [$inst getLocation] x y
  set direction [expr {$y < $core_middle ? 1 : -1}]
  set rows 0
  while {($pin_y + $direction * $rows * $row_step - $track_origin) % $track_pitch != 0} {
    incr rows
    if {$rows > $track_pitch} {
      error "floorplan: no row puts the pins of [$inst getName] on a track"
    }
  }
  if {$rows > 0} {
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y + $direction * $rows * $row_step}]
    $inst setPlacementStatus FIRM
  }
}

# Report where the macros went
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "floorplan: %-48s %-3s (%.3f %.3f) (%.3f %.3f)" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

# Reserve room for hold buffers beside the macro pins
# The pin edge is found from the signal pins. The rows stop a halo short of every macro, which keeps the router's
# pin access clear, and a partial blockage beside the halo stops the placer from filling the space that hold
# repair needs at every input.
set halo $::env(MACRO_ROWS_HALO_X)
set hold_room $::env(MACRO_HOLD_ROOM)
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_x 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin_x [expr {$pin_x + [[$iterm getBBox] xCenter]}]
      incr pins
    }
  }
  set low [expr {double([$box yMin]) / $dbu}]
  set high [expr {double([$box yMax]) / $dbu}]
  if {2 * $pin_x / $pins < [$box xMin] + [$box xMax]} {
    set inner [expr {double([$box xMin]) / $dbu - $halo}]
    set outer [expr {$inner - $hold_room}]
  } else {
    set inner [expr {double([$box xMax]) / $dbu + $halo}]
    set outer [expr {$inner + $hold_room}]
  }
  create_blockage -region [list [expr {min($inner, $outer)}] $low [expr {max($inner, $outer)}] $high] \
    -max_density $::env(MACRO_HOLD_DENSITY)
}
puts "floorplan: [llength [$block getBlockages]] hold room blockages"

# Keep cells out of the channel mouths beside the pin edges
# Where a pin edge meets the band between the macro rows, the channel's vertical wires turn into the horizontal
# wires under the macro's row halo. In run U, 69 of the global route's 73 overflow units lay at the two mouths on
# the pin edges of group 0's sector 1 and sector 3, and the detailed route and its ECO both ended with their last
# seven or eight violations at one of them (M2 and M3 shorts at the corner of the halo). The rows are cut below the
# halo at each mouth corner, along the macro edge from the pin edge and past the pin halo, which frees M1 and M2
# there from pin access, so that the turning wires can spread. A hard blockage instead left the taps that the tap
# cell pass puts there outside the placer's rows (DPL-0033), while cut rows get end caps from that pass like the
# halo's. It costs about 12 um2 of rows at each of the eight mouths.
proc cut_rows_across {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set pitch [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set name [$row getName]
    set orientation [$row getOrient]
    set direction [$row getDirection]
    set west_sites [expr {max(0, ($x0 - $origin_x) / $pitch)}]
    set east_x [expr {$origin_x + $pitch * int(ceil(double($x1 - $origin_x) / $pitch))}]
    set east_sites [expr {max(0, ([$box xMax] - $east_x) / $pitch)}]
    odb::dbRow_destroy $row
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orientation $direction $west_sites $pitch
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $origin_y $orientation $direction $east_sites $pitch
    }
    incr cut
  }
  return $cut
}
set reach $::env(MACRO_MOUTH_REACH)
set depth $::env(MACRO_MOUTH_DEPTH)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set core_box [$block getCoreArea]
set mouths 0
foreach inst $data_macros {
  set box [$inst getBBox]
  set pin_x 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set pin_x [expr {$pin_x + [[$iterm getBBox] xCenter]}]
      incr pins
    }
  }
  if {2 * $pin_x / $pins < [$box xMin] + [$box xMax]} {
    set edge [expr {double([$box xMin]) / $dbu}]
    set x0 [expr {$edge - $halo - $reach}]
    set x1 [expr {$edge + $reach}]
  } else {
    set edge [expr {double([$box xMax]) / $dbu}]
    set x0 [expr {$edge - $reach}]
    set x1 [expr {$edge + $halo + $reach}]
  }
  set low [expr {double([$box yMin]) / $dbu}]
  set high [expr {double([$box yMax]) / $dbu}]
  if {[$box yMin] - [$core_box yMin] > [$core_box yMax] - [$box yMax]} {
    set y1 [expr {$low - $halo_y}]
    set y0 [expr {$y1 - $depth}]
  } else {
    set y0 [expr {$high + $halo_y}]
    set y1 [expr {$y0 + $depth}]
  }
  set rows [cut_rows_across [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] \
    [expr {round($y1 * $dbu)}]]
  puts [format "floorplan: mouth keep-out of %s at (%.3f %.3f) (%.3f %.3f), %d rows cut" [$inst getName] \
    $x0 $y0 $x1 $y1 $rows]
  if {$rows == 0} {
    error "floorplan: the mouth keep-out of [$inst getName] cuts no row"
  }
  incr mouths
}
if {$mouths != 8} {
  error "floorplan: expected 8 channel mouth keep-outs, made $mouths"
}

# Cut the rows around the macros and insert taps
source $::env(TAPCELL_TCL)

close_stage floorplan.odb
