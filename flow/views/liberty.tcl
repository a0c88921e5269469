# Hand-off timing view of one corner

source [file join [file dirname [info script]] open.tcl]
set corner $::env(VIEW_CORNER)
puts "views: $level timing view at $corner"

# Load this corner alone
# With several corners in one session, write_timing_model gives every view the slow corner's delays.
read_view_libraries $corner
open_final_database

# Copy the functional constraints without their driving cells
# write_timing_model adds a port's driving cell into every arc from that port, 25 ps on the clock port, which
# the level above would count twice, since its own drivers and wires stand in for it.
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
  error "views: no set_driving_cell in $::env(VIEW_SDC), so the filter no longer matches it"
}
set view_sdc [file join $::env(RESULTS_DIR) liberty_$corner.sdc]
set sdc_out [open $view_sdc w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
puts "views: dropped $dropped set_driving_cell commands from $::env(VIEW_SDC)"

# Read the constraints with the tree built, so that the clocks are propagated, then the extracted wires
# The flow's settings leave test_mode and scan_en free, and the functional view holds them low.
unset -nocomplain ::env(FLOW_FREE_TEST_PINS)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $view_sdc
read_spef [file join $view_dir ${level}_$corner.spef]

# Write the view before anything is timed on the wires
# OpenSTA times a load that is set after the wires were timed as if it were the old one, and write_timing_model
# sets a load on every output for each point of its tables. Timed first, the outputs' arcs read 10 to 12 ps
# slow at SS.
set lib_file [file join $view_dir ${level}_$corner.lib]
write_timing_model -library_name ${level}_$corner -cell_name $level $lib_file
foreach clock [all_clocks] {
  set name [get_property $clock name]
  puts [format "views: %s mean register arrival %.1f ps at %s" $name [mean_clock_arrival $name] $corner]
}

# Check the view's arcs
set lib_in [open $lib_file]
set lib_text [read $lib_in]
close $lib_in
set arcs [regexp -all {timing\s*\(\s*\)} $lib_text]
set tree_arcs [regexp -all {timing_type\s*:\s*"?(min|max)_clock_tree_path} $lib_text]
if {$arcs == 0 || $tree_arcs == 0} {
  error "views: $lib_file has $arcs timing arcs, $tree_arcs of them clock tree paths"
}
puts "views: wrote $lib_file, $arcs timing arcs, $tree_arcs clock tree paths"
