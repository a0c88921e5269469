# l1d_bank global placement and scan chains

source $::env(FLOW_SCRIPTS)/common/open.tcl
source $::env(FLOW_SCRIPTS)/common/scan.tcl
open_stage pdn.odb
set block [ord::get_db_block]

# Routing layers and cell choice
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_dont_use $::env(DONT_USE_CELLS)

# Buffer the ports
# Synthesis buffers are taken out first, so that timing-driven placement sizes the nets itself.
remove_buffers
buffer_ports -inputs -outputs

# Place globally, driven by timing and by the congestion estimate
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

# Place the credit registers beside their pins
# The entry and record credits reach the top within 150 ps of the mean register clock, so each one's register,
# the inverter on its QN and its port buffer move to the pin before the chains are stitched. Legalization
# then puts them on the nearest free sites.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach port_name {ack_entry_credit ack_record_credit} {
  set term [$block findBTerm $port_name]
  set y [expr {([[$term getBBox] yMin] + [[$term getBBox] yMax]) / 2}]
  set x [$core xMax]
  set net [$term getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "global: no register drives $port_name"
    }
    set x [expr {$x - [[$driver getMaster] getWidth]}]
    $driver setLocation $x $y
    puts "global: [$driver getName] moved beside $port_name"
    if {[[$driver getMaster] isSequential]} {
      break
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# Stitch the scan chains by location
set lengths [stitch_chains scan_in scan_out $::env(SCAN_CHAINS) $::env(SCAN_COLUMN_WIDTH) $::env(SCAN_NO_END)]
puts "global: scan chain lengths $lengths"

# Buffer the scan outputs
# The chains reach their ports after buffer_ports has run, so each chain's last flop would drive its port.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set term [$block findBTerm "scan_out\[$chain\]"]
  set chain_net [$term getNet]
  set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$chain]
  set pin [$term getBBox]
  set x [expr {min([$pin xMin], [[$block getCoreArea] xMax] - 2 * $dbu)}]
  $buffer setLocation $x [$pin yMin]
  $buffer setPlacementStatus PLACED
  set port_net [odb::dbNet_create $block scan_out_port_$chain]
  $term disconnect
  $term connect $port_net
  [$buffer findITerm A] connect $chain_net
  [$buffer findITerm Y] connect $port_net
}

close_stage global.odb
