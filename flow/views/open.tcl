# Hand-off view sessions

set level $::env(VIEW_LEVEL)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Write a copy of a library whose clock gates pass the clock whenever they are open
# The kit's ICG cells time CLK to GCLK only under the condition ENA | SE, and OpenSTA then passes no clock
# through a gate whose SE is held at 1, as every gate is while the chains shift. The condition is true whenever
# the gate is open, so the copy drops it.
proc open_clock_gates {lib} {
  if {[file extension $lib] eq ".gz"} {
    return $lib
  }
  set lib_in [open $lib]
  set text [read $lib_in]
  close $lib_in
  if {[string first clock_gating_integrated_cell $text] < 0} {
    return $lib
  }
  set dropped [regsub -all -line {^\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {} text]
  if {$dropped == 0} {
    error "views: no clock gate condition found in $lib"
  }
  set copy [file join $::env(RESULTS_DIR) [file tail $lib]]
  set lib_out [open $copy w]
  puts -nonewline $lib_out $text
  close $lib_out
  puts "views: $copy has $dropped clock gate conditions dropped"
  return $copy
}

# Read the kit's libraries of one corner and the views of the macros inside the level
# The partition's SRAMs have only a typical view, which the flow's settings name. The top's partitions have a
# view for each corner, which VIEW_MACRO_LIBS names with CORNER in place of the corner.
proc read_view_libraries {corner {scene ""} {open_gates 0}} {
  set kit_libs [dict create slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES]
  if {![dict exists $kit_libs $corner]} {
    error "views: unknown corner $corner"
  }
  if {[info exists ::env(VIEW_MACRO_LIBS)] && $::env(VIEW_MACRO_LIBS) ne ""} {
    set macro_libs [string map [list CORNER $corner] $::env(VIEW_MACRO_LIBS)]
  } else {
    set macro_libs $::env(ADDITIONAL_LIBS)
  }
  foreach lib [concat $::env([dict get $kit_libs $corner]) $macro_libs] {
    if {![file exists $lib]} {
      error "views: no library $lib"
    }
    if {$open_gates} {
      set lib [open_clock_gates $lib]
    }
    if {$scene eq ""} {
      read_liberty $lib
    } else {
      read_liberty -corner $scene $lib
    }
  }
}

# Read the level's final database, and refuse one that is not placed and routed
proc open_final_database {} {
  set database $::env(VIEW_DATABASE)
  if {![file exists $database]} {
    error "views: no final database $database"
  }
  read_db $database
  set block [ord::get_db_block]
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terms > 1 && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unplaced > 0 || $unrouted > 0} {
    error "views: $database has $unplaced unplaced instances and $unrouted unrouted nets"
  }
  puts "views: $database, [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140
