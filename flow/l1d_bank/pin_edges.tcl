# Data macro pin edges

# Give each data macro and the box around its signal pins
proc data_pin_columns {} {
  set block [ord::get_db_block]
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(DATA_MACRO)} {
      continue
    }
    set left {}
    set right {}
    set bottom {}
    set top {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      lappend left [$pin xMin]
      lappend right [$pin xMax]
      lappend bottom [$pin yMin]
      lappend top [$pin yMax]
    }
    lappend columns [list $inst [tcl::mathfunc::min {*}$left] [tcl::mathfunc::max {*}$right] \
      [tcl::mathfunc::min {*}$bottom] [tcl::mathfunc::max {*}$top]]
  }
  if {[llength $columns] != 8} {
    error "pin_edges: expected 8 data macros, found [llength $columns]"
  }
  return $columns
}

# Keep global routes off M5 in the gcells on the pin edges
# The gcell column that holds a data macro's pins lies partly over the macro, where no via may reach M4 beside a
# pin, but the global router counts the M5 tracks of the whole column (the macro's own obstructions take M1 to
# M4 out of its count). Run S's and run T's guides sent a pin's net up that column on M5, and the detailed router
# brought it down over the macro. An M5 obstruction over the column while the global router works leaves it the
# column's real capacity, the M3 tracks beside the macro. It is removed before the detailed router runs, which
# needs those M5 tracks for the vias. The global router's region adjustments did not change its capacities here,
# and M3 obstructions as well raised the first route's overflow from 29 to 94 at the macros' corners, so only M5
# is blocked (37 with it over the whole macro height). The gcell grid is the one that placement wrote, which the
# global router keeps.

# Give the gcell lines around a span
proc gcell_span {lines from to} {
  set low [lindex $lines 0]
  set high [lindex $lines end]
  foreach line $lines {
    if {$line <= $from} {
      set low $line
    }
    if {$line >= $to && $line < $high} {
      set high $line
    }
  }
  return [list $low $high]
}

# Block M5 over each pin edge column
proc block_pin_edges {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} {
    error "pin_edges: the database has no gcell grid"
  }
  set obstructions {}
  foreach column [data_pin_columns] {
    lassign $column inst pins_left pins_right pins_bottom pins_top
    lassign [gcell_span [$grid getGridX] $pins_left $pins_right] left right
    lassign [gcell_span [$grid getGridY] $pins_bottom $pins_top] bottom top
    lappend obstructions [odb::dbObstruction_create $block [$tech findLayer M5] $left $bottom $right $top]
  }
  puts "pin_edges: M5 obstructions over [llength $obstructions] pin edge columns for the global router"
  return $obstructions
}

# Remove the pin edge obstructions
proc unblock_pin_edges {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  puts "pin_edges: removed [llength $obstructions] pin edge obstructions"
}
