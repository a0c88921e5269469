# Hand-off parasitics of one corner

source [file join [file dirname [info script]] open.tcl]
set corner $::env(VIEW_CORNER)
puts "views: $level parasitics at $corner"
open_final_database

# Extract with the kit's rules
# The kit has one set of extraction rules for every corner, so the three files hold the same values.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef_file [file join $view_dir ${level}_$corner.spef]
write_spef $spef_file
file delete -force $level.totCap
puts "views: wrote $spef_file, [llength [[ord::get_db_block] getNets]] nets"
