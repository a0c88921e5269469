# Netlist and estimated parasitics of a database

read_db $::env(CHECKS_ODB)
write_verilog $::env(CHECKS_NETLIST)
puts "views: wrote $::env(CHECKS_NETLIST)"

# Estimate wire parasitics from the placement, for a database that is not routed yet
# Liberty is read only for the timer's network, so any corner serves.
if {[info exists ::env(CHECKS_SPEF)] && $::env(CHECKS_SPEF) ne ""} {
  foreach lib $::env(CHECKS_LIBS) {
    read_liberty $lib
  }
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(CHECKS_SPEF)
  puts "views: wrote $::env(CHECKS_SPEF), estimated from the placement"
}
