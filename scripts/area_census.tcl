# Standard-cell area of a database by kind of cell, for the run records.
# Macros and fill are left out, as in the utilization figure.
#
#   ODB=build/sce/4_cts.odb openroad -no_splash -exit scripts/area_census.tcl
#
# Kinds are told by instance name first (what the flow inserted) and by
# master otherwise (what synthesis mapped).

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  error "area_census: set ODB to an existing database"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set kinds {
  clock_buffers   {name {^(clkbuf|delaybuf)}}
  dummy_loads     {name {^clkload}}
  hold_buffers    {name {^hold}}
  port_buffers    {name {^(input|output)[0-9]}}
  taps            {master {^TAPCELL}}
  registers_gates {master {^(DFF|SDF|DHL|DLL|ICG)}}
  buffers_inverters {master {^(BUF|HB|INV|CKINV)}}
  logic           {master {.}}
}
set count {}
set area {}
foreach {kind rule} $kinds {
  dict set count $kind 0
  dict set area $kind 0.0
}
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set found ""
  foreach {kind rule} $kinds {
    lassign $rule by pattern
    set subject [expr {$by eq "name" ? [$inst getName] : [$master getName]}]
    if {[regexp $pattern $subject]} {
      set found $kind
      break
    }
  }
  dict incr count $found
  dict set area $found [expr {[dict get $area $found] + $cell_area}]
  set total [expr {$total + $cell_area}]
}
puts [format "%-18s %7s %9s" kind cells um2]
foreach {kind rule} $kinds {
  puts [format "%-18s %7d %9.1f" $kind [dict get $count $kind] [dict get $area $kind]]
}
puts [format "%-18s %7s %9.1f" total "" $total]
