# ushuaia_l1d floorplan

source $::env(FLOW_SCRIPTS)/common/open.tcl
open_stage 1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Convert between microns and database units
proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc lcm {a b} {
  return [expr {$a / [gcd $a $b] * $b}]
}

# Find the partitions by master
# Bank b = {pair, column} sits in row pair from the north and in column 0 (west) or 1 (east).
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(BANK_MACRO)} {
    continue
  }
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    error "floorplan: cannot read the bank number from [$inst getName]"
  }
  dict set banks $bank $inst
}
if {[dict size $banks] != 8} {
  error "floorplan: expected 8 partitions, found [dict size $banks]"
}
set bank_master [[dict get $banks 0] getMaster]
set bank_width [$bank_master getWidth]
set bank_height [$bank_master getHeight]
puts [format "floorplan: partition %s is %.3f x %.3f um" [$bank_master getName] [to_um $bank_width] [to_um $bank_height]]

# Find the partition's signal and supply pin layers
set signal_layer ""
set supply_layer ""
foreach mterm [$bank_master getMTerms] {
  set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
  if {[$mterm getSigType] in {POWER GROUND}} {
    set supply_layer $layer
  } else {
    set signal_layer $layer
  }
}
if {[$signal_layer getDirection] ne "HORIZONTAL" || [$supply_layer getDirection] ne "VERTICAL"} {
  error "floorplan: expected horizontal signal pins and vertical supply straps on the partition"
}
puts "floorplan: partition pins on [$signal_layer getName], supply straps on [$supply_layer getName]"

# Derive the placement grid of a partition origin
# An origin on the site grid in x, and on the row and pin track pitch in y, keeps the partition's pins on the top's
# tracks and its outline on the top's rows in both orientations.
set site "NULL"
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set grid_x $site_width
set grid_y [lcm $row_height [$signal_layer getPitchY]]
puts [format "floorplan: partition origins on a %.3f x %.3f um grid" [to_um $grid_x] [to_um $grid_y]]

proc snap {value pitch} {
  return [expr {$pitch * round(double($value) / $pitch)}]
}

# Size the die around four rows of two partitions
# Columns from west: the west region, the west partition, the spine, the east partition and the east strip. Rows
# from north: the north strip, then pair 0 to 3 with a channel between rows, as wide as the origin grid allows up
# to ROW_CHANNEL, then the south strip. The core stops one origin step short of the south and north edges, so
# that the outer rails stand inside the die.
set core_bottom $grid_y
set south_y [expr {$core_bottom + $grid_y * int(ceil(double([to_dbu $::env(SOUTH_STRIP)]) / $grid_y))}]
set west_x [snap [to_dbu $::env(WEST_REGION)] $grid_x]
set east_x [snap [expr {$west_x + $bank_width + [to_dbu $::env(SPINE_WIDTH)]}] $grid_x]
set die_width [snap [expr {$east_x + $bank_width + [to_dbu $::env(EAST_STRIP)]}] $site_width]
set row_pitch [expr {$grid_y * int(floor(double($bank_height + [to_dbu $::env(ROW_CHANNEL)]) / $grid_y))}]
set top_row_edge [expr {$south_y + 3 * $row_pitch + $bank_height}]
set die_height [snap [expr {$top_row_edge + [to_dbu $::env(NORTH_STRIP)]}] $row_height]
set core_top [expr {$die_height - $core_bottom}]

set regions [dict create \
  west_region [list 0 $core_bottom $west_x $core_top] \
  spine [list [expr {$west_x + $bank_width}] $south_y $east_x $top_row_edge] \
  east_strip [list [expr {$east_x + $bank_width}] $core_bottom $die_width $core_top] \
  north_strip [list $west_x $top_row_edge [expr {$east_x + $bank_width}] $core_top]]
if {$south_y > $core_bottom} {
  dict set regions south_strip [list $west_x $core_bottom [expr {$east_x + $bank_width}] $south_y]
}
for {set row 0} {$row < 3} {incr row} {
  set low [expr {$south_y + $row * $row_pitch + $bank_height}]
  set high [expr {$south_y + ($row + 1) * $row_pitch}]
  set pairs "[expr {2 - $row}]_[expr {3 - $row}]"
  dict set regions channel_${pairs}_west [list $west_x $low [expr {$west_x + $bank_width}] $high]
  dict set regions channel_${pairs}_east [list $east_x $low [expr {$east_x + $bank_width}] $high]
}
set channels [dict create \
  spine [expr {$east_x - $west_x - $bank_width}] \
  row_channel [expr {$row_pitch - $bank_height}]]
set margins [dict create \
  west_region $west_x \
  east_strip [expr {$die_width - $east_x - $bank_width}] \
  north_strip [expr {$die_height - $top_row_edge}] \
  south_strip [expr {$south_y - $core_bottom}]]

# Check the channels between partitions against their limit
# The west region and the strips are margins of the die, not channels, and take whatever width their logic
# needs.
dict for {name width} $margins {
  puts [format "floorplan: %-12s %.3f um" $name [to_um $width]]
}
dict for {name width} $channels {
  puts [format "floorplan: %-12s %.3f um" $name [to_um $width]]
  if {$width > [to_dbu $::env(MAX_CHANNEL)]} {
    error "floorplan: $name is wider than $::env(MAX_CHANNEL) um"
  }
}

# Check the aspect
# Logic that does not fit goes to a south strip, which raises the aspect, never to a wider die.
set aspect [expr {double($die_height) / $die_width}]
puts [format "floorplan: die %.3f x %.3f um, aspect %.3f" [to_um $die_width] [to_um $die_height] $aspect]
if {$aspect < $::env(ASPECT_MIN) || $aspect > $::env(ASPECT_MAX)} {
  error "floorplan: aspect [format %.3f $aspect] is outside $::env(ASPECT_MIN) to $::env(ASPECT_MAX)"
}

# Initialize the core
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 [to_um $die_width] [to_um $die_height]] \
  -core_area [list 0 [to_um $core_bottom] [to_um $die_width] [to_um $core_top]]
source $::env(MAKE_TRACKS)

# Place every partition MY, so that its pin edge faces west
# The west column's pins abut the west region and the east column's face the spine. One pin plan then serves
# every position.
dict for {bank inst} $banks {
  set pair [expr {$bank / 2}]
  set column [expr {$bank % 2}]
  set x [expr {$column == 0 ? $west_x : $east_x}]
  set y [expr {$south_y + (3 - $pair) * $row_pitch}]
  set orientation MY
  place_macro -macro_name [$inst getName] -location [list [to_um $x] [to_um $y]] -orientation $orientation
  set box [$inst getBBox]
  if {[$box xMin] != $x || [$box yMin] != $y || [$inst getOrient] ne $orientation} {
    error "floorplan: [$inst getName] landed at ([$box xMin] [$box yMin]) [$inst getOrient], not ($x $y) $orientation"
  }
  $inst setPlacementStatus FIRM
  puts [format "floorplan: bank %d %-22s %-2s (%.3f %.3f) (%.3f %.3f)" $bank [$inst getName] $orientation \
    [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

# Check that every partition's pins face west
set east_facing 0
dict for {bank inst} $banks {
  set total 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    incr total [[$iterm getBBox] xCenter]
    incr count
  }
  set box [$inst getBBox]
  if {2 * $total / $count > [$box xMin] + [$box xMax]} {
    incr east_facing
  }
}
if {$east_facing > 0} {
  error "floorplan: $east_facing partitions have their pins on the east edge"
}
puts "floorplan: every partition's pins face west"

# Check that every partition pin lies on a track of the top
set track_grid [$block findTrackGrid $signal_layer]
set tracks [dict create]
foreach y [$track_grid getGridY] {
  dict set tracks $y 1
}
set off_track 0
dict for {bank inst} $banks {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set center [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    if {![dict exists $tracks $center]} {
      incr off_track
    }
  }
}
if {$off_track > 0} {
  error "floorplan: $off_track partition pins lie off the [$signal_layer getName] tracks"
}
puts "floorplan: every partition pin lies on a [$signal_layer getName] track"

# Report the top's regions
set region_area 0.0
dict for {name box} $regions {
  lassign $box x0 y0 x1 y1
  set area [expr {[to_um [expr {$x1 - $x0}]] * [to_um [expr {$y1 - $y0}]]}]
  set region_area [expr {$region_area + $area}]
  puts [format "floorplan: region %-12s (%.3f %.3f) (%.3f %.3f) %.0f um2" $name \
    [to_um $x0] [to_um $y0] [to_um $x1] [to_um $y1] $area]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
}
puts [format "floorplan: top cells %.0f um2 in %.0f um2 of regions, %.1f%%" $cell_area $region_area \
  [expr {100.0 * $cell_area / $region_area}]]

# Cut the rows out of the south strip
# The strip holds the aspect and is kept for decoupling and spare cells, so it gets no rows, and neither the placer
# nor the repairs can put logic there. A placement blockage did the same for the placer, but the global placer
# counted it against every fence's free area (GPL-0304, run 44) and the placement check failed the taps under it.
if {[dict exists $regions south_strip]} {
  lassign [dict get $regions south_strip] x0 y0 x1 y1
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMin] >= $x0 || [$box xMax] <= $x1} {
      continue
    }
    lassign [list [$row getName] [$row getSite] [$row getOrient] [$row getSpacing]] name site orient spacing
    lassign [list [$box xMin] [$box yMin] [$box xMax]] low y high
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $site $low $y $orient HORIZONTAL [expr {($x0 - $low) / $spacing}] $spacing
    odb::dbRow_create $block ${name}_east $site $x1 $y $orient HORIZONTAL [expr {($high - $x1) / $spacing}] $spacing
    incr cut
  }
  puts [format "floorplan: %d rows cut out of the south strip, %.3f x %.3f um" $cut [to_um [expr {$x1 - $x0}]] \
    [to_um [expr {$y1 - $y0}]]]
}

# Cut the rows around the partitions and insert taps
source $::env(TAPCELL_TCL)

close_stage floorplan.odb
