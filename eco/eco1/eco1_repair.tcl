source flow/platform.tcl
source flow/corners.tcl
source flow/figures.tcl
source flow/eco1_place.tcl

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
read_db $build/8_1_insert.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_INSTANCE)
set start [eco_snapshot]

proc read_lines {path} {
  set stream [open $path]
  set lines [lsearch -all -inline -not -exact [split [read $stream] "\n"] ""]
  close $stream
  return $lines
}
set new_cells [read_lines $build/8_1_insert_cells.txt]
set new_names {}
foreach name $new_cells {
  dict set new_names $name 1
}

# TIMING
set ::clock_tree_built 1
source flow/timing.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# NETS TO ROUTE
# Every net that the insertion made or changed, and the nets of every new
# cell, are routed again at the end of this stage.
set changed {}
foreach name [read_lines $build/8_1_insert_nets.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco repair: changed net $name is not in the database"
  }
  dict set changed $name $net
}
foreach name $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
puts "eco repair: [dict size $changed] nets new or changed at insertion"

# The new nets have no extracted parasitics, so every net is estimated from
# placement here, as at insertion. The final stage extracts the routed
# database.
estimate_parasitics -placement

set new_pins [get_pins -of_objects [get_cells [list $prefix.* u_ahb.cycles_or*]]]
proc new_path_figures {stage new_pins} {
  set figures {}
  foreach {scene side check} {slow max setup fast min hold} {
    set paths [find_timing_paths -through $new_pins -path_delay $side -scenes $scene -sort_by_slack -group_path_count 10 -endpoint_path_count 1]
    foreach path $paths {
      puts "eco $stage: $check $scene [format %.1f [get_property $path slack]] ps from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
    lappend figures new_${check}_wns_${scene}_ps [format %.1f [get_property [lindex $paths 0] slack]]
  }
  return [print_figures $stage $figures]
}
set figures [new_path_figures repair_start $new_pins]

# PLACEMENT OF REPAIR CELLS
# Buffers and delay cells from repair go into fill like the new cells. A
# new cell that repair made wider keeps its place where fill lies beside
# it, and is placed again otherwise. Threshold swaps keep the footprint.
# Every other cell is locked through detailed placement, which must move
# none of them.
set placed_cells {}
foreach name $new_cells {
  dict set placed_cells $name [[[$block findInst $name] getMaster] getWidth]
}
set removed_fill {}
proc place_repair_cells {round} {
  global block start placed_cells removed_fill
  set targets {}
  set wider {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_cells $name]} {
      if {[[$inst getMaster] getWidth] > [dict get $placed_cells $name]} {
        dict set wider $name [dict get $placed_cells $name]
      }
    } elseif {![dict exists $start $name]} {
      dict set targets $name [eco_center $inst]
      $inst setPlacementStatus NONE
    }
  }
  eco_fill_index
  set kept 0
  dict for {name old_width} $wider {
    set inst [$block findInst $name]
    set fill [eco_widen_in_place $inst $old_width]
    if {$fill eq "-1"} {
      dict set targets $name [eco_center $inst]
      $inst setPlacementStatus NONE
    } else {
      incr kept
      foreach name $fill {
        dict set removed_fill $name 1
      }
    }
  }
  if {[dict size $targets]} {
    set removed_fill [dict merge $removed_fill [eco_place_cells $targets]]
  }
  puts "eco repair: round $round, [dict size $wider] cells made wider ($kept kept their place), [dict size $targets] cells placed"

  set locked {}
  dict for {name entry} $start {
    if {![dict exists $targets $name] && ![dict exists $removed_fill $name]} {
      dict set locked $name $entry
    }
  }
  dict for {name width} $placed_cells {
    if {![dict exists $targets $name]} {
      dict set locked $name [list {*}[[$block findInst $name] getLocation] [[$block findInst $name] getOrient] PLACED [[[$block findInst $name] getMaster] getName]]
    }
  }
  eco_lock $locked
  detailed_placement
  check_placement -verbose
  eco_unlock $locked
  global_connect
  lassign [eco_compare_snapshot $locked $removed_fill] moved resized missing
  if {[llength $moved] || [llength $missing]} {
    error "eco repair: placed cells changed: [lrange [concat $moved $missing] 0 9]"
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $targets $name] || [dict exists $placed_cells $name]} {
      dict set placed_cells $name [[$inst getMaster] getWidth]
    }
  }
  return $targets
}

# REPAIR ON THE NEW LOGIC
# Start cells and the start nets that the insertion left alone are
# dont_touch, so that repair works on the new cells and nets only. Design
# and setup repair see only the nets that new cells drive, and a start cell
# on such a net (the next flop of a spliced scan chain) stays free, since
# repair cannot put a buffer ahead of a dont_touch pin. Start nets that
# gained new loads stay dont_touch here, and hold is repaired below ahead
# of the new loads alone.
set new_driven {}
set start_driven {}
set free_cells {}
dict for {name net} $changed {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  set sta_net [get_nets [string map {\\ ""} $name]]
  if {![dict exists $new_names $driver]} {
    if {[$net getSigType] ne "CLOCK"} {
      lappend start_driven $sta_net
    }
    continue
  }
  lappend new_driven $sta_net
  foreach iterm [$net getITerms] {
    set load [[$iterm getInst] getName]
    if {![$iterm isOutputSignal] && ![dict exists $new_names $load]} {
      dict set free_cells $load 1
    }
  }
}
puts "eco repair: [llength $new_driven] nets driven by new cells, [llength $start_driven] start nets with new loads, [dict size $free_cells] start cells free for repair"

# The guard is taken off for placement, which destroys fill on dont_touch
# supply nets.
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
proc guard_start {} {
  global block prefix new_driven free_cells start start_nets
  set_dont_touch [get_cells *]
  unset_dont_touch [get_cells [list $prefix.* u_ahb.cycles_or*]]
  set_dont_touch [get_nets *]
  unset_dont_touch $new_driven
  foreach name [dict keys $free_cells] {
    unset_dont_touch [get_cells [string map {\\ ""} $name]]
  }

  # Cells and nets that repair made in an earlier round
  foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
      unset_dont_touch [get_cells [string map {\\ ""} [$inst getName]]]
    }
  }
  foreach net [$block getNets] {
    if {![dict exists $start_nets [$net getName]]} {
      unset_dont_touch [get_nets [string map {\\ ""} [$net getName]]]
    }
  }
}
proc unguard_start {} {
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
}

guard_start
repair_design -verbose
repair_timing -setup -verbose
unguard_start
place_repair_cells 1

# Legalization moves the repair buffers off their best places, so setup is
# repaired again by threshold swaps and sizes alone.
estimate_parasitics -placement
guard_start
repair_timing -setup -sequence "vt_swap,sizeup,swap" -verbose
unguard_start
place_repair_cells 2
estimate_parasitics -placement

# HOLD REPAIR
# repair_timing -hold picked fixes ahead of dont_touch start pins and
# stopped (RSZ-3009 on the scan enable tree), so each endpoint of a new path
# that misses hold at either corner gets RVT delay cells ahead of its own
# pin, the smallest that covers the miss, and another in the next pass if
# one is not enough. An endpoint without that much setup slack at SS is
# left and reported. The margin covers the step from placement estimates to
# routed wires.
set hold_margin 10.0
set delay_cells {HB1xp67_ASAP7_75t_R 15 HB2xp67_ASAP7_75t_R 22 HB3xp67_ASAP7_75t_R 30 HB4xp67_ASAP7_75t_R 38}
set hold_count 0
set hold_left {}
for {set pass 0} {$pass < 6} {incr pass} {
  set misses {}
  foreach scene {fast slow} {
    foreach path [find_timing_paths -through $new_pins -path_delay min -scenes $scene -sort_by_slack \
                    -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin] {
      set pin [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
        dict set misses $pin $slack
      }
    }
  }
  set fixed 0
  dict for {pin slack} $misses {
    set slash [string last / $pin]
    if {$slash < 0} {
      dict set hold_left $pin $slack
      continue
    }
    set inst [db_instance [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    set driver ""
    foreach member [$net getITerms] {
      if {[$member isOutputSignal]} {
        set driver [[$member getInst] getName]
      }
    }
    if {![dict exists $new_names [$inst getName]] && ![dict exists $new_names $driver] && ![string match eco1_hold* $driver]} {
      dict set hold_left $pin $slack
      continue
    }
    set need [expr {$hold_margin - $slack}]
    set master ""
    foreach {cell delay} $delay_cells {
      set master $cell
      if {$delay >= $need} {
        break
      }
    }
    set setup [get_property [lindex [find_timing_paths -to [get_pins $pin] -path_delay max -scenes slow] 0] slack]
    if {$setup < $delay + 10.0} {
      dict set hold_left $pin $slack
      continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco1_hold$hold_count]
    set output [odb::dbNet_create $block eco1_hold_net$hold_count]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr hold_count
    incr fixed
    dict unset hold_left $pin
  }
  puts "eco repair: hold pass $pass, [dict size $misses] endpoints under the margin, $fixed delay cells added"
  if {!$fixed} {
    break
  }
  estimate_parasitics -placement
}
dict for {pin slack} $hold_left {
  puts "eco repair: hold left at $pin, [format %.1f $slack] ps"
}

# What repair did to start cells
lassign [eco_compare_snapshot $start $removed_fill] moved resized missing
set start_changes {}
foreach name [concat $moved $resized $missing] {
  if {![dict exists $new_names $name]} {
    lappend start_changes $name
  }
}
puts "eco repair: repair changed [llength $start_changes] start cells: [lrange $start_changes 0 19]"

place_repair_cells 3

# Delay cells and their places cost setup, which threshold swaps take back.
estimate_parasitics -placement
guard_start
repair_timing -setup -sequence "vt_swap" -verbose
unguard_start
place_repair_cells 4
set repair_cells {}
foreach name [dict keys $placed_cells] {
  if {![dict exists $new_names $name]} {
    lappend repair_cells $name
  }
}
puts "eco repair: [llength $repair_cells] cells added by repair, [dict size $removed_fill] fill cells taken out for them"

estimate_parasitics -placement
lappend figures {*}[new_path_figures repair_end $new_pins]

# Nets of the repair cells
foreach name $repair_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}

# Pins that the router found without an access point in an earlier try of
# this stage (DRT-1231) are listed in ECO_PINS, one a line. Their nets lose
# their wires too and are routed again. Each is reported with its distance
# to the nearest new cell and the nearest fill that the ECO took out.
set fill_places {}
foreach line [read_lines $build/8_1_insert_fill.txt] {
  lassign $line name x y
  lappend fill_places [list $x $y]
}
proc nearest {x y points} {
  set best 1e18
  foreach point $points {
    lassign $point px py
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  return $best
}
if {[info exists ::env(ECO_PINS)] && [file exists $::env(ECO_PINS)]} {
  set new_places {}
  foreach name [concat $new_cells $repair_cells] {
    lappend new_places [eco_center [$block findInst $name]]
  }
  foreach pin [read_lines $::env(ECO_PINS)] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [eco_escape [string map {"\\" ""} $pin]]]
    }
    if {$iterm eq "NULL"} {
      error "eco repair: pin $pin from $::env(ECO_PINS) is not in the design"
    }
    lassign [eco_center [$iterm getInst]] x y
    puts "eco repair: pin $pin is [format %.1f [expr {[nearest $x $y $new_places] / $dbu}]] um from a new cell and [format %.1f [expr {[nearest $x $y $fill_places] / $dbu}]] um from removed fill"
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}

# WIRE ENDS ON PINS AT GCELL LINES
# The detailed router cuts a wire where a worker's edge crosses it. Where
# the edge crosses a register's M2 pin short of its access points, the cut
# end stays on the pin, and an incremental route stops on it with DRT-1231
# (a pin without access point) once a violation wakes that worker. Such a
# net loses its wires and is routed again with the changed ones.
proc pin_rects {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] origin_x origin_y
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set rects {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      # Pin shapes are kept in the cell's own frame; rows are R0 or MX.
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
      }
      lappend rects [list [[$box getTechLayer] getName] [expr {$origin_x + $x0}] [expr {$origin_y + $y0}] \
        [expr {$origin_x + $x1}] [expr {$origin_y + $y1}]]
    }
  }
  return $rects
}

set gcell_grid [$block getGCellGrid]
set grid_lines {}
foreach x [$gcell_grid getGridX] {
  dict set grid_lines x$x 1
}
foreach y [$gcell_grid getGridY] {
  dict set grid_lines y$y 1
}
set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set cut_nets 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $changed [$net getName]]} {
    continue
  }
  set ends {}
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    set point [odb::dbWirePath_point_get $path]
    set previous [list [$point x] [$point y]]
    while {[$walker getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set point [odb::dbWirePathShape_point_get $path_shape]
      set current [list [$point x] [$point y]]
      if {![$shape isVia]} {
        lassign $previous x0 y0
        lassign $current x1 y1
        # A zero-extension end is one that the shape does not reach past.
        foreach end [list $previous $current] {
          lassign $end x y
          if {$y0 == $y1 && $x0 != $x1 && ($x == [$shape xMin] || $x == [$shape xMax]) && [dict exists $grid_lines x$x]} {
            lappend ends [list [[$shape getTechLayer] getName] $x $y]
          } elseif {$x0 == $x1 && $y0 != $y1 && ($y == [$shape yMin] || $y == [$shape yMax]) && [dict exists $grid_lines y$y]} {
            lappend ends [list [[$shape getTechLayer] getName] $x $y]
          }
        }
      }
      set previous $current
    }
  }
  if {![llength $ends]} {
    continue
  }
  set found 0
  foreach iterm [$net getITerms] {
    foreach rect [pin_rects $iterm] {
      lassign $rect layer x0 y0 x1 y1
      foreach end $ends {
        lassign $end end_layer x y
        if {$layer eq $end_layer && $x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} {
          set found 1
          puts "eco repair: net [$net getName] ends on [[$iterm getInst] getName]/[[$iterm getMTerm] getName] at a gcell line ($x $y) and is routed again"
        }
      }
    }
  }
  if {$found} {
    dict set changed [$net getName] $net
    incr cut_nets
  }
}
puts "eco repair: $cut_nets nets end on a pin at a gcell line"
lappend figures cut_nets $cut_nets

# WIRES
# Every net whose pins changed loses its wires and is routed again.
set rerouted 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco repair: [dict size $changed] nets to route, $rerouted of them lost their wires"
lappend figures nets_routed [dict size $changed] nets_rerouted $rerouted
check_placement -verbose

# The routing stages read the nets to route from this list.
set stream [open $build/8_2_repair_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $stream $name
}
close $stream

set stream [open $reports/8_2_repair_cells.txt w]
puts $stream "repair_cells [llength $repair_cells]"
set types {}
foreach name $repair_cells {
  dict incr types [[[$block findInst $name] getMaster] getName]
}
dict for {type count} $types {
  puts $stream "repair_cells $type $count"
}
puts $stream "fill_removed [dict size $removed_fill]"
puts $stream "start_cells_changed [llength $start_changes]"
close $stream

write_figures $reports/8_2_repair_figures.txt $figures
write_db $build/8_2_repair.odb
