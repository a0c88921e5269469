# l1d_bank views for the top

set database $::env(VIEW_DATABASE)
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir
puts "views: $corner view of $database"

# Load the one corner of this session
# With several corners loaded, write_timing_model gives every view the slow corner's clock-to-output.
set corner_libs [dict create slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES]
if {![dict exists $corner_libs $corner]} {
  error "views: unknown corner $corner"
}
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
suppress_message STA 1111
suppress_message STA 1140
foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $database

# Refuse a database that is not placed
set block [ord::get_db_block]
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "views: $unplaced instances of $database are not placed"
}

# Read the partition constraints without their driving cells
# write_timing_model adds a port's driving cell into every arc from it, 25 ps on the clock port, which the top
# would count twice. The top's own drivers and wires stand in for them.
set sdc_in [open $::env(VIEW_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
set dropped 0
foreach line [split $sdc_text "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped == 0} {
  error "views: no set_driving_cell found in $::env(VIEW_SDC), so the filter no longer matches it"
}
set view_sdc [file join $view_dir l1d_bank_$corner.sdc]
set sdc_out [open $view_sdc w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
puts "views: dropped $dropped set_driving_cell commands"

# Time a routed partition by its tree and its extracted wires, a placed one by estimates and ideal clocks
# With the tree built, the constraints propagate the clock and count the port budgets from the mean register
# arrival, so the view's arcs carry the tree's own latency.
set routed [expr {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $view_sdc
if {$routed} {
  read_spef $::env(VIEW_SPEF)
  puts "views: parasitics from $::env(VIEW_SPEF), clock propagated"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# Write the timing view
set lib_file [file join $view_dir l1d_bank_$corner.lib]
write_timing_model -library_name l1d_bank_$corner -cell_name l1d_bank $lib_file

# Drop the clock insertion of a partition without a clock tree
# write_timing_model times the clock pin through the unbuffered root gate and its thousands of loads, which
# gives several nanoseconds of insertion. The top then times the trips with ideal clocks at both levels, as
# its own placement does, until a view from after clock tree synthesis replaces this one.
if {!$routed && $::env(VIEW_CLOCK) eq "ideal"} {
  set lib_in [open $lib_file]
  set lines [split [read $lib_in] "\n"]
  close $lib_in
  set kept {}
  set block {}
  set depth 0
  set dropped 0
  foreach line $lines {
    if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
      set block [list $line]
      set depth 1
      continue
    }
    if {$depth > 0} {
      lappend block $line
      incr depth [regexp -all {\{} $line]
      incr depth [expr {-[regexp -all {\}} $line]}]
      if {$depth == 0} {
        if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} [join $block "\n"]]} {
          incr dropped
        } else {
          lappend kept {*}$block
        }
      }
      continue
    }
    lappend kept $line
  }
  if {$dropped == 0} {
    error "views: no clock tree path found in $lib_file"
  }
  set lib_out [open $lib_file w]
  puts -nonewline $lib_out [join $kept "\n"]
  close $lib_out
  puts "views: dropped $dropped clock tree path arcs, since the partition has no clock tree yet"
}
puts "views: wrote $lib_file"

# Write the abstract where asked
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  puts "views: wrote $::env(VIEW_LEF)"
}
