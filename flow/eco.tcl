source flow/platform.tcl
source flow/corners.tcl
source flow/figures.tcl

read_db $::env(BUILD)/6_final.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports

# PARASITICS OF THE ROUTED WIRES
foreach scene [get_scenes *] {
  read_spef -corner $scene $::env(BUILD)/6_final.spef
}
set figures [slack_figures eco_start]

# HOLD REPAIR
# The last hold misses are fixed on the routed database. Every cell that is
# already placed is locked, so that only the new buffers move, and the nets
# that gain a buffer are routed again. Nothing else is rerouted.
remove_fillers
set placed {}
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend placed $inst
    $inst setPlacementStatus LOCKED
  }
}
set before [llength [$block getInsts]]

# A new buffer that abuts a register can take the last access point of the
# register's pins, and the router then stops (DRT-1231). New cells keep one
# site free on each side.
global_route -start_incremental
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 4 -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $placed {
  $inst setPlacementStatus PLACED
}

set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# Pins that the router found without an access point in an earlier try of
# this stage (DRT-1231) are listed in ECO_PINS, one a line. Their nets lose
# their wires too and are routed again with the new buffers' nets.
if {[info exists ::env(ECO_PINS)] && [file exists $::env(ECO_PINS)]} {
  set file [open $::env(ECO_PINS)]
  foreach pin [split [read $file] "\n"] {
    set pin [string map {"\\" ""} [string trim $pin]]
    if {$pin eq ""} {
      continue
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: pin $pin from $::env(ECO_PINS) is not in the design"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
      puts "eco: net [$net getName] of $pin is routed again"
    }
  }
  close $file
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [expr {[llength [$block getInsts]] - $before}] cells added, [dict size $touched] nets routed again"
global_route -end_incremental
check_placement -verbose
global_connect

# DETAILED ROUTE
# With nothing to repair the routed database passes through unchanged.
if {[dict size $touched]} {
  detailed_route \
    -output_drc $reports/6_1_eco_drc.rpt \
    -droute_end_iter 10 \
    -verbose 1
  set drc_count [count_route_markers $reports/6_1_eco_drc.rpt]
} else {
  set drc_count 0
}
lappend figures eco_drc_count $drc_count
puts "eco: $drc_count violations after detailed route"

write_figures $reports/6_1_eco_figures.txt $figures
write_db $::env(BUILD)/6_1_eco.odb
