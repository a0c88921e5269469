# ushuaia_l1d layout stream

set results $::env(RESULTS_DIR)
set klayout [auto_execok klayout]
if {$klayout eq ""} {
  error "gds: klayout is not on the path"
}
set tech_file $::env(OBJECTS_DIR)/klayout.lyt
if {![file exists $tech_file]} {
  error "gds: no $tech_file, which the flow's do-klayout target writes"
}

# Find the partition's layout
# Until the partition is routed it has none, and the stream keeps l1d_bank as an empty cell, which drc and lvs
# then fail.
set allow_empty $::env(GDS_ALLOW_EMPTY)
set in_files $::env(GDS_FILES)
set bank_merged [file exists $::env(BANK_GDS)]
if {$bank_merged} {
  lappend in_files $::env(BANK_GDS)
} else {
  set allow_empty "$allow_empty|$::env(BANK_MACRO)"
  puts "gds: no partition layout at $::env(BANK_GDS), so $::env(BANK_MACRO) stays an empty cell"
}

# Stream the DEF with the cell libraries and the partition's layout merged in
# The technology file names its LEFs relative to the results folder, so the DEF is read from there, or the stream
# loses its vias with only a warning. The SRAM macros inside the partition have no layout in the kit and stay
# empty cells, which GDS_ALLOW_EMPTY lets through.
set ::env(GDS_ALLOW_EMPTY) $allow_empty
puts "gds: streaming final.def with [llength $in_files] layouts, empty cells allowed for $allow_empty"
set log [open $::env(LOG_DIR)/gds_stream.log w]
set status [catch {
  exec {*}$klayout -zz -rd design_name=$::env(DESIGN_NAME) -rd in_def=$results/final.def \
    -rd in_files=$in_files -rd seal_file= -rd out_file=$results/final.gds \
    -rd tech_file=$tech_file -rd layer_map= -r $::env(UTILS_DIR)/def2stream.py 2>@1
} output]
puts $log $output
close $log
puts $output
if {$status != 0} {
  error "gds: the stream failed"
}

# Check the stream's own report
if {![regexp {All LEF cells have matching GDS/OAS cells|LEF Cell '\S+' ignored} $output]} {
  error "gds: the stream log does not show the cell check"
}
if {[regexp {WARNING.*(LEF|DEF).*(not found|cannot)} $output]} {
  error "gds: the stream could not read a LEF or DEF object"
}
if {[regexp {LEF Cell '([A-Z]+[^']*ASAP7[^']*)' ignored} $output -> cell] ||
    ($bank_merged && [regexp "LEF Cell '$::env(BANK_MACRO)' ignored" $output -> cell])} {
  error "gds: $cell has no layout in the merged files"
}
puts "gds: wrote $results/final.gds ([file size $results/final.gds] bytes)"
