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

# Report the select loop and every trip between the top's regions as groups of their own
# PATH_GROUPS lists each group's name, its start and end registers as regular expressions over register names,
# and the partition pins that its paths pass as a regular expression over instance/pin names, or "-" for none.
# A path's slack property is in the timer's user unit, ps. The groups are defined once a session, and the main
# clock's own figure is taken before they take their endpoints.
proc matching_registers {expression} {
  if {$expression eq "-"} {
    return {}
  }
  set cells {}
  foreach register $::report_registers {
    if {[regexp $expression [lindex $register 0]]} {
      lappend cells [lindex $register 1]
    }
  }
  return $cells
}

proc matching_bank_pins {expression} {
  if {$expression eq "-"} {
    return {}
  }
  set pins {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(BANK_MACRO)" *]] {
    if {[regexp $expression [string map {\\ {}} [get_full_name $pin]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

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

    set ::report_registers {}
    foreach cell [all_registers -cells] {
      if {[get_property $cell ref_name] ne $::env(BANK_MACRO)} {
        lappend ::report_registers [list [string map {\\ {}} [get_full_name $cell]] $cell]
      }
    }
    set ::report_groups {}
    foreach {name from to through} $::env(PATH_GROUPS) {
      set arguments {}
      foreach {option objects} [list -from [matching_registers $from] -through [matching_bank_pins $through] \
          -to [matching_registers $to]] {
        if {[llength $objects] > 0} {
          lappend arguments $option $objects
        }
      }
      if {($from ne "-" && "-from" ni $arguments) || ($to ne "-" && "-to" ni $arguments) ||
          ($through ne "-" && "-through" ni $arguments)} {
        puts "$stage: group $name matches no register or pin, so it is not reported"
        continue
      }
      group_path -name $name {*}$arguments
      lappend ::report_groups $name
    }
  }
  foreach name $::report_groups {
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

  # Report the reset's bounded paths from rst_n
  set paths [find_timing_paths -path_delay max -from [get_ports rst_n] -group_path_count 1000 -endpoint_path_count 1 \
    -sort_by_slack]
  set failing 0
  foreach path $paths {
    if {[get_property $path slack] < 0} {
      incr failing
    }
  }
  set worst [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  puts [format "%s: reset from rst_n    worst %s ps, %d of %d endpoints failing" $stage $worst $failing [llength $paths]]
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
