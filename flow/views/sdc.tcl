# Hand-off constraints of one mode

source [file join [file dirname [info script]] open.tcl]
set mode $::env(VIEW_MODE)
set corners {slow typical fast}
puts "views: $level constraints in $mode"

# Load every corner, so that the budgets count from the register nearest the mean at all of them
# The clock gates pass the clock while they are open, so that the registers are clocked in shift mode too.
define_corners {*}$corners
foreach corner $corners {
  read_view_libraries $corner $corner 1
}
open_final_database
foreach corner $corners {
  read_spef -corner $corner [file join $view_dir ${level}_$corner.spef]
}

# Read the level's constraints in this mode with the tree built
# The flow's settings leave test_mode and scan_en free, and every mode holds them by case analysis.
unset -nocomplain ::env(FLOW_FREE_TEST_PINS)
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Write them out resolved, with the reference registers named
set sdc_file [file join $view_dir ${level}_$mode.sdc]
write_sdc -no_timestamp $sdc_file
set sdc_in [open $sdc_file]
set sdc_text [read $sdc_in]
close $sdc_in
set clocks [regexp -all {(?n)^create_clock\M} $sdc_text]
set delays [regexp -all {(?n)^set_(input|output)_delay\M} $sdc_text]
set referenced [regexp -all {(?n)^set_(input|output)_delay\M.*-reference_pin} $sdc_text]
if {$clocks == 0 || $delays == 0 || $referenced == 0} {
  error "views: $sdc_file has $clocks clocks and $delays port delays, $referenced of them from a register"
}
puts "views: wrote $sdc_file, $clocks clocks, $delays port delays, $referenced of them from a register"
