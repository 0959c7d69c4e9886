source flow/platform.tcl
source flow/corners.tcl
source flow/figures.tcl

read_db $::env(BUILD)/6_final.odb

# PARASITICS OF THE ROUTED WIRES
# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read. With the SDC read first, run 7's ECO
# picked it on estimated wires, 14 ps before the extracted mean that
# sign-off picks, and read its stream inputs that much too optimistic.
foreach scene [get_scenes *] {
  read_spef -corner $scene $::env(BUILD)/6_final.spef
}
set ::clock_tree_built 1
source flow/timing.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports
set figures [slack_figures eco_start]

# LOCKED PLACEMENT
# The last misses are fixed on the routed database. Every cell that is
# already placed is locked, so that only new buffers move, and only the nets
# that change are routed again.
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
global_route -start_incremental

# SETUP RECOVERY
# Hold buffers placed against the skew seen before routing can outlast it.
# In run 7 in_data[66] missed setup at SS by 10.5 ps through three delay
# cells while it kept 75 ps of hold slack at FF. On each path with less than
# 10 ps of setup slack at SS, one hold buffer whose delay both corners can
# spare, with 10 ps of hold left, is taken out. Paths are copied out of the timer before the hold
# queries, which reuse its path storage.
set recovery_margin 10.0
set recovered_nets {}
set misses {}
foreach path [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1000 -endpoint_path_count 1 -slack_max $recovery_margin] {
  set pins {}
  foreach point [get_property $path points] {
    lappend pins [get_full_name [get_property $point pin]]
  }
  lappend misses [get_full_name [get_property $path endpoint]] $pins
}

proc hold_spare {pin_name} {
  set spare 1e9
  foreach scene {slow fast} {
    set hold [lindex [find_timing_paths -path_delay min -through [get_pins $pin_name] -scenes $scene] 0]
    set slack [get_property $hold slack]
    set arrivals {}
    foreach point [get_property $hold points] {
      lappend arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
    }
    set delay ""
    foreach {name arrival} $arrivals {
      if {$name eq $pin_name && [info exists previous]} {
        set delay [expr {$arrival - $previous}]
      }
      set previous $arrival
    }
    if {$delay eq ""} {
      return -1
    }
    set spare [expr {min($spare, $slack - $delay)}]
  }
  return $spare
}

set removed {}
foreach {endpoint pins} $misses {
  foreach name $pins {
    if {![regexp {^(hold[0-9]+)/Y$} $name -> buffer] || $buffer in $removed} {
      continue
    }

    # remove_buffers keeps a buffer that touches a port net.
    set on_port 0
    foreach iterm [[$block findInst $buffer] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [llength [$net getBTerms]]} {
        set on_port 1
      }
    }
    if {$on_port} {
      continue
    }
    set spare [hold_spare $name]
    if {$spare >= $recovery_margin} {
      puts "eco: $buffer leaves the path to $endpoint, [format %.1f $spare] ps of hold left"
      lappend removed $buffer
      break
    }
  }
}
# remove_buffers leaves these delay cells in place, so each one is taken out
# in the database: its loads move to its input net, whose wires are routed
# again.
foreach buffer $removed {
  set inst [$block findInst $buffer]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  lappend recovered_nets [$input_net getName]
}
puts "eco: [llength $removed] hold buffers removed for setup"

# THRESHOLD SWAPS
# Setup misses that no hold buffer causes are repaired by threshold swaps
# alone. The flavours share their footprints and pins, so the swapped cells
# keep their places and wires.
repair_timing -setup -sequence vt_swap -setup_margin 10 -verbose

# HOLD REPAIR
# A new buffer that abuts a register can take the last access point of the
# register's pins, and the router then stops (DRT-1231). New cells keep one
# site free on each side.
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
foreach name $recovered_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}

# Pins that the router found without an access point in an earlier try of
# this stage (DRT-1231) are listed in ECO_PINS, one a line. Their nets lose
# their wires too and are routed again with the new buffers' nets.
if {[info exists ::env(ECO_PINS)] && [file exists $::env(ECO_PINS)]} {
  set file [open $::env(ECO_PINS)]
  foreach pin [split [read $file] "\n"] {
    # The router names pins as the database keeps them, with bus indices
    # escaped; a name without the escapes is looked up escaped too.
    set pin [string trim $pin]
    if {$pin eq ""} {
      continue
    }
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {[ \\[ ] \\]} [string map {"\\" ""} $pin]]]
    }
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
