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
  estimate_parasitics -placement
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

# Give the net that feeds a clock buffer or gate, or NULL at the top of the tree
proc clock_parent_net {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set inst [$driver getInst]
  foreach name {A CLK} {
    set input [$inst findITerm $name]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      return [$input getNet]
    }
  }
  return NULL
}

# Collect the slow-corner arrival of every register below each clock net, as {net {arrival ...}}
proc clock_net_arrivals {} {
  set block [ord::get_db_block]
  lassign [::clock_arrival::measure clk] name pins means
  set below {}
  set registers {}
  dict for {pin corners} $pins {
    set arrival [dict get $corners slow]
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    dict set registers $inst [list $net $arrival]
    while {$net ne "NULL"} {
      dict lappend below $net $arrival
      set net [clock_parent_net $net]
    }
  }
  return [list [dict get $means slow] $below $registers]
}

# Move every load of one net onto another
proc move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    $iterm disconnect
    $iterm connect $to
  }
}

# Balance the register tree around the registers' mean arrival
# The tree builder pads whole branches with chains of delay buffers and leaves branch means up to 40 ps apart,
# which sends the group-select registers 126 ps after the result flops they feed. Each round bypasses a chain
# buffer above every late branch and adds a buffer at the root of every early branch, farthest first and never
# two on one path, while no register leaves the budget around the mean.
proc balance_tree {buffer_master tolerance budget rounds} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set step 20e-12
  set_propagated_clock [all_clocks]
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    lassign [clock_net_arrivals] target below registers

    # Find the branches to move
    set early {}
    dict for {net arrivals} $below {
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set high [tcl::mathfunc::max {*}$arrivals]
      dict set early $net [expr {$target - $mean > $tolerance && $high + $step <= $target + $budget}]
    }
    set candidates {}
    dict for {net arrivals} $below {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set low [tcl::mathfunc::min {*}$arrivals]
      set offset [expr {$mean - $target}]
      set parent [clock_parent_net $net]
      if {$offset > $tolerance && [string match delaybuf_* [$inst getName]] && $low - $step >= $target - $budget} {
        lappend candidates [list $offset bypass $net $inst [llength $arrivals] $mean]
      } elseif {[dict get $early $net] && !($parent ne "NULL" && [dict exists $early $parent]
                && [dict get $early $parent])} {
        lappend candidates [list [expr {-$offset}] delay $net $inst [llength $arrivals] $mean]
      }
    }
    if {[llength $candidates] == 0} {
      break
    }

    # Move each branch unless one above or below it moved this round
    set moved {}
    set actions 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      lassign $candidate offset action net inst count mean
      set clash 0
      for {set up $net} {$up ne "NULL"} {set up [clock_parent_net $up]} {
        if {[dict exists $moved $up]} {
          set clash 1
        }
      }
      foreach other [dict keys $moved] {
        for {set up [clock_parent_net $other]} {$up ne "NULL"} {set up [clock_parent_net $up]} {
          if {$up eq $net} {
            set clash 1
          }
        }
      }
      if {$clash} {
        continue
      }
      puts [format "balance_tree: round %d, target %.1f ps, %s at %s, %d registers at %.1f ps" \
        $round [expr {$target * 1e12}] $action [$inst getName] $count [expr {$mean * 1e12}]]
      incr actions
      if {$action eq "bypass"} {
        set input [clock_parent_net $net]
        dict set moved $input 1
        move_loads $net $input
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
      } else {
        dict set moved $net 1
        set name clkbal_${round}_$actions
        set buffer [new_clock_buffer $master $name [box_center [$inst getBBox]] $net ${name}_clk]
        foreach iterm [$net getITerms] {
          if {![$iterm isOutputSignal] && [$iterm getInst] ne $buffer} {
            $iterm disconnect
            $iterm connect [$block findNet ${name}_clk]
          }
        }
      }
    }
  }

  # Give registers far from their leaf buffer a copy of it
  # A register that stands tens of microns from its leaf buffer gets a slow edge and arrives late.
  estimate_parasitics -placement
  lassign [clock_net_arrivals] target below registers
  set far {}
  dict for {inst entry} $registers {
    lassign $entry net arrival
    set arrivals [dict get $below $net]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$arrival - $mean > $tolerance && $arrival - $target > $tolerance} {
      dict lappend far $net $inst
    }
  }
  set index 0
  dict for {net insts} $far {
    set parent [clock_parent_net $net]
    if {$parent eq "NULL"} {
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      lassign [box_center [$inst getBBox]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set center [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
    set name clkfar_$index
    new_clock_buffer $master $name $center $parent ${name}_clk
    foreach inst $insts {
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      $iterm connect [$block findNet ${name}_clk]
    }
    puts "balance_tree: $name for [llength $insts] registers far from [[[$net getFirstOutput] getInst] getName]"
    incr index
  }
  estimate_parasitics -placement
}

# Split a list of {iterm x y} in halves along the wider side until no part holds more than a count
proc bisect_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [bisect_sinks [lrange $sorted $half end] $limit]]
}

# Give the mean location of a list of {iterm x y}
proc sinks_center {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# Clone every second-level clock gate that drives more than a count of registers
# A gate with 264 or 535 registers needs a third buffer level below it, and the whole tree is padded to that
# branch. Each clone takes one part of the registers, split along the wider side of their spread, and
# stands at that part's center with the enable and scan pins of the original.
proc clone_clock_gates {root_gate limit} {
  set block [ord::get_db_block]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ne $root_gate} {
      lappend gates $inst
    }
  }
  set index 0
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks [list $iterm {*}[box_center [[$iterm getInst] getBBox]]]
      }
    }
    if {[llength $sinks] <= $limit} {
      continue
    }
    set parts [bisect_sinks $sinks $limit]
    $gate setLocation {*}[sinks_center [lindex $parts 0]]
    foreach part [lrange $parts 1 end] {
      set clone [odb::dbInst_create $block [$gate getMaster] clkgate_clone_$index]
      $clone setLocation {*}[sinks_center $part]
      $clone setPlacementStatus PLACED
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set clone_net [odb::dbNet_create $block clkgate_clone_${index}_clk]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      foreach sink $part {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $clone_net
      }
      incr index
    }
    puts "clone_clock_gates: [$gate getName], [llength $sinks] registers in [llength $parts] parts of at most $limit"
  }
}

# Clock a set of registers from the tap on their own path that brings them closest to a lead on the mean
# The group-select registers stand beside the west data macros, far from their leaf buffer, and arrived 55 ps
# after the mean in run O, which took that from the crossbar paths they launch. Each group of them within a
# reach gets a buffer of its own, and the buffer is tried beside the driver of every net above them in the
# tree, so that the long wire hangs on the buffer and not on the tap. The group must land within its own
# budget of the mean, and a tap that moves any register out of the tree's budget is refused. The long wire ends
# in a leaf buffer beside the group, because on its own it left 103 ps of clock slew at TT in run P.
proc tap_registers {pattern buffer_master leaf_master lead reach group_budget budget} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_master]
  set leaf_cell [[ord::get_db] findMaster $leaf_master]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::find_timing -full_update

  # Group the registers by place
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    lassign [box_center [$inst getBBox]] x y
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

  set index 0
  foreach group $groups {
    lassign $group first_x first_y members
    set pins [lmap inst $members {format "%s/CLK" [$inst getName]}]

    # List the nets above the group in the tree
    set taps {}
    for {set net [[[lindex $members 0] findITerm CLK] getNet]} {$net ne "NULL"} {set net [clock_parent_net $net]} {
      lappend taps $net
    }
    set old_nets [lsort -unique [lmap inst $members {[$inst findITerm CLK] getNet}]]

    # Drive the group from a buffer of its own through a leaf buffer at the group's center
    set name clktap_$index
    set center [sinks_center [lmap inst $members {list $inst {*}[box_center [$inst getBBox]]}]]
    set buffer [new_clock_buffer $master $name $center [lindex $taps end] ${name}_wire]
    new_clock_buffer $leaf_cell ${name}_leaf $center [$block findNet ${name}_wire] ${name}_clk
    foreach inst $members {
      set iterm [$inst findITerm CLK]
      $iterm disconnect
      $iterm connect [$block findNet ${name}_clk]
    }

    # Try the buffer beside each tap's driver and keep the nearest to the target within the budget
    set input [$buffer findITerm A]
    set best ""
    set best_miss 1
    foreach tap $taps {
      if {[$tap getFirstOutput] eq "NULL"} {
        continue
      }
      $input disconnect
      $input connect $tap
      $buffer setLocation {*}[box_center [[[$tap getFirstOutput] getInst] getBBox]]
      estimate_parasitics -placement
      sta::find_timing -full_update
      lassign [::clock_arrival::measure clk] clock_name all_pins means
      set mean [dict get $means slow]
      set arrival [mean_arrival $pins slow]
      set spread 0
      dict for {pin corners} $all_pins {
        set spread [expr {max($spread, abs([dict get $corners slow] - $mean))}]
      }
      set group_spread 0
      foreach pin $pins {
        set group_spread [expr {max($group_spread, abs([pin_arrival $pin slow] - $mean))}]
      }
      set miss [expr {abs($arrival - ($mean - $lead))}]
      if {$group_spread <= $group_budget && $spread <= $budget && $miss < $best_miss} {
        set best $tap
        set best_miss $miss
        set best_arrival $arrival
        set best_mean $mean
      }
    }
    if {$best eq ""} {
      error "tap_registers: no tap keeps the registers within the budget for $name"
    }
    $input disconnect
    $input connect $best
    $buffer setLocation {*}[box_center [[[$best getFirstOutput] getInst] getBBox]]
    puts [format "tap_registers: %s for %d registers from %s at %.1f ps, mean %.1f ps" $name \
      [llength $members] [$best getName] [expr {$best_arrival * 1e12}] [expr {$best_mean * 1e12}]]

    # Remove a buffer that the move left without loads
    foreach net $old_nets {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
      set driver [$net getFirstOutput]
      if {[llength $loads] == 0 && $driver ne "NULL" && [string match clk* [[$driver getInst] getName]]} {
        puts "tap_registers: [[$driver getInst] getName] left without loads, removed"
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
      }
    }
    incr index
  }
  estimate_parasitics -placement
}
