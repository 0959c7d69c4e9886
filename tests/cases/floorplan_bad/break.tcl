read_db $::env(BUILD)/3_place.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE AND UTILIZATION
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] - 10 * $dbu}]]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - 40 * $dbu}]]

# MACRO TURNED AWAY FROM THE ARRAY
foreach inst [$block getInsts] {
  if {[string match u_feature0* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus FIRM
    set feature0 $inst
  }
}

# CELL IN A KEEP-OUT
set macro_box [$feature0 getBBox]
foreach inst [$block getInsts] {
  if {[string match BUFx* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$macro_box xMax] + 100}] [expr {[$macro_box yMin] + 27 * 20}]
    break
  }
}

# TAPS REMOVED FROM THE SOUTH-WEST CORNER
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[string match TAPCELL* [[$inst getMaster] getName]] && [$box xMin] < 60 * $dbu && [$box yMin] < 40 * $dbu} {
    odb::dbInst_destroy $inst
  }
}

# SUPPLY PIN OFF ITS NET
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

# PINS OFF THEIR SIDES AND PAIRS
set pin [lindex [[$block findBTerm {halo_e_rx_data[5]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set rect [list [$box xMin] [expr {[$box yMin] + 96}] [$box xMax] [expr {[$box yMax] + 96}]]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm {halo_e_rx_data[5]}]]
odb::dbBox_create $pin $layer {*}$rect
$pin setPlacementStatus PLACED

set pin [lindex [[$block findBTerm out_valid] getBPins] 0]
set layer [[lindex [$pin getBoxes] 0] getTechLayer]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm out_valid]]
odb::dbBox_create $pin $layer 20000 0 20024 240
$pin setPlacementStatus PLACED

# EAST FEEDER BAND RELEASED AND A STRAP ON M8
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] xMax] == [$die xMax]} {
    odb::dbObstruction_destroy $obstruction
  }
}
set vdd [$block findNet VDD]
set strap [odb::dbSWire_create $vdd ROUTED]
odb::dbSBox_create $strap [$tech findLayer M8] 0 [expr {100 * $dbu}] [$die xMax] [expr {101 * $dbu}] STRIPE

# SCAN CHAIN CUT
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    [$inst findITerm SI] disconnect
    break
  }
}

write_db $::env(BUILD)/floorplan_bad.odb
