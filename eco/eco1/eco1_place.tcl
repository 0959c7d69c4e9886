# ECO PLACEMENT ON A FILLED DATABASE
# The routed database has fill in every free site. New cells go into runs of
# fill, and only the fill under each new cell is taken out, so that the rest
# of the fill keeps its names and places. A new cell keeps one fill site
# between itself and any other cell, so that it takes no access point from a
# neighbour's pins.
#
# New cells go into a tile of 20 rows by 100 sites (5.4 um square) only while
# its cells cover at most eco_tile_limit of its sites. Taking the nearest
# free sites alone filled the tiles around the new logic to 85-95%, where
# the detailed router could not reach the pins (runs C and D).
set eco_tile_rows 20
set eco_tile_sites 100
set eco_tile_limit 0.68

proc eco_escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# Fill may carry dont_touch from the repair, which only guards start cells.
proc eco_destroy_fill {inst} {
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
}

proc eco_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Every start instance with its place, orientation and status.
proc eco_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    lassign [$inst getLocation] x y
    dict set snapshot [$inst getName] [list $x $y [$inst getOrient] [$inst getPlacementStatus] [[$inst getMaster] getName]]
  }
  return $snapshot
}

# Start instances that moved, turned, changed master or went away. Fill that
# the ECO took out is listed apart.
proc eco_compare_snapshot {snapshot removed_fill} {
  set block [ord::get_db_block]
  set moved {}
  set resized {}
  set missing {}
  dict for {name entry} $snapshot {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      if {![dict exists $removed_fill $name]} {
        lappend missing $name
      }
      continue
    }
    lassign $entry x y orient status master
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
      lappend moved $name
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $name
    }
  }
  return [list $moved $resized $missing]
}

# LOCKING
# Start cells are locked around detailed_placement and get their own status
# back after it.
proc eco_lock {snapshot} {
  set block [ord::get_db_block]
  dict for {name entry} $snapshot {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc eco_unlock {snapshot} {
  set block [ord::get_db_block]
  dict for {name entry} $snapshot {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus [lindex $entry 3]
    }
  }
}

# FILL RUNS
# Rows are indexed by their height above the core, sites from the core's
# left edge. A run is a stretch of sites covered by fill alone.
proc eco_fill_index {} {
  global eco_site eco_row_height eco_x0 eco_y0 eco_row_orient eco_runs eco_starts eco_fill
  global eco_tile_used eco_tile_sites_total
  set block [ord::get_db_block]
  array unset eco_runs
  array unset eco_starts
  array unset eco_fill
  array unset eco_row_orient
  array unset eco_tile_used
  array unset eco_tile_sites_total

  set first [lindex [$block getRows] 0]
  set site [$first getSite]
  set eco_site [$site getWidth]
  set eco_row_height [$site getHeight]
  set core [$block getCoreArea]
  set eco_x0 [$core xMin]
  set eco_y0 [$core yMin]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    if {($x - $eco_x0) % $eco_site || ($y - $eco_y0) % $eco_row_height} {
      error "eco place: row [$row getName] is off the site grid"
    }
    set eco_row_orient([expr {($y - $eco_y0) / $eco_row_height}]) [$row getOrient]
  }

  # Every free site of the routed database holds fill, so a tile's sites are
  # its cells' and its fill's.
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    lassign [$inst getLocation] x y
    set row [expr {($y - $eco_y0) / $eco_row_height}]
    set start [expr {($x - $eco_x0) / $eco_site}]
    set width [expr {[$master getWidth] / $eco_site}]
    set tile [eco_tile $row [expr {$start + $width / 2}]]
    if {![info exists eco_tile_sites_total($tile)]} {
      set eco_tile_sites_total($tile) 0
      set eco_tile_used($tile) 0
    }
    incr eco_tile_sites_total($tile) $width
    if {![$master isFiller]} {
      incr eco_tile_used($tile) $width
      continue
    }
    lappend fills($row) [list $start $width [$inst getName]]
  }

  set count 0
  foreach row [array names fills] {
    set sorted [lsort -integer -index 0 $fills($row)]
    set eco_fill($row) $sorted
    set runs {}
    set run_start -1
    set run_end -1
    foreach fill $sorted {
      lassign $fill start width
      if {$start == $run_end} {
        set run_end [expr {$start + $width}]
      } else {
        if {$run_start >= 0} {
          lappend runs [list $run_start $run_end]
        }
        set run_start $start
        set run_end [expr {$start + $width}]
      }
    }
    lappend runs [list $run_start $run_end]
    set eco_runs($row) $runs
    set eco_starts($row) [lmap run $runs {lindex $run 0}]
    incr count [llength $runs]
  }
  puts "eco place: [array size eco_runs] rows hold $count runs of fill"
}

# TILE DENSITY
proc eco_tile {row site} {
  global eco_tile_rows eco_tile_sites
  return "[expr {$row / $eco_tile_rows}],[expr {$site / $eco_tile_sites}]"
}

proc eco_tile_room {row site width} {
  global eco_tile_used eco_tile_sites_total eco_tile_limit
  set tile [eco_tile $row [expr {$site + $width / 2}]]
  if {![info exists eco_tile_used($tile)]} {
    return 0
  }
  return [expr {$eco_tile_used($tile) + $width <= $eco_tile_limit * $eco_tile_sites_total($tile)}]
}

# The site in sites low to high of a row nearest to site0 whose tile has
# room, or -1.
proc eco_site_with_room {row low high site0 width} {
  global eco_tile_sites
  set site [expr {min(max($site0, $low), $high)}]
  if {[eco_tile_room $row $site $width]} {
    return $site
  }
  set best -1
  set left $site
  set right $site
  while {1} {
    set moved 0
    set tile [expr {($right + $width / 2) / $eco_tile_sites}]
    set right [expr {($tile + 1) * $eco_tile_sites - $width / 2}]
    if {$right <= $high} {
      set moved 1
      if {[eco_tile_room $row $right $width]} {
        set best $right
      }
    }
    set tile [expr {($left + $width / 2) / $eco_tile_sites}]
    set left [expr {$tile * $eco_tile_sites - $width / 2 - 1}]
    if {$left >= $low} {
      set moved 1
      if {[eco_tile_room $row $left $width] && ($best < 0 || $site0 - $left < $best - $site0)} {
        set best $left
      }
    }
    if {$best >= 0 || !$moved} {
      return $best
    }
  }
}

# The free slot nearest to a cell's target, with one fill site kept on each
# side, in a tile with room. Returns the row and first site, or an empty
# list.
proc eco_find_slot {width target_x target_y {max_rows 400}} {
  global eco_site eco_row_height eco_x0 eco_y0 eco_runs eco_starts
  set row0 [expr {int(round(($target_y - $eco_y0) / double($eco_row_height) - 0.5))}]
  set site0 [expr {int(round(($target_x - $eco_x0) / double($eco_site) - $width / 2.0))}]
  set best {}
  set best_cost 1e18
  for {set step 0} {$step <= 2 * $max_rows} {incr step} {
    set offset [expr {$step % 2 ? ($step + 1) / 2 : -$step / 2}]
    set row [expr {$row0 + $offset}]
    set row_distance [expr {abs($offset) * $eco_row_height}]
    if {$row_distance >= $best_cost} {
      if {$offset < 0} {
        break
      }
      continue
    }
    if {![info exists eco_runs($row)]} {
      continue
    }
    set runs $eco_runs($row)
    set index [lsearch -sorted -integer -bisect $eco_starts($row) $site0]

    # Runs to the left of the target, then to the right.
    for {set i $index} {$i >= 0} {incr i -1} {
      lassign [lindex $runs $i] start end
      set low [expr {$start + 1}]
      set high [expr {$end - 1 - $width}]
      if {$high < $low} {
        if {($site0 - $end) * $eco_site + $row_distance >= $best_cost} {
          break
        }
        continue
      }
      set site [eco_site_with_room $row $low $high $site0 $width]
      if {$site >= 0} {
        set cost [expr {abs($site - $site0) * $eco_site + $row_distance}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $row $site $i]
        }
      }
      if {($site0 - $end) * $eco_site + $row_distance >= $best_cost} {
        break
      }
    }
    for {set i [expr {$index + 1}]} {$i < [llength $runs]} {incr i} {
      lassign [lindex $runs $i] start end
      if {($start - $site0) * $eco_site + $row_distance >= $best_cost} {
        break
      }
      set low [expr {$start + 1}]
      set high [expr {$end - 1 - $width}]
      if {$high < $low} {
        continue
      }
      set site [eco_site_with_room $row $low $high $site0 $width]
      if {$site < 0} {
        continue
      }
      set cost [expr {abs($site - $site0) * $eco_site + $row_distance}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $row $site $i]
      }
    }
  }
  return $best
}

# Places a new cell in the slot nearest its target, takes the fill under it
# out of the run and returns the names of that fill.
proc eco_place_cell {inst target_x target_y} {
  global eco_site eco_row_height eco_x0 eco_y0 eco_runs eco_starts eco_fill eco_row_orient eco_tile_used
  set width [expr {[[$inst getMaster] getWidth] / $eco_site}]
  set slot [eco_find_slot $width $target_x $target_y]
  if {![llength $slot]} {
    error "eco place: no free slot for [$inst getName] near [expr {$target_x / 1000.0}] [expr {$target_y / 1000.0}]"
  }
  lassign $slot row site index

  lassign [lindex $eco_runs($row) $index] start end
  set pieces {}
  if {$site - $start >= 3} {
    lappend pieces [list $start $site]
  }
  if {$end - ($site + $width) >= 3} {
    lappend pieces [list [expr {$site + $width}] $end]
  }
  set eco_runs($row) [lreplace $eco_runs($row) $index $index {*}$pieces]
  set eco_starts($row) [lmap run $eco_runs($row) {lindex $run 0}]

  set removed {}
  set kept {}
  foreach fill $eco_fill($row) {
    lassign $fill fill_start fill_width name
    if {$fill_start < $site + $width && $fill_start + $fill_width > $site} {
      lappend removed $name
    } else {
      lappend kept $fill
    }
  }
  set eco_fill($row) $kept

  $inst setOrient $eco_row_orient($row)
  $inst setLocation [expr {$eco_x0 + $site * $eco_site}] [expr {$eco_y0 + $row * $eco_row_height}]
  $inst setPlacementStatus PLACED
  incr eco_tile_used([eco_tile $row [expr {$site + $width / 2}]]) $width
  return $removed
}

# Places new cells nearest first to the middle of their targets, so that the
# cells in the thick of the logic get the closest slots. A group (a clock gate
# and its registers) is placed as one: the leader at its target, then each
# member in the free slot nearest to the leader. Returns the fill that was
# taken out, which is destroyed here.
proc eco_place_cells {targets {groups {}}} {
  set block [ord::get_db_block]
  set sum_x 0.0
  set sum_y 0.0
  dict for {name point} $targets {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set count [dict size $targets]
  set middle_x [expr {$sum_x / $count}]
  set middle_y [expr {$sum_y / $count}]

  set grouped {}
  dict for {leader members} $groups {
    foreach member $members {
      dict set grouped $member $leader
    }
  }
  set order {}
  dict for {name point} $targets {
    if {[dict exists $grouped $name]} {
      continue
    }
    lappend order [list [expr {abs([lindex $point 0] - $middle_x) + abs([lindex $point 1] - $middle_y)}] $name]
  }

  set removed {}
  set displacement 0.0
  set worst 0.0
  foreach entry [lsort -real -index 0 $order] {
    set leader [lindex $entry 1]
    set unit [list $leader [dict get $targets $leader]]
    if {[dict exists $groups $leader]} {
      set inst [$block findInst $leader]
      lassign [dict get $targets $leader] x y
      foreach fill [eco_place_cell $inst $x $y] {
        dict set removed $fill 1
        eco_destroy_fill [$block findInst $fill]
      }
      set unit {}
      set anchor [eco_center $inst]
      foreach member [dict get $groups $leader] {
        lappend unit $member $anchor
      }
    }
    foreach {name point} $unit {
      set inst [$block findInst $name]
      lassign $point x y
      if {[$inst getPlacementStatus] ne "PLACED"} {
        foreach fill [eco_place_cell $inst $x $y] {
          dict set removed $fill 1
          eco_destroy_fill [$block findInst $fill]
        }
      }
      lassign [eco_center $inst] placed_x placed_y
      lassign [dict get $targets $name] x y
      set distance [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / 1000.0}]
      set displacement [expr {$displacement + $distance}]
      set worst [expr {max($worst, $distance)}]
    }
  }
  puts "eco place: $count cells placed, [format %.2f [expr {$displacement / $count}]] um from target on average, [format %.2f $worst] um at most, [dict size $removed] fill cells taken out"
  return $removed
}

# A placed cell that repair made wider keeps its place when the sites that
# it now covers beyond its old width are fill with one more fill site
# beyond, and that fill is taken out. Returns the fill taken out, or -1 when
# the cell must be placed again.
proc eco_widen_in_place {inst old_width} {
  global eco_site eco_x0 eco_y0 eco_row_height eco_runs eco_starts eco_fill
  lassign [$inst getLocation] x y
  set row [expr {($y - $eco_y0) / $eco_row_height}]
  set first [expr {($x - $eco_x0) / $eco_site + $old_width / $eco_site}]
  set last [expr {($x - $eco_x0) / $eco_site + [[$inst getMaster] getWidth] / $eco_site}]
  if {![info exists eco_runs($row)]} {
    return -1
  }
  set index [lsearch -sorted -integer -bisect $eco_starts($row) $first]
  if {$index < 0} {
    return -1
  }
  lassign [lindex $eco_runs($row) $index] start end
  if {$start != $first || $last + 1 > $end} {
    return -1
  }
  set pieces {}
  if {$end - $last >= 3} {
    lappend pieces [list $last $end]
  }
  set eco_runs($row) [lreplace $eco_runs($row) $index $index {*}$pieces]
  set eco_starts($row) [lmap run $eco_runs($row) {lindex $run 0}]
  set removed {}
  set kept {}
  foreach fill $eco_fill($row) {
    lassign $fill fill_start fill_width name
    if {$fill_start < $last && $fill_start + $fill_width > $first} {
      lappend removed $name
    } else {
      lappend kept $fill
    }
  }
  set eco_fill($row) $kept
  set block [ord::get_db_block]
  foreach name $removed {
    eco_destroy_fill [$block findInst $name]
  }
  return $removed
}
