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
if {![file exists $::env(BANK_GDS)]} {
  error "gds: no partition layout at $::env(BANK_GDS)"
}

# Stream the DEF with the cell libraries and the partition's layout merged in
# The technology file names its LEFs relative to the results folder, so the DEF is read from there, or the stream
# loses its vias with only a warning. The SRAM macros inside the partition have no layout in the kit and stay
# empty cells, which GDS_ALLOW_EMPTY lets through.
set in_files [concat $::env(GDS_FILES) $::env(BANK_GDS)]
puts "gds: streaming final.def with [llength $in_files] layouts, empty cells allowed for $::env(GDS_ALLOW_EMPTY)"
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
if {[regexp {LEF Cell '(l1d_bank|[A-Z]+[^']*ASAP7[^']*)' ignored} $output -> cell]} {
  error "gds: $cell has no layout in the merged files"
}
puts "gds: wrote $results/final.gds ([file size $results/final.gds] bytes)"
