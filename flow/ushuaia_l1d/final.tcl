# ushuaia_l1d fill, extraction and final reports

source $::env(FLOW_SCRIPTS)/common/open.tcl
source $::env(FLOW_SCRIPTS)/ushuaia_l1d/clock.tcl
source $::env(FLOW_SCRIPTS)/ushuaia_l1d/report.tcl
set ::clock_tree_built 1
open_stage droute.odb
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Fill the empty sites
# Fill after routing is clean, because the fill cells carry no signal pins.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database, the DEF and the netlist
# They are written before extraction, which drops the router's patches. The DEF stays beside the KLayout technology
# file, whose LEF paths count from the DEF's folder.
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v -remove_cells [find_physical_only_masters]
puts "final: wrote final.odb, final.def and final.v"

# Extract the parasitics and read them at both corners
# The platform has one set of extraction rules, so one SPEF serves the slow and the fast corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/final.spef
file delete $::env(DESIGN_NAME).totCap
foreach corner {slow fast} {
  read_spef -corner $corner $results/final.spef
}
puts "final: wrote final.spef"

# Report the tree and timing with the extracted wires
set_case_analysis 0 [get_ports test_mode]
report_clock_levels "final"
report_stage_timing final
report_cell_usage -verbose -file $reports/final_cells.rpt

# Give M8 and M9 their resistance and check the grid
# The platform's RC table has none for the mesh layers, which stops the drop analysis. The values are the
# extraction rules' own.
set_layer_rc -layer M8 -resistance $::env(M8_RESISTANCE) -capacitance 0
set_layer_rc -layer M9 -resistance $::env(M9_RESISTANCE) -capacitance 0
foreach net {VDD VSS} {
  check_power_grid -net $net
}
# Save a picture of the routed top without the power grid
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/final.png
puts "final: done"
