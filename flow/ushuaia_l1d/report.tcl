# ushuaia_l1d stage reports

# Report setup and hold over both corners, the paths at the slow and fast corner, and the trips between the levels
proc report_stage_timing {stage} {
  set reports $::env(REPORTS_DIR)
  foreach side {max min} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    puts [format "%s: %s worst slack %.1f ps, total %.1f ns over both corners" $stage \
      [expr {$side eq "max" ? "setup" : "hold"}] [sta::time_sta_ui $worst] \
      [expr {[sta::time_sta_ui $total] / 1000.0}]]
  }
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

  set banks [get_cells -filter "ref_name == $::env(BANK_MACRO)" *]
  set bank_inputs [get_pins -of_objects $banks -filter "name =~ req_*"]
  set bank_outputs [concat [get_pins -of_objects $banks -filter "name =~ rsp_*"] \
    [get_pins -of_objects $banks -filter "name =~ ack_*"]]
  set loop_flops [get_cells $::env(SELECT_LOOP_FLOPS)]
  foreach {name arguments} [list \
      select_loop [list -from $loop_flops -to $loop_flops] \
      to_banks [list -to $bank_inputs] \
      from_banks [list -through $bank_outputs]] {
    report_checks -path_delay max -scenes slow {*}$arguments -group_path_count 5 -endpoint_path_count 1 \
      -fields {slew cap fanout} -format full_clock_expanded > $reports/${stage}_$name.rpt
    report_checks -path_delay max -scenes slow {*}$arguments -format end
  }
  report_checks -path_delay min -scenes fast -to $bank_inputs -format end
  report_design_area
}

# Read the overflow that global routing left from its own report lines
# FastRoute ends with a congestion table whose Total row gives it, and CUGR with a line of its own. The report
# file is no substitute, because the router stops writing it after 20,000 entries.
proc route_overflow {text} {
  if {[regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow]} {
    return $overflow
  }
  if {[regexp {Total wire overflow:\s+(\d+)} $text -> overflow]} {
    return $overflow
  }
  error "route_overflow: the router printed no overflow figure"
}
