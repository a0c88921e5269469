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

  report_path_groups $stage
  set banks [get_cells -filter "ref_name == $::env(BANK_MACRO)" *]
  report_checks -path_delay min -scenes fast -to [get_pins -of_objects $banks -filter "name =~ req_*"] -format end
  report_design_area
}

# Report the select loop, the trips to and from each column and the L2 crossing
# A path's slack property is in the timer's user unit, ps. Bank b stands in column b % 2, 0 the west column. The L2 crossing is every path between the link and a register
# outside it, in either direction. The groups are defined once a session, and the main clock's own figure is taken
# before they take their endpoints.
proc report_path_groups {stage} {
  set reports $::env(REPORTS_DIR)
  if {![info exists ::report_groups]} {
    set paths [find_timing_paths -path_delay max -path_group clk -group_path_count 100000 -endpoint_path_count 1 \
      -sort_by_slack -slack_max 0]
    set total 0.0
    foreach path $paths {
      set total [expr {$total + [get_property $path slack]}]
    }
    set worst [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
    puts [format "%s: group clk worst %.1f ps, total %.3f ns, %d failing endpoints" $stage $worst \
      [expr {$total / 1000.0}] [llength $paths]]

    set columns {west {} east {}}
    foreach bank [get_cells -filter "ref_name == $::env(BANK_MACRO)" *] {
      regexp {g_bank\[(\d+)\]} [get_full_name $bank] -> number
      dict lappend columns [expr {$number % 2 ? "east" : "west"}] $bank
    }
    set loop_flops [get_cells $::env(SELECT_LOOP_FLOPS)]
    set link_flops {}
    set other_flops {}
    foreach cell [all_registers -cells] {
      if {[string match u_link.* [get_full_name $cell]]} {
        lappend link_flops $cell
      } elseif {[get_property $cell ref_name] ne $::env(BANK_MACRO)} {
        lappend other_flops $cell
      }
    }
    set ::report_groups [list select_loop [list -from $loop_flops -to $loop_flops]]
    foreach column {west east} {
      set members [dict get $columns $column]
      lappend ::report_groups to_${column}_banks [list -to [concat \
        [get_pins -of_objects $members -filter "name =~ req_*"] [get_pins -of_objects $members -filter "name == rst_in"]]]
      lappend ::report_groups from_${column}_banks [list -through [concat \
        [get_pins -of_objects $members -filter "name =~ rsp_*"] [get_pins -of_objects $members -filter "name =~ ack_*"]]]
    }
    lappend ::report_groups link_out [list -from $link_flops -to $other_flops] \
      link_in [list -from $other_flops -to $link_flops]
    foreach {name arguments} $::report_groups {
      group_path -name $name {*}$arguments
    }
  }
  foreach {name arguments} $::report_groups {
    set paths [find_timing_paths -path_delay max -path_group $name -group_path_count 100000 -endpoint_path_count 1 \
      -sort_by_slack]
    set total 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    set worst [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    puts [format "%s: group %-16s worst %s ps, total %.3f ns, %d of %d endpoints failing" $stage $name $worst \
      [expr {$total / 1000.0}] $failing [llength $paths]]
    report_checks -path_delay max -scenes slow -path_group $name -group_path_count 5 -endpoint_path_count 1 \
      -fields {slew cap fanout} -format full_clock_expanded > $reports/${stage}_$name.rpt
  }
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
