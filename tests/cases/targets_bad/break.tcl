source flow/platform.tcl

read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# CORE CUT BY 40 UM
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - 40 * $dbu}]]

# SLOW LEAF ON THE HALO TREE
# The walk goes from the halo tree's root down the first buffer of each net
# to a buffer that drives registers only, passing over any buffer that
# drives nothing. That leaf becomes a delay cell, so its
# registers arrive late.
set leaf [$block findInst clkbuf_halo_root]
if {$leaf eq "NULL"} {
  error "break: the database has no halo tree root"
}
for {set depth 0} {$depth < 16} {incr depth} {
  set next ""
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]
        && [[$inst findITerm Y] getNet] ne "NULL"} {
      set next $inst
      break
    }
  }
  if {$next eq ""} {
    break
  }
  set leaf $next
}
puts "break: halo leaf [$leaf getName] becomes HB4xp67_ASAP7_75t_R"
$leaf swapMaster [$db findMaster HB4xp67_ASAP7_75t_R]

# TWO THIRDS OF THE LOGIC TO SLVT
# Every cell outside the clock tree is swapped to its SLVT twin, in the order
# of the database, until two thirds of the standard cells are SLVT.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
    lappend cells $inst
  }
}
set wanted [expr {2 * [llength $cells] / 3}]
set slvt 0
foreach inst $cells {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
foreach inst $cells {
  if {$slvt >= $wanted} {
    break
  }
  set name [[$inst getMaster] getName]
  if {[string match *_SL $name] || [string match clk* [$inst getName]] || [string match ICG* $name]} {
    continue
  }
  set twin [$db findMaster [regsub {_(R|L)$} $name _SL]]
  if {$twin ne "NULL" && $twin ne [$inst getMaster]} {
    $inst swapMaster $twin
    incr slvt
  }
}
puts "break: $slvt of [llength $cells] cells are SLVT"

# HALO PIN OFF ITS PARTNER AND OUT_VALID ON THE SOUTH EDGE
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

# NET WITHOUT PARASITICS
# A renamed net no longer matches its entry in the SPEF.
set renamed [$block findNet _00000_]
if {$renamed eq "NULL"} {
  error "break: the database has no net _00000_"
}
$renamed rename unextracted_net
puts "break: net _00000_ renamed to unextracted_net"

# M7 METAL IN THE FEEDER BANDS AND ACROSS THE BLOCK
# A 2 um VDD strap runs up the middle of each band, and a signal wire of a
# net of its own beside it, so that both kinds of wire are seen. A wrong-way
# M7 wire of the same net then crosses every track between the bands, which
# leaves fewer than a third of the tracks free.
set m7 [$tech findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set obstruction_box [$obstruction getBBox]
  if {[$obstruction_box getTechLayer] eq $m7 && [$obstruction_box yMin] <= [$die yMin] && [$obstruction_box yMax] >= [$die yMax]} {
    lappend bands [list [$obstruction_box xMin] [$obstruction_box xMax]]
  }
}
if {[llength $bands] != 2} {
  error "break: found [llength $bands] M7 feeder bands, not 2"
}
set bands [lsort -integer -index 0 $bands]

set strap [odb::dbSWire_create [$block findNet VDD] ROUTED]
set intruder [odb::dbNet_create $block feeder_band_intruder]
set wire [odb::dbWire_create $intruder]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
foreach band $bands {
  lassign $band low high
  set middle [expr {($low + $high) / 2}]
  odb::dbSBox_create $strap $m7 [expr {$middle - $dbu}] [$die yMin] [expr {$middle + $dbu}] [$die yMax] STRIPE
  set x [expr {$middle + 2 * $dbu + 16}]
  $encoder newPath $m7 ROUTED
  $encoder addPoint $x [expr {[$die yMin] + $dbu}]
  $encoder addPoint $x [expr {[$die yMax] - $dbu}]
}
set y [expr {([$die yMin] + [$die yMax]) / 2}]
$encoder newPath $m7 ROUTED
$encoder addPoint [lindex $bands 0 1] $y
$encoder addPoint [lindex $bands 1 0] $y
$encoder end

write_db $::env(BAD_ODB)
