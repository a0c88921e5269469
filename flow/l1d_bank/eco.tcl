# l1d_bank timing ECO

source $::env(FLOW_SCRIPTS)/common/open.tcl
source $::env(FLOW_SCRIPTS)/l1d_bank/procs.tcl
source $::env(FLOW_SCRIPTS)/l1d_bank/pin_edges.tcl
set ::clock_tree_built 1
open_stage droute.odb
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(ROUTE_THREADS)

# Keep new buffers and sized cells out of SLVT
# The list holds for buffers and size changes, but setup repair's Vt swaps still pick SLVT twins. Without Vt
# swaps the repair stopped about 40 ps short on run N's database, so they stay, and the Vt recovery after
# routing brings the share back under the limit.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use *_ASAP7_75t_SL

# Set the clocks and the routing layers as the route stages do
set_propagated_clock [all_clocks]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENT) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Extract a database in a session of its own and read its parasitics at both corners
# Extraction re-encodes the wires that it reads and drops the router's patch shapes (RECT), so the session that
# writes eco.odb never extracts. The platform has one set of extraction rules, so both corners read one SPEF.
proc read_extracted {database spef} {
  set script [file rootname $spef]_extract.tcl
  set file [open $script w]
  puts $file "read_db $database"
  puts $file "define_process_corner -ext_model_index 0 X"
  puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $file "write_spef $spef"
  puts $file "file delete $::env(DESIGN_NAME).totCap"
  close $file
  exec {*}$::env(OPENROAD_CMD) -no_splash $script >@ stdout 2>@ stderr
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Count SLVT cells and all cells, taps, fill and decaps aside
proc vt_counts {} {
  set slvt 0
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $slvt $total]
}

# Print the stage's figures: setup at slow, hold at fast, slew and capacitance violations, Vt mix
proc report_figures {title} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  lassign [vt_counts] slvt total
  puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints at slow; hold WNS %.1f ps at fast" $title \
    [expr {[sta::worst_slack_scene $slow max] * 1e12}] [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e12}] \
    [sta::endpoint_violation_count max] [expr {[sta::worst_slack_scene $fast min] * 1e12}]]
  puts [format "%s: %d slew and %d capacitance violations; SLVT %d of %d cells, %.2f%%" $title \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] $slvt $total [expr {100.0 * $slvt / $total}]]
}

# Give a cell's footprint and place
# Vt twins share one layout, so the Vt suffix is left out of the key.
proc cell_key {inst} {
  return [list [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] ""] {*}[$inst getLocation] [$inst getOrient]]
}

# Give a net's pins with the footprint and place of each pin's cell
proc net_key {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [cell_key [$iterm getInst]]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# Time the routed wires
read_extracted $results/droute.odb $results/eco_droute.spef
report_figures "eco: before"
report_tree "eco: before"
lassign [vt_counts] slvt cells_before

# Note every cell and every signal net as routed
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [cell_key $inst]
}
set nets [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets [$net getName] [net_key $net]
  }
}

# Move late registers to the nearest leaf of their own clock gate
# balance_tree hangs a register far from its leaf on a copy of the leaf buffer, fed from the leaf's parent net.
# In run Q that net's driver stood 80 um from u_data.da_merge[2], and the routed wire put the register 28 ps
# after the mean at global route, where the tree stage's estimate had it inside the budget. A register later
# than the budget less the balance tolerance moves to the nearest leaf net under the same gate whose registers
# arrive within the tolerance of the mean, if that leaf's driver stands within the tap reach. Its old buffer
# goes if it is left without loads.
set tolerance $::env(CTS_BALANCE_TOLERANCE)
set late_limit [expr {$::env(CTS_BALANCE_BUDGET) - $tolerance}]
set dbu [$block getDbUnitsPerMicron]
lassign [clock_net_arrivals] mean below registers
set gates [dict create]
dict for {inst entry} $registers {
  set net [lindex $entry 0]
  if {![dict exists $gates $net]} {
    set gate ""
    for {set up $net} {$up ne "NULL" && $gate eq ""} {set up [clock_parent_net $up]} {
      set driver [$up getFirstOutput]
      if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [[$driver getInst] getName]
      }
    }
    dict set gates $net $gate
  }
}
dict for {inst entry} $registers {
  lassign $entry net arrival
  if {$arrival - $mean <= $late_limit} {
    continue
  }
  lassign [box_center [$inst getBBox]] x y
  set best ""
  set best_distance ""
  dict for {leaf gate} $gates {
    set leaf_arrivals [dict get $below $leaf]
    set leaf_mean [expr {[tcl::mathop::+ {*}$leaf_arrivals] / [llength $leaf_arrivals]}]
    if {$leaf eq $net || $gate ne [dict get $gates $net] || abs($leaf_mean - $mean) > $tolerance} {
      continue
    }
    lassign [box_center [[[$leaf getFirstOutput] getInst] getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $::env(CTS_MACRO_REACH) * $dbu} {
    puts [format "eco: %s at %.1f ps, mean %.1f ps, has no leaf within reach" [$inst getName] \
      [expr {$arrival * 1e12}] [expr {$mean * 1e12}]]
    continue
  }
  set iterm [$inst findITerm CLK]
  $iterm disconnect
  $iterm connect $best
  puts [format "eco: %s at %.1f ps, mean %.1f ps, moved from %s to %s, %.1f um from its driver" [$inst getName] \
    [expr {$arrival * 1e12}] [expr {$mean * 1e12}] [$net getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  set driver [$net getFirstOutput]
  if {[llength [$net getITerms]] == 1 && $driver ne "NULL" && [string match clk* [[$driver getInst] getName]]} {
    puts "eco: [[$driver getInst] getName] left without loads, removed"
    odb::dbInst_destroy [$driver getInst]
    dict unset gates $net
    odb::dbNet_destroy $net
  }
}

# Buffer each output port that a cell other than a buffer drives
# buffer_ports leaves some ports out, so each gets an insert_buffer of its own, which moves only the port to
# the new net. The buffer starts inside the core next to its pin, and legalization places it.
set edge_obstructions [block_pin_edges]
global_route -start_incremental
set buffer_cell BUFx4_ASAP7_75t_L
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {2 * $dbu}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getMaster]
    }
  }
  if {$driver eq "" || [regexp {^(BUF|TIE)} [$driver getName]]} {
    continue
  }
  lassign [box_center [$bterm getBBox]] x y
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset) / double($dbu)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset) / double($dbu)}]
  set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins [get_ports [$bterm getName]] \
    -location [list $x $y] -buffer_name port_buffer_ -net_name port_net_]
  puts "eco: [$bterm getName] was driven by [$driver getName], now by [get_property $buffer full_name]"
}

# Repair slew, capacitance and fanout
repair_design -verbose

# Split the nets whose routed wires still break the slew limit
# Some routes detour far outside their pins' box (one such net read 512 ps against 320), and repair_design,
# which works from estimated wires here (EST-0027), leaves them. Each gets a buffer halfway between its
# driver and the pins over the limit, so that both halves are routed afresh.
report_check_types -max_slew -violators > $reports/eco_slew.rpt
set slew_loads [dict create]
set file [open $reports/eco_slew.rpt]
while {[gets $file line] >= 0} {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
    continue
  }
  dict lappend slew_loads [get_property [get_nets -of_objects $pin] full_name] $pin
}
close $file
dict for {net_name pins} $slew_loads {
  set net [get_nets -of_objects [lindex $pins 0]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  lassign [box_center [[sta::sta_to_db_pin $driver] getBBox]] x y
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    lassign [box_center [[sta::sta_to_db_pin $pin] getBBox]] pin_x pin_y
    incr sum_x $pin_x
    incr sum_y $pin_y
  }
  set x [expr {($x + $sum_x / [llength $pins]) / 2.0 / $dbu}]
  set y [expr {($y + $sum_y / [llength $pins]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location [list $x $y] -buffer_name slew_buffer_ \
    -net_name slew_net_
  puts "eco: $net_name split at [format {%.1f %.1f} $x $y] for [llength $pins] pins over the slew limit"
}

# Repair slew again on placement estimates, then go back to the extracted wires
# The nets that the repairs above made carry no parasitics (EST-0027) and look unloaded, so run O kept a BUFx2
# that its repair_design had put on 200 um of wire (342 ps against 320 once routed). With every net estimated
# from the placement, the second pass sees those wires and sizes or buffers them.
estimate_parasitics -placement
repair_design -verbose
read_spef -corner slow $results/eco_droute.spef
read_spef -corner fast $results/eco_droute.spef

# Repair setup and hold
# The changed nets carry no estimate here (EST-0027), which made the repair change about 630 cells on run N's
# database. In a run with placement estimates it changed 66, and routed setup came out 53 ps worse.
# Pin swaps and gate cloning are left out: the first ECO attempt stopped on RSZ-0074 after a pin swap, in a
# global route that reached two of a net's three pins.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 \
  -max_iterations $::env(ROUTE_REPAIR_ITERATIONS) -skip_pin_swap -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
report_figures "eco: after repair, changed nets without wires"

# Legalize the new and resized cells around the others
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name] && [dict get $cells $name] eq [cell_key $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
puts "eco: [llength $locked] cells locked, the others legalized"

# Find the nets on pins that reach across a gcell line above M1
# SDFHx1's SE pin has a 1 um M2 bar, which the router reaches anywhere along it. In run P's routed database
# the scan-enable wires of u_tag.g_set[21].sector_valid[2] and da_id[5] end on a gcell line a few nm from the
# pin's access point on the other side, so the ECO route's worker that stops at that line held wire on the pin
# but no access point, and stopped with DRT-1231. These nets are routed again from their access points.
set gcell_lines [[$block getGCellGrid] getGridX]
set gcell [expr {[lindex $gcell_lines 1] - [lindex $gcell_lines 0]}]
set long_terms [dict create]
set long_nets [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![dict exists $long_terms [$master getName]]} {
    set terms {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {[$layer getRoutingLevel] > 1 && max([$shape getDX], [$shape getDY]) > $gcell} {
            lappend terms [$mterm getName]
          }
        }
      }
    }
    dict set long_terms [$master getName] [lsort -unique $terms]
  }
  foreach term_name [dict get $long_terms [$master getName]] {
    set net [[$inst findITerm $term_name] getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set long_nets [$net getName] 1
    }
  }
}
puts "eco: [dict size $long_nets] nets reach pins longer than a gcell ([expr {$gcell / double($dbu)}] um) above M1"

# Find the nets of the route's last violations
# The router can stop with a few violations at a pin escape that its neighbours' wires box in. The violating
# nets, the signal nets whose global route guides cross a violation's box and those with a pin inside it are
# routed again here, in a session that reads the wires afresh. In run U the violating nets and those with a pin in
# the box (8 nets) came back with the same violations at the same corner, so the nets through the box go too. With
# every net that had a pin within 2 um (85 nets in run T) this route took about five minutes an iteration late in
# its run and did not finish in the session.
set drc_report $reports/droute_drc.rpt
if {![file exists $drc_report]} {
  error "eco: no detailed route report at $drc_report"
}
set reach 0
set windows {}
set violation_nets [dict create]
set report [open $drc_report]
while {[gets $report line] >= 0} {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set violation_nets $name 1
    }
  }
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line match x0 y0 x1 y1]} {
    lappend windows [list [expr {round($x0 * $dbu) - $reach}] [expr {round($y0 * $dbu) - $reach}] \
      [expr {round($x1 * $dbu) + $reach}] [expr {round($y1 * $dbu) + $reach}]]
  }
}
close $report
set violating [dict size $violation_nets]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set hit 0
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        set hit 1
        break
      }
    }
    if {$hit} {
      dict set violation_nets [$net getName] 1
      break
    }
  }
}
foreach inst [$block getInsts] {
  set outline [$inst getBBox]
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    if {[$outline xMax] < $x0 || [$outline xMin] > $x1 || [$outline yMax] < $y0 || [$outline yMin] > $y1} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [$iterm getBBox]
      if {[$pin xMax] < $x0 || [$pin xMin] > $x1 || [$pin yMax] < $y0 || [$pin yMin] > $y1} {
        continue
      }
      dict set violation_nets [$net getName] 1
    }
  }
}
puts "eco: [llength $windows] route violations on $violating nets, [dict size $violation_nets] nets around them"

# Remove the wires of every net whose pins changed or moved, and of those nets
set changed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $long_nets $name] && ![dict exists $violation_nets $name] && [dict exists $nets $name] \
      && [dict get $nets $name] eq [net_key $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "eco: $changed nets to route again"

# Route the changed nets globally
file delete $reports/eco_congestion.rpt
global_route -end_incremental -resistance_aware -critical_nets_percentage 10 -allow_congestion \
  -congestion_iterations $::env(ROUTE_ITERATIONS) -congestion_report_file $reports/eco_congestion.rpt
unblock_pin_edges $edge_obstructions
set overflow [congestion_overflow $reports/eco_congestion.rpt]
puts "eco: $overflow overflow in the congestion report, limit $::env(ROUTE_OVERFLOW_LIMIT)"
if {$overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
  write_db $results/eco_congested.odb
  error "eco: global routing leaves $overflow overflow in $reports/eco_congestion.rpt"
}

# Route them in detail
# On a routed database the router can stop with DRT-1231 (a pin without an access point) on a net that the
# ECO did not touch. The wires of every net on that pin's cell are then removed and the route runs again.
# It stops after 40 iterations, as the detailed route stage does.
set route_iterations [expr {min($::env(ROUTE_END_ITERATION), 40)}]
set route_command [list detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations \
  -verbose 1]
set route_attempts 3
for {set attempt 1} {[catch {tee -variable route_log $route_command} message]} {incr attempt} {
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {$message ne "DRT-1231" || $attempt == $route_attempts || [llength $pins] == 0} {
    error "eco: detailed route stopped on $message"
  }
  foreach {match pin} $pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no cell for the pin $pin of DRT-1231"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "eco: DRT-1231 at $pin, wire of [$net getName] removed"
      }
    }
  }
}
unset route_log

# Repair antennas and route again where diodes went in
check_antennas -report_file $reports/eco_antennas.rpt
if {[ant::antenna_violation_count] > 0} {
  repair_antennas -iterations 3
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
  check_antennas -report_file $reports/eco_antennas.rpt
}

# Stop on an unrouted net or on more violations than the detailed route stage lets through
set violations [drt::detailed_route_num_drvs]
set violation_limit 10
puts "eco: $violations violations left, limit $violation_limit"
if {![design_is_routed]} {
  write_db $results/eco_open.odb
  error "eco: some nets are not routed"
}
if {$violations > $violation_limit} {
  write_db $results/eco_violations.odb
  error "eco: $violations routing violations, see $reports/eco_drc.rpt"
}

# Time the new wires
write_db $results/eco_routed.odb
read_extracted $results/eco_routed.odb $results/eco_routed.spef
report_figures "eco: after route"

# Repair setup on the routed wires by Vt swaps alone
# In run P2 the nets routed afresh read setup 25 ps worse than the repair's estimate for them. repair_timing on
# the routed database took the wires off every net of each cell that it resized, Vt swaps included: in run U its
# 26 changed cells left 117 nets without wires, which the final stage extracted as bare pins and LVS read as
# opens. The swaps here go through dbInst swapMaster, which keeps the wires, since the twins share one layout
# and one set of pins. On each failing path the cell with the largest delay that has a faster twin (RVT to LVT,
# LVT to SLVT while the share stays under the specification's 25%) changes, cells on clock nets aside. A swap
# drops the routed parasitics at the cell's pins, so they are read again after every round.
proc faster_twin {master} {
  set name [$master getName]
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      return [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
    }
  }
  return NULL
}
proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set slow [sta::find_scene slow]
set slvt_limit 25.0
set swap_rounds 10
set swap_paths 1000
set swapped_up 0
for {set round 1} {$round <= $swap_rounds && [sta::worst_slack_scene $slow max] < 0} {incr round} {
  lassign [vt_counts] slvt total
  set picked [dict create]
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count $swap_paths \
      -endpoint_path_count 1 -slack_max 0] {
    set best ""
    set best_delay -1
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output"} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set twin [faster_twin [$inst getMaster]]
        set delay [expr {$arrival - $previous}]
        if {$twin ne "NULL" && ![dict exists $picked [$inst getName]] && ![on_clock_net $inst] \
            && $delay > $best_delay} {
          set best [list $inst $twin]
          set best_delay $delay
        }
      }
      set previous $arrival
    }
    if {$best eq ""} {
      continue
    }
    lassign $best inst twin
    if {[string match *_SL [$twin getName]]} {
      if {100.0 * ($slvt + 1) / $total >= $slvt_limit} {
        continue
      }
      incr slvt
    }
    dict set picked [$inst getName] $twin
  }
  if {[dict size $picked] == 0} {
    puts "eco: Vt swap round $round finds no cell to swap"
    break
  }
  dict for {name twin} $picked {
    [$block findInst $name] swapMaster $twin
  }
  incr swapped_up [dict size $picked]
  read_spef -corner slow $results/eco_routed.spef
  read_spef -corner fast $results/eco_routed.spef
  report_figures "eco: Vt swap round $round, [dict size $picked] cells"
}
report_figures "eco: after $swapped_up Vt swaps on the routed wires"

# Swap SLVT cells back to LVT where the setup slack through them is largest
# The twins share one layout apart from the implant, so the swap needs no routing. The share goes one point
# under the specification's limit to leave room for later repairs. Cells on clock nets keep their Vt, since a
# swap there moves the tree's arrivals, and so do cells with no timed path, whose cost the flow cannot see.
proc output_slack {cell} {
  set slack inf
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  return $slack
}
set slvt_target 24.0
set slack_floor 50.0
set slow [sta::find_scene slow]
set setup_before [sta::worst_slack_scene $slow max]
set failing_before [sta::endpoint_violation_count max]
set slew_before [sta::max_slew_violation_count]
lassign [vt_counts] slvt total
set excess [expr {$slvt - int(floor($slvt_target * $total / 100.0))}]
set candidates {}
foreach cell [get_cells * -filter "ref_name =~ *_ASAP7_75t_SL"] {
  set inst [sta::sta_to_db_inst $cell]
  set twin [[ord::get_db] findMaster [regsub {_SL$} [[$inst getMaster] getName] _L]]
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  set slack [output_slack $cell]
  if {$twin ne "NULL" && !$clock && $slack > $slack_floor && $slack < 1e6} {
    lappend candidates [list $slack $cell $inst $twin]
  }
}
set swapped {}
foreach candidate [lrange [lsort -real -decreasing -index 0 $candidates] 0 [expr {$excess - 1}]] {
  lassign $candidate slack cell inst twin
  lappend swapped [list $cell $inst [$inst getMaster]]
  $inst swapMaster $twin
}
puts "eco: $excess SLVT cells over the target, [llength $candidates] candidates, [llength $swapped] swapped"
report_figures "eco: after the swaps"

# Read the parasitics again on the swapped cells and swap back those left under the floor
read_spef -corner slow $results/eco_routed.spef
read_spef -corner fast $results/eco_routed.spef
report_figures "eco: after the swaps, parasitics read again"
set restored 0
foreach entry $swapped {
  lassign $entry cell inst master
  if {[output_slack $cell] < $slack_floor} {
    $inst swapMaster $master
    incr restored
  }
}
puts "eco: $restored swapped back"

# Undo the recovery if it cost setup or slew anywhere
# A swap also changes the load that the cell puts on its driver, so the worst slack may move by a fraction of
# a picosecond on paths that do not pass through swapped cells.
if {[sta::worst_slack_scene $slow max] < min($setup_before, 0) - 0.5e-12 \
  || [sta::endpoint_violation_count max] > $failing_before || [sta::max_slew_violation_count] > $slew_before} {
  foreach entry $swapped {
    lassign $entry cell inst master
    $inst swapMaster $master
  }
  puts "eco: the swaps cost setup or slew and are undone"
}
report_figures "eco: after Vt recovery"

# Swap the drivers of the nets still over the slew limit to their faster twins
# Run W's ECO route left one input 0.23 ps over the 320 ps limit (_16218_/B), which repair_design, working
# before the route on estimates, could not see. A faster twin drives harder with the same layout and pins, so
# the swap keeps the wires, as the setup swaps above do.
for {set round 1} {$round <= 3 && [sta::max_slew_violation_count] > 0} {incr round} {
  report_check_types -max_slew -violators > $reports/eco_slew_routed.rpt
  lassign [vt_counts] slvt total
  set drivers [dict create]
  set file [open $reports/eco_slew_routed.rpt]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      set twin [faster_twin [$inst getMaster]]
      if {$twin eq "NULL" || [on_clock_net $inst] || [dict exists $drivers [$inst getName]]} {
        puts "eco: $pin_name over the slew limit, its driver [$inst getName] has no faster twin to take"
        continue
      }
      if {[string match *_SL [$twin getName]]} {
        if {100.0 * ($slvt + 1) / $total >= $slvt_limit} {
          puts "eco: $pin_name over the slew limit, its driver [$inst getName] would pass the SLVT limit"
          continue
        }
        incr slvt
      }
      dict set drivers [$inst getName] $twin
      puts "eco: $pin_name over the slew limit, its driver [$inst getName] becomes [$twin getName]"
    }
  }
  close $file
  if {[dict size $drivers] == 0} {
    break
  }
  dict for {name twin} $drivers {
    [$block findInst $name] swapMaster $twin
  }
  read_spef -corner slow $results/eco_routed.spef
  read_spef -corner fast $results/eco_routed.spef
  report_figures "eco: slew swap round $round, [dict size $drivers] drivers"
}
lassign [vt_counts] slvt cells_after
puts "eco: [expr {$cells_after - $cells_before}] cells added"

# Stop on a net left without wires
# Every signal net with two or more pins has wires here; run U's eco.odb lost them on 117 nets.
set unwired {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend unwired [$net getName]
  }
}
if {[llength $unwired] > 0} {
  write_db $results/eco_unwired.odb
  error "eco: [llength $unwired] nets without wires, the first [lrange $unwired 0 9]"
}
puts "eco: every signal net with two or more pins has wires"

# Report timing and write the database
report_stage_timing eco
close_stage eco.odb
