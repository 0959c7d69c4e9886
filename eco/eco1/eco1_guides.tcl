source flow/platform.tcl
source flow/figures.tcl

# GUIDES
# The detailed router needs a guide for every net that it may touch, and
# the start database was read back from DEF, which drops them. Nets that
# keep their wires take the guides of the database that their wires were
# routed in (ECO_GUIDES: the frozen flow's 6_1_eco for the first route, the
# first route's database for the second). The nets to route take theirs from a global route of the whole
# design on a copy whose signal wires are all taken off, since a global
# route of those nets alone sees none of the others.
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set stage_in $::env(ECO_STAGE_IN)
set stage_out $::env(ECO_STAGE_OUT)

proc read_lines {path} {
  set stream [open $path]
  set lines [lsearch -all -inline -not -exact [split [read $stream] "\n"] ""]
  close $stream
  return $lines
}

read_db $build/$stage_in.odb
set block [ord::get_db_block]

# The database that goes on to the detailed router, with its wires.
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $build/$stage_in.odb
set routed_block [[$routed_db getChip] getBlock]

set to_route [read_lines $build/${stage_in}_nets.txt]
foreach name $to_route {
  set net [$routed_block findNet $name]
  if {$net eq "NULL"} {
    error "eco guides: net $name to route is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    error "eco guides: net $name to route still has wires"
  }
}

# Pins that the router found without an access point in an earlier try of
# the route after this stage (DRT-1231) are listed in ECO_PINS, one a line.
# Their nets lose their wires and are routed with the others.
if {[info exists ::env(ECO_PINS)] && [file exists $::env(ECO_PINS)]} {
  foreach pin [read_lines $::env(ECO_PINS)] {
    set iterm [$routed_block findITerm $pin]
    if {$iterm eq "NULL"} {
      set plain [string map {"\\" ""} $pin]
      set iterm [$routed_block findITerm [string map {[ \\[ ] \\]} $plain]]
    }
    if {$iterm eq "NULL"} {
      error "eco guides: pin $pin from $::env(ECO_PINS) is not in the design"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      error "eco guides: pin $pin from $::env(ECO_PINS) has no signal net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[lsearch -exact $to_route [$net getName]] < 0} {
      lappend to_route [$net getName]
    }
    puts "eco guides: net [$net getName] of pin $pin is routed again"
  }
}

set stripped 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
puts "eco guides: $stripped nets lost their wires in the copy for the global route"

set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20
global_route -congestion_report_file $reports/${stage_out}_congestion.rpt -verbose

set tech_layers {}
foreach layer [[$routed_db getTech] getLayers] {
  dict set tech_layers [$layer getName] $layer
}
set copied 0
set unguided {}
foreach name $to_route {
  set net [$routed_block findNet $name]
  set guides [[$block findNet $name] getGuides]
  if {![llength $guides]} {
    # A net with fewer than two pins needs none.
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unguided $name
    }
    continue
  }
  foreach guide $guides {
    set via_layer [$guide getViaLayer]
    if {$via_layer ne "NULL"} {
      set via_layer [dict get $tech_layers [$via_layer getName]]
    }
    odb::dbGuide_create $net [dict get $tech_layers [[$guide getLayer] getName]] $via_layer [$guide getBox] [$guide isCongested]
    incr copied
  }
}
puts "eco guides: $copied guides for [expr {[llength $to_route] - [llength $unguided]}] of [llength $to_route] nets to route"
if {[llength $unguided]} {
  error "eco guides: [llength $unguided] nets to route have no guide: [lrange $unguided 0 9]"
}

# GUIDES OF THE OTHER NETS
set guide_db [odb::dbDatabase_create]
odb::read_db $guide_db $::env(ECO_GUIDES)
set guide_block [[$guide_db getChip] getBlock]
set kept 0
set kept_guides 0
foreach net [$routed_block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [llength [$net getGuides]]} {
    continue
  }
  set guide_net [$guide_block findNet [$net getName]]
  if {$guide_net eq "NULL"} {
    continue
  }
  foreach guide [$guide_net getGuides] {
    set via_layer [$guide getViaLayer]
    if {$via_layer ne "NULL"} {
      set via_layer [dict get $tech_layers [$via_layer getName]]
    }
    odb::dbGuide_create $net [dict get $tech_layers [[$guide getLayer] getName]] $via_layer [$guide getBox] [$guide isCongested]
    incr kept_guides
  }
  incr kept
}
odb::dbDatabase_destroy $guide_db
puts "eco guides: $kept_guides guides for $kept nets that keep their wires"

set bare {}
foreach net [$routed_block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && ![llength [$net getGuides]]} {
    lappend bare [$net getName]
  }
}
if {[llength $bare]} {
  error "eco guides: [llength $bare] nets with wires have no guide: [lrange $bare 0 9]"
}

write_figures $reports/${stage_out}_figures.txt [list nets_guided [llength $to_route] guides $copied nets_kept $kept guides_kept $kept_guides]
odb::write_db $routed_db $build/$stage_out.odb
odb::dbDatabase_destroy $routed_db
