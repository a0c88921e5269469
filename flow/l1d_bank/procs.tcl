# l1d_bank stage procedures

# Give the center of a box in database units
proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Give the clock arrival at an instance's pin at one corner, in seconds
proc pin_arrival {pin_name corner} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
    if {[dict exists $corners $corner]} {
      return [dict get $corners $corner]
    }
  }
  error "pin_arrival: no clock arrival at $pin_name"
}

# Clock the macros from a tree of their own, tapped from the register tree's delay chain
# One buffer beside the root gate drives a buffer for each group of macros whose clock pins lie within a reach
# of each other, that is each channel's facing pair and the tag column. The tree builder pads the root's
# ungated registers with a chain of delay buffers, whose nets carry every latency from the root gate's output
# to the registers' mean, and the root buffer's input moves to the chain net that brings the macros closest
# to the target.
proc build_macro_tree {macros pin_name root_net buffer_master reach target_lead} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  set root [$block findNet $root_net]
  set root_buffer [new_clock_buffer $master clkbuf_macro_root \
    [box_center [[[$root getFirstOutput] getInst] getBBox]] $root macro_clock]

  # Group the macros by where their clock pins are
  set groups {}
  foreach inst $macros {
    lassign [box_center [[$inst findITerm $pin_name] getBBox]] x y
    set found -1
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_x group_y members
      if {abs($x - $group_x) + abs($y - $group_y) < $reach * $dbu} {
        set found $index
        break
      }
    }
    if {$found < 0} {
      lappend groups [list $x $y [list $inst]]
    } else {
      lassign [lindex $groups $found] group_x group_y members
      lset groups $found [list $group_x $group_y [concat $members [list $inst]]]
    }
  }

  # Drive each group from a buffer at the mean of its pins
  set macro_net [$block findNet macro_clock]
  set index 0
  foreach group $groups {
    lassign $group first_x first_y members
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [box_center [[$inst findITerm $pin_name] getBBox]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set center [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    set center [off_macros $center $members $pin_name [expr {round(2.0 * $dbu)}]]
    new_clock_buffer $master clkbuf_macro_$index $center $macro_net macro_clock_$index
    foreach inst $members {
      [$inst findITerm $pin_name] connect [$block findNet macro_clock_$index]
    }
    puts "build_macro_tree: group $index, [llength $members] macros, [join [lmap inst $members {$inst getName}] {, }]"
    incr index
  }
  repair_clock_nets

  # Find the chain nets and the latency at each
  # A full timing update is needed first, since the macro pins are no timing endpoints of their own.
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::find_timing -full_update
  set taps [list $root]
  foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend taps [$iterm getNet]
        }
      }
    }
  }
  set pins [lmap inst $macros {format "%s/%s" [$inst getName] $pin_name}]
  lassign [::clock_arrival::measure clk] name registers means
  set target [expr {[dict get $means slow] - $target_lead}]
  set macro_delay [expr {[mean_arrival $pins slow] - [pin_arrival "[$root_buffer getName]/A" slow]}]

  # Move the tree's input to the tap nearest the target
  set best $root
  set best_miss 1
  foreach tap $taps {
    set driver [$tap getFirstOutput]
    set arrival [pin_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]" slow]
    set miss [expr {abs($arrival + $macro_delay - $target)}]
    if {$miss < $best_miss} {
      set best $tap
      set best_miss $miss
    }
  }
  set input [$root_buffer findITerm A]
  $input disconnect
  $input connect $best
  estimate_parasitics -placement
  sta::find_timing -full_update
  puts [format "build_macro_tree: tree from %s, macros at %.1f ps against a target of %.1f ps" \
    [$best getName] [expr {[mean_arrival $pins slow] * 1e12}] [expr {$target * 1e12}]]
}

# Move a location that lies over a macro beside the nearest of the macros' pins
# The mean of a row of pins that all face one way lies over a macro, and a buffer legalized onto the macro's top
# edge left the router no path down to the pin beside it (DRT-0255). The buffer then stands a gap away from the
# nearest pin, on the side that the pin faces.
proc off_macros {location macros pin_name gap} {
  lassign $location x y
  set block [ord::get_db_block]
  set over 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x > [$box xMin] - $gap && $x < [$box xMax] + $gap && $y > [$box yMin] - $gap && $y < [$box yMax] + $gap} {
        set over 1
      }
    }
  }
  if {!$over} {
    return $location
  }
  set best ""
  set best_distance 0
  foreach inst $macros {
    lassign [box_center [[$inst findITerm $pin_name] getBBox]] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $inst $pin_x $pin_y]
      set best_distance $distance
    }
  }
  lassign $best inst pin_x pin_y
  lassign [box_center [$inst getBBox]] box_x box_y
  set side [expr {$pin_x < $box_x ? -1 : 1}]
  return [list [expr {$pin_x + $side * $gap}] $pin_y]
}

# Add a clock buffer at a place, fed from a net, driving a new net of the given name
proc new_clock_buffer {master name location input_net output_name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block $output_name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  return $buffer
}

# Give the mean clock arrival over a list of pins at one corner, in seconds
proc mean_arrival {pin_names corner} {
  set total 0.0
  foreach pin_name $pin_names {
    set total [expr {$total + [pin_arrival $pin_name $corner]}]
  }
  return [expr {$total / [llength $pin_names]}]
}

# Report register latency, its spread and the macro clock arrivals at each corner
# The figures are the same mean register arrival that the constraints measure port budgets from.
proc report_tree {title} {
  set_propagated_clock [all_clocks]
  sta::find_timing -full_update
  lassign [::clock_arrival::measure clk] name pins means
  set times {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend times $corner $time
    }
  }
  dict for {corner values} $times {
    set mean [dict get $means $corner]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set spread [expr {max($high - $mean, $mean - $low)}]
    puts [format "%s: %s registers %d, latency mean %.1f ps, min %.1f, max %.1f, skew %.1f, farthest from mean %.1f" \
      $title $corner [llength $values] [expr {$mean * 1e12}] [expr {$low * 1e12}] [expr {$high * 1e12}] \
      [expr {($high - $low) * 1e12}] [expr {$spread * 1e12}]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set pin [get_pins "[$inst getName]/clk"]
    set vertex [lindex [$pin vertices] 0]
    set arrivals {}
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
      dict for {corner time} $corners {
        lappend arrivals [format "%s %.1f ps" $corner [expr {$time * 1e12}]]
      }
    }
    puts "$title: macro [$inst getName] clock at [join $arrivals {, }]"
  }
  report_clock_skew -setup -scenes slow
  report_clock_skew -hold -scenes fast
}

# Report setup at the slow corner and hold at the fast corner, with the worst paths to the stage's reports
proc report_stage_timing {stage} {
  set reports $::env(REPORTS_DIR)
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  foreach scene {slow fast} {
    foreach side {max min} {
      puts "$stage: worst $side path at $scene"
      report_checks -path_delay $side -scenes $scene -group_path_count 1 -format end
    }
  }
  report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
    -format full_clock_expanded > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_design_area
}

# Add up the overflow that global routing left, from its congestion report
# The router writes no report when nothing overflows.
proc congestion_overflow {report} {
  set total 0
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {overflow:(\d+)} $line -> overflow]} {
      incr total $overflow
    }
  }
  close $file
  return $total
}

# List the masters that have no signal pins, such as fill, tap and decap cells, for a netlist without them
proc physical_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {$signals == 0} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}
