# Floorplan and scan faults for the check

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Turn the westmost ring SRAM so that its pins face the core edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $ring_master && [[$inst getBBox] xMin] == [[$block getCoreArea] xMin]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# Move ing_tvalid to the east edge
set bterm [$block findBTerm ing_tvalid]
set layer [$tech findLayer M4]
foreach pin [$bterm getBPins] {
  odb::dbBPin_destroy $pin
}
set die [$block getDieArea]
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer [expr {[$die xMax] - 100}] 50000 [$die xMax] 50024
$pin setPlacementStatus FIRM

# Cut a chain at the hundredth scan flop that is not a spare
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match ${spare_prefix}_* [$inst getName]]} {
    lappend scan_flops $inst
  }
}
[[lindex $scan_flops 99] findITerm SI] disconnect

# Use a spare flop without stitching it
set spare_flop [$block findInst ${spare_prefix}_0_scan_flop]
[$spare_flop findITerm QN] connect [odb::dbNet_create $block spare_fault_q]

# Route signals on M8 and start from a fuller core
set signal_layers M2-M8
$block setMaxRoutingLayer [[$tech findLayer M8] getRoutingLevel]
set start_utilization 0.60
