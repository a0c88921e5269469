# Scan insertion on ASAP7

# Replace each DFFHQN flop by the SDFH of the same drive and Vt
# OpenROAD's scan_replace fails on ASAP7, so each flop is rebuilt by odb with its nets, place and name.
# SI stays open until the chains are stitched after global placement.
proc swap_to_scan {enable_port keep_out} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $enable_port]
    [$block findBTerm $enable_port] connect $enable_net
  }
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
      continue
    }
    set name [$inst getName]
    if {[string match $keep_out $name]} {
      incr kept
      continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    if {$scan_master eq "NULL"} {
      error "swap_to_scan: no scan twin for $master_name"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    if {$status ne "NONE"} {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }
  puts "swap_to_scan: $swapped flops swapped to SDFH, $kept kept out of scan"
  return $swapped
}

# Order the scan flops by location and connect them into chains
# Each chain takes an equal share of the flops by height. It runs from the east edge west along the upper half
# of its band and back east along the lower half, so both of its ends lie near the pin edge.
proc stitch_chains {in_prefix out_prefix chains column_width no_end} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set count [llength $flops]
  if {$count == 0} {
    error "stitch_chains: no scan flops"
  }
  set column [expr {round($column_width * [$block getDbUnitsPerMicron])}]
  set by_height [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
  set lengths {}

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set band [lrange $by_height $first $last]
    set middle [expr {[llength $band] / 2}]

    # Sort each half of the band into columns, serpentine within a column
    set order {}
    foreach half [list [lrange $band $middle end] [lrange $band 0 [expr {$middle - 1}]]] direction {west east} {
      set keyed {}
      foreach flop $half {
        lassign $flop inst x y
        set index [expr {$x / $column}]
        if {$direction eq "west"} {
          set index [expr {-$index}]
        }
        set rank [expr {($index % 2) ? -$y : $y}]
        lappend keyed [list $index $rank $inst]
      }
      foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $entry 2]
      }
    }

    # Keep a synchronizer's first stage off the chain's end
    set end_inst [lindex $order end]
    if {$no_end ne "" && [string match $no_end [$end_inst getName]]} {
      set order [linsert [lrange $order 0 end-1] end-1 $end_inst]
    }

    # Connect scan_in, each QN to the next SI, and the last QN to scan_out
    set in_term [$block findBTerm "$in_prefix\[$chain\]"]
    set out_term [$block findBTerm "$out_prefix\[$chain\]"]
    set previous [$in_term getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${in_prefix}_$chain"]
      $in_term connect $previous
    }
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $qn connect $previous
      }
    }
    release_port $out_term
    $out_term connect $previous
    lappend lengths [llength $order]
    puts "stitch_chains: chain $chain, [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
  }
  return $lengths
}

# Detach an output port from its placeholder driver, and remove a driver that then drives nothing
proc release_port {term} {
  set net [$term getNet]
  if {$net eq "NULL"} {
    return
  }
  $term disconnect

  # Rename a placeholder net that keeps other loads, since a netlist would write it under the port's name
  if {[$net getName] eq [$term getName]} {
    $net rename "[regsub -all {[][]} [$term getName] _]released"
  }

  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
