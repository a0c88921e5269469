# ushuaia_l1d clock measurements

# Read the partition's register latency range from its Liberty view at one corner
# write_timing_model gives the clock pin a min and a max clock tree path, the earliest and latest of the
# partition's registers. A view written without a tree has neither, and its registers count as clocked at the pin.
proc bank_tree_latency {corner} {
  set lib_file [file join $::env(BANK_VIEWS) $::env(BANK_MACRO)_$corner.lib]
  set lib_in [open $lib_file]
  set text [read $lib_in]
  close $lib_in
  set found [dict create]
  foreach side {min max} {
    set values {}
    foreach {match block} [regexp -all -inline "timing_type\\s*:\\s*${side}_clock_tree_path\\s*;(\[^\}\]*\}\[^\}\]*\})" $text] {
      foreach {all numbers} [regexp -all -inline {values\s*\(\s*"([^"]*)"} $block] {
        foreach value [split $numbers ", "] {
          if {[string is double -strict $value]} {
            lappend values $value
          }
        }
      }
    }
    if {[llength $values] > 0} {
      dict set found $side [tcl::mathfunc::[expr {$side eq "min" ? "min" : "max"}] {*}$values]
    }
  }
  if {[dict size $found] < 2} {
    return [list 0.0 0.0 0]
  }
  return [list [dict get $found min] [dict get $found max] 1]
}

# List the clock pins of the top's own registers on the main clock
# The timer counts a partition as a register, since its view has checks against its clock pin, so the partitions
# are left out here.
proc top_register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $::env(BANK_MACRO)} {
      lappend pins $pin
    }
  }
  return $pins
}

# List the partitions' clock pins
proc bank_clock_pins {} {
  return [get_pins -of_objects [get_cells -filter "ref_name == $::env(BANK_MACRO)" *] -filter "name == clk"]
}

# Return the main clock's arrival at a pin at one corner in ps, midway between early and late
# This is the arrival that the constraints measure the port budgets from.
proc clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrivals clk $corner]} {
    return ""
  }
  return [expr {[dict get $arrivals clk $corner] * 1e12}]
}

proc arrival_summary {pins corner} {
  sta::worst_slack_cmd max
  set values {}
  foreach pin $pins {
    set value [clock_arrival $pin $corner]
    if {$value ne ""} {
      lappend values $value
    }
  }
  if {[llength $values] == 0} {
    error "clock: no clock arrival on [llength $pins] pins at $corner"
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] [llength $values]]
}

# Report skew and insertion over the registers of both levels
# A partition register is clocked at its pin's arrival plus a latency between the view's min and max clock tree
# path, so the partition's share of the spread is that range.
proc report_clock_levels {title} {
  set registers [top_register_clock_pins]
  set bank_pins [bank_clock_pins]
  set failed 0
  foreach corner {slow fast} {
    lassign [arrival_summary $registers $corner] top_min top_mean top_max top_count
    lassign [arrival_summary $bank_pins $corner] pin_min pin_mean pin_max pin_count
    lassign [bank_tree_latency $corner] tree_min tree_max from_view
    set bank_min [expr {$pin_min + $tree_min}]
    set bank_max [expr {$pin_max + $tree_max}]
    set bank_mean [expr {$pin_mean + ($tree_min + $tree_max) / 2}]
    set low [expr {min($top_min, $bank_min)}]
    set high [expr {max($top_max, $bank_max)}]
    set skew [expr {$high - $low}]
    puts [format "%s: %s top registers   %5d  %7.1f %7.1f %7.1f ps" $title $corner $top_count $top_min $top_mean $top_max]
    puts [format "%s: %s partition pins   %5d  %7.1f %7.1f %7.1f ps" $title $corner $pin_count $pin_min $pin_mean $pin_max]
    puts [format "%s: %s partition tree         %7.1f         %7.1f ps%s" $title $corner $tree_min $tree_max \
      [expr {$from_view ? "" : " (view without a tree)"}]]
    puts [format "%s: %s partition registers    %7.1f %7.1f %7.1f ps" $title $corner $bank_min $bank_mean $bank_max]
    puts [format "%s: %s both levels skew %.1f ps (limit %.0f), insertion %.1f ps (limit %.0f)" $title $corner \
      $skew $::env(CLOCK_SKEW_LIMIT) $high $::env(CLOCK_INSERTION_LIMIT)]
    if {$skew > $::env(CLOCK_SKEW_LIMIT) || $high > $::env(CLOCK_INSERTION_LIMIT)} {
      incr failed
    }
  }
  return $failed
}

# Group the main clock's register pins by the net that clocks them
# Returns {net_name {pin ...}} for every leaf net of the tree.
proc leaf_nets {} {
  set leaves [dict create]
  foreach pin [top_register_clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend leaves [[$iterm getNet] getName] $pin
  }
  return $leaves
}

# Give the driving instance of a net, or NULL for a port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Give an instance's clock or data input pin on the tree
proc tree_input {inst} {
  foreach name {CLK A} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# Find the nearest delay buffer above a leaf driver
# The tree builder's balancing buffers and this trim's own are the only ones that can go without breaking a branch
# apart. The walk stops at a clock gate.
proc upper_delay_buffer {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set input [tree_input $inst]
    if {$input eq "NULL"} {
      return ""
    }
    set inst [net_driver [$input getNet]]
    if {$inst eq "NULL" || ![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    if {[string match delaybuf* [$inst getName]] || [string match clock_trim* [$inst getName]]} {
      return [$inst getName]
    }
  }
  return ""
}

# Put a delay buffer just ahead of an input pin, at the pin
# A partition's clock pin lies on its edge, far from the instance's origin.
proc delay_input {iterm cell name} {
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $cell -net [get_nets [[$iterm getNet] getName]] \
    -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] -location [list $x $y] \
    -buffer_name $name -net_name $name
}

# Trim the tree so that every leaf lands on one target
# Each leaf net's registers and each partition pin are measured at the slow corner. The target is a high
# percentile of the leaves' mean arrivals, and an early leaf gets delay buffers ahead of its driver, at most a given
# number a round. A late leaf loses the nearest delay buffer above it, which speeds up its whole branch, and a
# later round delays whatever of that branch is then early. A partition pin's target lies the partition's mean
# register latency earlier. Feeding late leaves from higher up instead loaded the upper tree and made them later.
proc trim_clock_tree {bank_latency rounds tolerance cell step percentile most} {
  set block [ord::get_db_block]
  set target ""
  set added 0
  for {set round 0} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max

    # Measure the leaves
    set leaves {}
    dict for {net_name pins} [leaf_nets] {
      set driver [net_driver [$block findNet $net_name]]
      if {$driver eq "NULL"} {
        continue
      }
      set values {}
      foreach pin $pins {
        set value [clock_arrival $pin slow]
        if {$value ne ""} {
          lappend values $value
        }
      }
      if {[llength $values] == 0} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend leaves [list [tree_input $driver] $mean [$driver getName] $driver]
    }
    if {$target eq ""} {
      set values [lsort -real [lmap leaf $leaves {lindex $leaf 1}]]
      set target [lindex $values [expr {min([llength $values] - 1, int([llength $values] * $percentile / 100.0))}]]
    }
    foreach pin [bank_clock_pins] {
      lappend leaves [list [sta::sta_to_db_pin $pin] [expr {[clock_arrival $pin slow] + $bank_latency}] \
        [get_full_name $pin] NULL]
    }

    # Stop when every leaf is on target
    set early 0
    set late 0
    set worst 0.0
    set worst_name ""
    foreach leaf $leaves {
      set gap [expr {$target - [lindex $leaf 1]}]
      if {abs($gap) > $worst} {
        set worst [expr {abs($gap)}]
        set worst_name [lindex $leaf 2]
      }
      if {$gap > $tolerance} {
        incr early
      } elseif {$gap < -$tolerance} {
        incr late
      }
    }
    puts [format "clock trim: round %d, %d leaves, target %.1f ps, %d early, %d late, %d buffers, worst %.1f ps off at %s" \
      $round [llength $leaves] $target $early $late $added $worst $worst_name]
    if {$early + $late == 0 || $round == $rounds} {
      break
    }

    # Take delay off the late leaves
    set removed {}
    foreach leaf $leaves {
      lassign $leaf input mean name driver
      if {$target - $mean < -$tolerance && $driver ne "NULL"} {
        set buffer [upper_delay_buffer $driver]
        if {$buffer ne "" && $buffer ni $removed} {
          lappend removed $buffer
        }
      }
    }
    if {[llength $removed] > 0} {
      remove_buffers {*}$removed
      puts "clock trim: [llength $removed] delay buffers taken out above late leaves"
    }

    # Delay the early leaves
    foreach leaf $leaves {
      lassign $leaf input mean name
      set gap [expr {$target - $mean}]
      if {$gap > $tolerance && $name ni $removed} {
        set buffers [expr {min($most, max(1, int(round($gap / $step))))}]
        for {set index 0} {$index < $buffers} {incr index} {
          delay_input $input $cell "clock_trim_${round}_$added"
          incr added
        }
      }
    }
  }
  return [list $target $worst $added]
}
