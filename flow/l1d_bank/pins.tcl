# l1d_bank pins

source $::env(FLOW_SCRIPTS)/common/open.tcl
open_stage floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# List port bits whose base name matches, each bus from its high bit down, within an index range
proc port_bits {pattern {high 100000} {low 0}} {
  set found {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {![regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index]} {
      continue
    }
    if {![string match $pattern $base]} {
      continue
    }
    if {$index eq ""} {
      set index 0
    }
    if {$index >= $low && $index <= $high} {
      lappend found [list $base $index $name]
    }
  }
  return [lmap entry [lsort -index 0 [lsort -integer -decreasing -index 1 $found]] {lindex $entry 2}]
}

# List the result bits of each lane with those of the lane eight above it, bit by bit
# A bank extracts LANES = 8 words a beat and the lane group steers each word to lane j or lane j + 8, so both
# registers of a word stand beside one pin pair rather than at opposite ends of the edge.
proc lane_pair_bits {lanes} {
  set found {}
  foreach lane $lanes {
    lappend found "rsp_mask\[[expr {$lane + 8}]\]" "rsp_mask\[$lane\]"
    for {set bit 31} {$bit >= 0} {incr bit -1} {
      lappend found "rsp_data\[[expr {($lane + 8) * 32 + $bit}]\]" "rsp_data\[[expr {$lane * 32 + $bit}]\]"
    }
  }
  return $found
}

# Order the pins from north to south
# Lanes 4 to 7 of the result and their upper partners leave at the north end and lanes 0 to 3 with theirs at
# the south end, each beside a macro row. Store data is split across both halves, and the lookup fields sit at
# the middle beside the tag column.
set north_groups [list \
  [lane_pair_bits {7 6 5 4}] \
  [port_bits req_wdata 255 128] \
  [concat [port_bits rsp_valid] [port_bits rsp_id] [port_bits ack_*]] \
  [concat [port_bits req_valid] [port_bits req_op] [port_bits req_id] [port_bits req_set] [port_bits req_tag] \
    [port_bits req_sectors] [port_bits req_entry] [port_bits req_sector] [port_bits rst_in]]]
set south_groups [list \
  [concat [port_bits test_mode] [port_bits scan_en] [port_bits scan_in] [port_bits scan_out]] \
  [concat [port_bits req_lanes] [port_bits req_words] [port_bits req_wmask]] \
  [port_bits req_wdata 127 0] \
  [lane_pair_bits {3 2 1 0}]]

# Put clk at the middle of the east edge on an M4 track
# A pin's location is its center, so it stands half its length inside the die.
set pin_size {0.216 0.024}
set die [$block getDieArea]
set edge [expr {double([$die xMax]) / $dbu - [lindex $pin_size 0] / 2}]
set track_offset 0.012
set track_pitch 0.048
set pitch $::env(PIN_PITCH)
set gap $::env(PIN_GROUP_GAP)
set middle [expr {$track_offset + $track_pitch * round((double([$die yMax]) / $dbu / 2 - $track_offset) / $track_pitch)}]
place_pin -pin_name clk -layer $::env(PIN_LAYER) -location [list $edge $middle] -pin_size $pin_size \
  -force_to_die_boundary
set placed 1

# Place the north groups upward from clk, the last group nearest
set y $middle
foreach group [lreverse $north_groups] {
  foreach name [lreverse $group] {
    set y [expr {$y + $pitch}]
    place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $edge $y] -pin_size $pin_size \
      -force_to_die_boundary
    incr placed
  }
  set y [expr {$y + $gap}]
}
set north_end $y

# Place the south groups downward from clk, the first group nearest
set y $middle
foreach group $south_groups {
  foreach name $group {
    set y [expr {$y - $pitch}]
    place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list $edge $y] -pin_size $pin_size \
      -force_to_die_boundary
    incr placed
  }
  set y [expr {$y - $gap}]
}
set south_end $y
puts [format "pins: %d pins from y = %.3f to %.3f um on a %.3f um edge" $placed $south_end $north_end \
  [expr {double([$die yMax]) / $dbu}]]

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
if {$missing > 0 || $south_end < 0 || $north_end > double([$die yMax]) / $dbu} {
  error "pins: $missing ports without a place, or the pins overrun the edge"
}

close_stage pins.odb
