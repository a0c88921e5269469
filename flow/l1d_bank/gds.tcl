# l1d_bank layout stream

set results $::env(RESULTS_DIR)
set klayout [auto_execok klayout]
if {$klayout eq ""} {
  error "gds: klayout is not on the path"
}
set tech_file $::env(OBJECTS_DIR)/klayout.lyt
if {![file exists $tech_file]} {
  error "gds: no $tech_file, which the flow's do-klayout target writes"
}

# Stream the DEF with the standard cells' layouts merged in
# The technology file names its LEFs relative to the results folder, so the DEF must be read from there, or the
# stream loses its vias with only a warning. The SRAM macros have no layout in the kit and stay empty cells,
# which GDS_ALLOW_EMPTY lets through.
puts "gds: streaming final.def with [llength $::env(GDS_FILES)] cell libraries, empty cells allowed for $::env(GDS_ALLOW_EMPTY)"
set log [open $::env(LOG_DIR)/gds_stream.log w]
set status [catch {
  exec {*}$klayout -zz -rd design_name=$::env(DESIGN_NAME) -rd in_def=$results/final.def \
    -rd in_files=$::env(GDS_FILES) -rd seal_file= -rd out_file=$results/final.gds \
    -rd tech_file=$tech_file -rd layer_map= -r $::env(UTILS_DIR)/def2stream.py 2>@1
} output]
puts $log $output
close $log
puts $output
if {$status != 0} {
  error "gds: the stream failed"
}

# Check that the stream found every LEF
# A LEF that the technology file cannot find leaves the DEF's vias without layers, and KLayout only warns.
if {![regexp {All LEF cells have matching GDS/OAS cells|LEF Cell '\S+' ignored} $output]} {
  error "gds: the stream log does not show the cell check"
}
if {[regexp -nocase {warning:[^\n]*(cannot|not found)[^\n]*} $output line]} {
  error "gds: the stream lost part of the layout: $line"
}
puts "gds: wrote $results/final.gds ([file size $results/final.gds] bytes)"
