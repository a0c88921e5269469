# l1d_bank fill, extraction and final reports

source $::env(FLOW_SCRIPTS)/common/open.tcl
source $::env(FLOW_SCRIPTS)/l1d_bank/procs.tcl
set ::clock_tree_built 1
open_stage eco.odb
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Fill the empty sites
# The DRC deck wants every row filled, and fill after routing is clean because the fill cells carry no pins.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Remove the route's cut obstructions
# They only steer the router off the data macros' pin ends and have no layout of their own.
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getType] eq "CUT"} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "final: removed $removed cut obstructions"

# Write the database, the DEF and the netlist
# The DEF stays beside the KLayout technology file, whose LEF paths count from the DEF's folder.
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v -remove_cells [physical_masters]
puts "final: wrote final.odb, final.def and final.v"

# Extract and read the parasitics at both corners
# The platform has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/final.spef
file delete $::env(DESIGN_NAME).totCap
read_spef -corner slow $results/final.spef
read_spef -corner fast $results/final.spef

# Report the tree and timing with the extracted wires
report_tree "final"
report_stage_timing final
report_cell_usage -verbose -file $reports/final_cells.rpt

# Report the credit outputs' paths at both corners
# Their budget leaves the partition 150 ps from the mean register clock to the pin.
set credit_report $reports/final_credit.rpt
file delete $credit_report
foreach port {ack_entry_credit ack_record_credit} {
  foreach scene {slow fast} {
    report_checks -to [get_ports $port] -path_delay max -scenes $scene -format full_clock_expanded >> $credit_report
  }
}

# Save a picture of the routed partition
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/final.png
