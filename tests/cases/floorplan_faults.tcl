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

# Cut a chain at the hundredth scan flop
set scan_flops [lsearch -all -inline -glob [lmap inst [$block getInsts] {string cat [[$inst getMaster] getName] " " [$inst getName]}] SDFH*]
[[$block findInst [lindex [lindex $scan_flops 99] 1]] findITerm SI] disconnect

# Route signals on M8 and start from a fuller core
set signal_layers M2-M8
$block setMaxRoutingLayer [[$tech findLayer M8] getRoutingLevel]
set start_utilization 0.60
