# Flat timing across both levels

set mode $::env(CHECKS_MODE)
set corner $::env(CHECKS_CORNER)
set started [clock seconds]
proc progress {text} {
  puts "flat: $text ([expr {[clock seconds] - $::started}] s)"
  flush stdout
}
proc result {args} {
  puts "RESULT $::mode $::corner [join $args { }]"
  flush stdout
}
proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Read the corner's libraries and both levels' netlists
foreach lib $::env(CHECKS_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(CHECKS_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(CHECKS_TOP)
set banks [get_cells -quiet $::env(CHECKS_BANKS)]
progress "linked $::env(CHECKS_TOP), [llength $banks] partition copies"

# Read each level's parasitics, the partition's once for each copy
proc read_parasitics {file args} {
  set divider [lindex [exec grep -m1 DIVIDER $file] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}
if {$::env(CHECKS_TOP_SPEF) ne ""} {
  read_parasitics $::env(CHECKS_TOP_SPEF)
  foreach bank $banks {
    read_parasitics $::env(CHECKS_BANK_SPEF) -path [get_full_name $bank]
  }
  progress "read parasitics ($::env(CHECKS_PARASITICS))"
}

# Constrain the mode
# Clocks are propagated once a tree is built, and ideal before.
if {$::env(CHECKS_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
source $::env(CHECKS_SDC)
if {![namespace exists ::clock_arrival]} {
  source /opt/signoff/sdc.tcl
}
if {$::env(CHECKS_CLOCKS) eq "propagated"} {
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
progress "constrained for $mode, clocks $::env(CHECKS_CLOCKS)"

# Count drivers whose nets lack parasitics
# A driver that drives no net, such as a dummy load that the tree builder adds, needs none.
if {$::env(CHECKS_TOP_SPEF) ne ""} {
  report_parasitic_annotation -report_unannotated > $::env(CHECKS_OUT)/annotation.rpt
  set report [split [read [open $::env(CHECKS_OUT)/annotation.rpt]] "\n"]
  if {[regexp {Found (\d+) unannotated drivers} [lindex $report 0] -> listed]} {
    set missing 0
    set partial 0
    set section missing
    foreach line [lrange $report 1 end] {
      if {[regexp {Found (\d+) partially unannotated drivers} $line]} {
        set section partial
        continue
      }
      set name [string trim $line]
      if {$name eq ""} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin ne "" && [get_nets -quiet -of_objects $pin] in {"" NULL}} {
        continue
      }
      incr $section
    }
    result unannotated_drivers $missing partial $partial
  }
}

# Setup and hold
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
result setup_wns_ps [ps $setup]
result setup_tns_ps [ps [sta::total_negative_slack_cmd max]]
result hold_wns_ps [ps $hold]
result hold_tns_ps [ps [sta::total_negative_slack_cmd min]]
report_checks -path_delay max -group_path_count 3 -digits 1 > $::env(CHECKS_OUT)/setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $::env(CHECKS_OUT)/hold.rpt
progress "setup [ps $setup] ps, hold [ps $hold] ps"

# Clock arrivals at every register and macro clock pin
# Each arrival is taken midway between its early and late latency, as at_mean_arrival in the SDC does. An ideal clock
# arrives everywhere at once, whatever delays its unbuffered nets would have.
set arrivals [::clock_arrival::latencies]
set macro_pins {}
foreach lib_cell [get_lib_cells */*] {
  if {![get_property $lib_cell is_memory]} {
    continue
  }
  foreach macro [get_cells -hierarchical -filter "ref_name == [get_name $lib_cell]"] {
    foreach pin [get_pins -of_objects $macro -filter "is_clock == 1"] {
      lappend macro_pins $pin
    }
  }
}
foreach pin $macro_pins {
  dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
    dict set arrivals $clock $pin $corners
  }
}
dict for {clock pins} $arrivals {
  if {![[sta::find_clock $clock] is_propagated]} {
    dict for {pin corners} $pins {
      dict set arrivals $clock $pin [dict map {name time} $corners { expr {0.0} }]
    }
    set pins [dict get $arrivals $clock]
  }
  set values {}
  set low {}
  set high {}
  dict for {pin corners} $pins {
    set time [lindex [dict values $corners] 0]
    lappend values $time
    if {$low eq "" || $time < [lindex $low 0]} {
      set low [list $time [get_full_name $pin]]
    }
    if {$high eq "" || $time > [lindex $high 0]} {
      set high [list $time [get_full_name $pin]]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set propagated [expr {[[sta::find_clock $clock] is_propagated] ? "propagated" : "ideal"}]
  result clock $clock sinks [llength $values] $propagated min_ps [ps [lindex $low 0]] max_ps [ps [lindex $high 0]] \
    mean_ps [ps $mean] earliest [lindex $low 1] latest [lindex $high 1]
}
progress "clock arrivals at [llength $macro_pins] macro clock pins and every register"

# Mean register arrival of each partition copy
proc bank_mean {bank arrivals} {
  set prefix "[get_full_name $bank]/"
  set values {}
  if {[dict exists $arrivals clk]} {
    dict for {pin corners} [dict get $arrivals clk] {
      if {[string first $prefix [get_full_name $pin]] == 0} {
        lappend values [lindex [dict values $corners] 0]
      }
    }
  }
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Latest and earliest arrival, and earliest setup and latest hold requirement, at a pin, in ps
# A requirement is the arrival plus the slack of the same transition. Unconstrained pins have no requirement.
set ::endless 1e6
proc pin_times {pin} {
  set late ""
  set early ""
  set need_late ""
  set need_early ""
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    set slack [get_property $pin slack_max_$edge]
    if {[string is double -strict $arrival] && abs($arrival) < $::endless} {
      if {$late eq "" || $arrival > $late} { set late $arrival }
      if {[string is double -strict $slack] && abs($slack) < $::endless} {
        set required [expr {$arrival + $slack}]
        if {$need_late eq "" || $required < $need_late} { set need_late $required }
      }
    }
    set arrival [get_property $pin arrival_min_$edge]
    set slack [get_property $pin slack_min_$edge]
    if {[string is double -strict $arrival] && abs($arrival) < $::endless} {
      if {$early eq "" || $arrival < $early} { set early $arrival }
      if {[string is double -strict $slack] && abs($slack) < $::endless} {
        set required [expr {$arrival - $slack}]
        if {$need_early eq "" || $required > $need_early} { set need_early $required }
      }
    }
  }
  return [list $late $early $need_late $need_early]
}

# Partition port budgets
# Each pin joins the first budget whose name matches it, as the partition's sign-off configuration binds them. An
# input's arrival is taken at its first loads inside the partition, an output's requirement at its driver there,
# both against the copy's mean register arrival, as the partition's own constraints count them.
set period [ps [[sta::find_clock clk] period]]
set setup_margin $::env(CHECKS_SETUP_UNCERTAINTY_PS)
set hold_margin $::env(CHECKS_HOLD_UNCERTAINTY_PS)
set budgets $::env(CHECKS_PORT_BUDGETS)
foreach {pattern direction} $budgets {
  set worst($pattern) ""
  set worst_early($pattern) ""
}
foreach bank $banks {
  set mean [ps [bank_mean $bank $arrivals]]
  foreach pin [get_pins -of_objects $bank] {
    set name [get_property $pin name]
    set group ""
    foreach {pattern direction} $budgets {
      if {[string match $pattern $name]} {
        set group $pattern
        break
      }
    }
    if {$group eq ""} {
      continue
    }
    if {$direction eq "input"} {
      set leaves [sta::find_fanout_pins [list $pin] 1 0 0 1 0 0]
    } else {
      set leaves [sta::find_fanin_pins [list $pin] 1 0 0 1 0 0]
    }
    foreach leaf $leaves {
      if {[get_property $leaf direction] ne $direction} {
        continue
      }
      lassign [pin_times $leaf] late early need_late need_early
      if {$direction eq "input"} {
        if {$late eq ""} {
          continue
        }
        set used [expr {$late - $mean}]
        set early_used [expr {$early - $mean}]
      } else {
        if {$need_late eq ""} {
          continue
        }
        set used [expr {$period + $mean - $setup_margin - $need_late}]
        set early_used [expr {$mean + $hold_margin - $need_early}]
      }
      if {$worst($group) eq "" || $used > [lindex $worst($group) 0]} {
        set worst($group) [list $used [get_full_name $pin]]
      }
      if {$worst_early($group) eq "" || $early_used < [lindex $worst_early($group) 0]} {
        set worst_early($group) [list $early_used [get_full_name $pin]]
      }
    }
  }
}
foreach {pattern direction} $budgets {
  if {$worst($pattern) eq ""} {
    result port $pattern none
    continue
  }
  result port $pattern late_ps [format %.1f [lindex $worst($pattern) 0]] at [lindex $worst($pattern) 1] \
    early_ps [format %.1f [lindex $worst_early($pattern) 0]] at [lindex $worst_early($pattern) 1]
}
progress "partition ports measured"
result done 1
