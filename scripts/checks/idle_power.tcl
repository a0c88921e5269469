# Standard-cell power over the workload's windows

set started [clock seconds]
proc progress {text} {
  puts "power: $text ([expr {[clock seconds] - $::started}] s)"
  flush stdout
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
}
progress "linked $::env(CHECKS_TOP) with [llength $banks] partition copies"

# Constrain the functional mode
if {$::env(CHECKS_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
set ::SIGNOFF_MODE func
set ::env(SIGNOFF_MODE) func
source $::env(CHECKS_SDC)
if {$::env(CHECKS_CLOCKS) eq "propagated"} {
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
}

# Collect the pins that the trace can name
# A register's output carries its RTL name, as do the outputs of the clock gates and macros that the RTL
# instantiates. The Yosys suffix after the register name is dropped.
set register_pins {}
foreach pattern {SDF* DFF*} {
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ $pattern"] {
    set key [regsub {\$_.*$} [string map {/ .} [get_full_name $cell]] {}]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      lappend register_pins [list $pin $key [expr {[get_property $pin lib_pin_name] eq "QN"}]]
    }
  }
}
set named_pins {}
foreach pattern {ICG* fakeram*} {
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ $pattern"] {
    set prefix [string map {/ .} [get_full_name $cell]]
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      lappend named_pins [list $pin "$prefix.[get_property $pin lib_pin_name]"]
    }
  }
}
set port_pins {}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend port_pins [list $port [get_full_name $port]]
  }
}
set counts "[llength $register_pins] register outputs, [llength $named_pins] clock gate and macro outputs"
progress "$counts, [llength $port_pins] inputs"

# Annotate one window's activity and report the power
proc annotate {file length_ns} {
  set traced [dict create]
  set handle [open $file]
  while {[gets $handle line] >= 0} {
    lassign $line key high toggles
    dict set traced $key [list $high $toggles]
  }
  close $handle
  set length_ps [expr {$length_ns * 1000.0}]
  set matched 0
  foreach entry $::register_pins {
    lassign $entry pin key inverted
    if {![dict exists $traced $key]} {
      continue
    }
    lassign [dict get $traced $key] high toggles
    set duty [expr {min(1.0, $high / $length_ps)}]
    if {$inverted} {
      set duty [expr {1.0 - $duty}]
    }
    set_power_activity -pins $pin -density [expr {$toggles / $length_ps}] -duty $duty
    incr matched
  }
  set named 0
  foreach {entries option} [list $::named_pins -pins $::port_pins -input_ports] {
    foreach entry $entries {
      lassign $entry object key
      if {![dict exists $traced $key]} {
        continue
      }
      lassign [dict get $traced $key] high toggles
      set duty [expr {min(1.0, $high / $length_ps)}]
      set_power_activity $option $object -density [expr {$toggles / $length_ps}] -duty $duty
      incr named
    }
  }
  return [list $matched $named]
}

foreach {window file length_ns} $::env(CHECKS_WINDOWS) {
  lassign [annotate $file $length_ns] matched named
  puts "RESULT $window registers [llength $register_pins]"
  puts "RESULT $window matched_registers $matched"
  puts "RESULT $window named_pins $named"
  set counts "$matched of [llength $register_pins] register outputs and $named other pins"
  progress "$window: activity of $counts from the trace"
  set report $::env(CHECKS_OUT)/$window.power.rpt
  report_power -digits 6 > $report
  set totals {}
  foreach line [split [read [open $report]] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] >= 5 && [lindex $words 0] in {Sequential Combinational Clock Macro Pad Total}} {
      dict set totals [lindex $words 0] [lindex $words 4]
    }
  }
  if {![dict exists $totals Total]} {
    progress "$window: report_power gave no total"
    continue
  }
  set cells [expr {[dict get $totals Total] - [dict get $totals Macro] - [dict get $totals Pad]}]
  foreach group {Sequential Combinational Clock Macro} {
    puts "RESULT $window [string tolower $group]_mw [expr {[dict get $totals $group] * 1e3}]"
  }
  puts "RESULT $window cells_mw [expr {$cells * 1e3}]"
  set groups {}
  foreach group {Sequential Combinational Clock} {
    lappend groups "[string tolower $group] [format %.3f [expr {[dict get $totals $group] * 1e3}]]"
  }
  progress "$window: [format %.3f [expr {$cells * 1e3}]] mW in standard cells ([join $groups {, }]), macros left out"
}
