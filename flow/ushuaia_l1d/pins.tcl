# ushuaia_l1d pins

source $::env(FLOW_SCRIPTS)/common/open.tcl
open_stage floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# List the bits of a port from the high index down, within an index range
proc port_bits {base {high 100000} {low 0}} {
  set found {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {![regexp {^([^\[]+)(?:\[(\d+)\])?$} [$term getName] -> name index]} {
      continue
    }
    if {$name ne $base} {
      continue
    }
    if {$index eq ""} {
      set index 0
    }
    if {$index >= $low && $index <= $high} {
      lappend found [list $index [$term getName]]
    }
  }
  if {[llength $found] == 0} {
    error "pins: no port bits of $base\[$high:$low\]"
  }
  return [lmap entry [lsort -integer -decreasing -index 0 $found] {lindex $entry 1}]
}

# Give each lane its instruction bits, and each lane its result bits
proc lane_inputs {lane} {
  set low [expr {32 * $lane}]
  set high [expr {$low + 31}]
  return [concat [port_bits in_offset $high $low] [port_bits in_data $high $low] [port_bits in_mask $lane $lane]]
}

proc lane_results {lane} {
  set low [expr {32 * $lane}]
  set high [expr {$low + 31}]
  return [concat [port_bits out_data $high $low] [port_bits out_mask $lane $lane]]
}

# Check the pin layers against the top's routing layers
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach name [concat $::env(WEST_PIN_LAYERS) $::env(EAST_PIN_LAYERS) $::env(NORTH_PIN_LAYERS)] {
  set level [[$tech findLayer $name] getRoutingLevel]
  if {$level < $lowest || $level > $highest} {
    error "pins: $name is outside the top's routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
  }
}

# Spread a list of pins evenly along a span of one edge, alternating between the edge's layers
# Each pin is snapped to a track of its own layer. A pin's location is its center, so it stands half its length
# inside the die. Groups are separated by one empty slot. A span of 0 takes the whole edge.
proc spread_pins {edge groups layers {center 0} {span 0}} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set margin [expr {round($::env(PIN_EDGE_MARGIN) * $dbu)}]
  set count 0
  foreach group $groups {
    incr count [llength $group]
  }
  set slots [expr {$count + [llength $groups] - 1}]
  if {$edge eq "north"} {
    set start [expr {[$die xMin] + $margin}]
    set length [expr {[$die dx] - 2 * $margin}]
  } elseif {$span > 0} {
    set start [expr {min([$die yMax] - $margin, $center + $span / 2)}]
    set length [expr {min($span, $start - [$die yMin] - $margin)}]
  } else {
    set start [expr {[$die yMax] - $margin}]
    set length [expr {[$die dy] - 2 * $margin}]
  }
  set pitch [expr {double($length) / ($slots - 1)}]

  set slot 0
  set last [dict create]
  set placed {}
  foreach group $groups {
    foreach name $group {
      set layer [$tech findLayer [lindex $layers [expr {$slot % [llength $layers]}]]]
      set grid [$block findTrackGrid $layer]
      set width [$layer getWidth]
      set pin_length [expr {9 * $width}]
      if {$edge eq "north"} {
        lassign [$grid getGridPatternX 0] origin lines step
        set along [expr {$start + $slot * $pitch}]
        set along [expr {$origin + $step * round(($along - $origin) / $step)}]
        set location [list [expr {double($along) / $dbu}] [expr {double([$die yMax] - $pin_length / 2) / $dbu}]]
        set size [list [expr {double($width) / $dbu}] [expr {double($pin_length) / $dbu}]]
      } else {
        lassign [$grid getGridPatternY 0] origin lines step
        set along [expr {$start - $slot * $pitch}]
        set along [expr {$origin + $step * round(($along - $origin) / $step)}]
        set across [expr {$edge eq "west" ? [$die xMin] + $pin_length / 2 : [$die xMax] - $pin_length / 2}]
        set location [list [expr {double($across) / $dbu}] [expr {double($along) / $dbu}]]
        set size [list [expr {double($pin_length) / $dbu}] [expr {double($width) / $dbu}]]
      }
      if {[dict exists $last [$layer getName]] && abs($along - [dict get $last [$layer getName]]) < $step} {
        error "pins: $name falls on the track of its neighbor on [$layer getName]"
      }
      dict set last [$layer getName] $along
      place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size -force_to_die_boundary
      lappend placed $along
      incr slot
    }
    incr slot
  }
  puts [format "pins: %d pins on the %s edge, %.3f um apart, from %.3f to %.3f um" $count $edge \
    [expr {$pitch / $dbu}] [expr {double([tcl::mathfunc::min {*}$placed]) / $dbu}] \
    [expr {double([tcl::mathfunc::max {*}$placed]) / $dbu}]]
  return $count
}

# Order the west edge from north to south
# The instruction pins take a span north of the middle of the rows and the result pins a span south of it, so
# that the front stages stand beside their lanes off the midline and the merge and output register stand by
# their pins. Instruction lanes 15 to 0 come in order. The result bits of lanes j + 8 and j alternate, since both
# lanes take their words from word j of the folded beat. clk and rst_n sit between the spans.
set instruction_groups {}
for {set lane 15} {$lane >= 0} {incr lane -1} {
  lappend instruction_groups [lane_inputs $lane]
}
lappend instruction_groups [concat [port_bits in_valid] [port_bits in_store] [port_bits in_id] [port_bits in_base] \
  [port_bits in_ready]]
lappend instruction_groups [concat [port_bits rst_n] [port_bits clk]]
set result_groups [list [concat [port_bits out_valid] [port_bits out_id]]]
for {set word 7} {$word >= 0} {incr word -1} {
  set pair {}
  foreach upper [lane_results [expr {$word + 8}]] lower [lane_results $word] {
    lappend pair $upper $lower
  }
  lappend result_groups $pair
}

# Order the east edge from north to south
# Requests take the north half and fills the south half, with their control bits beside the middle. The pins
# take a span centered on the middle of the rows, beside the link's queues and head register, which must stay
# compact for the head's choice and multiplexer to fit in one cycle.
set east_groups [list \
  [port_bits l2_req_data] \
  [concat [port_bits l2_req_mask] [port_bits l2_req_addr] [port_bits l2_req_source] [port_bits l2_req_write] \
    [port_bits l2_req_valid] [port_bits l2_req_credit]] \
  [concat [port_bits l2_fill_credit] [port_bits l2_fill_valid] [port_bits l2_fill_source] \
    [port_bits l2_fill_sector]] \
  [lreverse [port_bits l2_fill_data]]]

# Order the north edge from west to east
# The ring enters at the west end and leaves at the east end, and the scan ports sit over the spine.
set scan_group [concat [port_bits test_mode] [port_bits scan_en]]
set scan_chains [llength [port_bits scan_in]]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend scan_group "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set north_groups [list \
  [concat [port_bits ring_clk] [port_bits ring_rst_n] [port_bits ring_in_valid] [lreverse [port_bits ring_in_data]]] \
  $scan_group \
  [concat [port_bits ring_out_valid] [lreverse [port_bits ring_out_data]]]]

# Find the middle of the partition rows
set low [$die yMax]
set high [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_MACRO)} {
    set low [expr {min($low, [[$inst getBBox] yMin])}]
    set high [expr {max($high, [[$inst getBBox] yMax])}]
  }
}
set middle [expr {($low + $high) / 2}]

set placed 0
set gap [expr {round($::env(WEST_PIN_GAP) * $dbu)}]
set instruction_span [expr {round($::env(WEST_INSTRUCTION_SPAN) * $dbu)}]
set result_span [expr {round($::env(WEST_RESULT_SPAN) * $dbu)}]
incr placed [spread_pins west $instruction_groups $::env(WEST_PIN_LAYERS) \
  [expr {$middle + $gap / 2 + $instruction_span / 2}] $instruction_span]
incr placed [spread_pins west $result_groups $::env(WEST_PIN_LAYERS) \
  [expr {$middle - $gap / 2 - $result_span / 2}] $result_span]
incr placed [spread_pins east $east_groups $::env(EAST_PIN_LAYERS) $middle [expr {round($::env(EAST_PIN_SPAN) * $dbu)}]]
incr placed [spread_pins north $north_groups $::env(NORTH_PIN_LAYERS)]

# Check that every signal port has a place on the die
set missing 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    puts "pins: [$term getName] has no place"
    incr missing
  }
}
if {$missing > 0} {
  error "pins: $missing ports without a place"
}
puts "pins: $placed pins placed"

close_stage pins.odb
