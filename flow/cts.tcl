source flow/platform.tcl
source flow/corners.tcl
source flow/figures.tcl

read_db $::env(BUILD)/3_place.odb
source flow/timing.tcl

# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5
# at 19 ohm/um. The tree is built and timed with M5's own figures, and they
# are set again after every reading of the platform's RC file.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports

# MACRO CLOCK PINS

# The tree builder would put the SRAMs on a macro tree of their own, balanced
# apart from the registers. Their clock pins come off the net here and go onto
# the register tree's leaves once it is built.
set macro_clock_pins {}
foreach pin [clock_macro_pins] {
  set iterm [$block findITerm [get_full_name $pin]]
  lappend macro_clock_pins $iterm [[$iterm getNet] getName]
  $iterm disconnect
}
puts "cts: [expr {[llength $macro_clock_pins] / 2}] macro clock pins taken off their nets"

# HALO REGISTER TREE

# The halo port registers of both edges get a tree of their own, rooted at a
# buffer beside the clk pin. They lie symmetric about the pin, so this tree
# reaches both edges through the same depth, and the tree builder balances
# its root against the register tree. Registers behind a clock gate stay
# where they are.
set root_net [[$block findBTerm clk] getNet]
set halo_net [odb::dbNet_create $block clk_halo]
set halo_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] clkbuf_halo_root]
[$halo_root findITerm A] connect $root_net
[$halo_root findITerm Y] connect $halo_net
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
$halo_root setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMax] + 2 * [$block getDbUnitsPerMicron]}]
$halo_root setPlacementStatus PLACED

set halo_count 0
foreach register [clock_port_registers halo_*] {
  set iterm [[db_instance $register] findITerm CLK]
  if {$iterm ne "NULL" && [$iterm getNet] eq $root_net} {
    $iterm disconnect
    $iterm connect $halo_net
    incr halo_count
  }
}
puts "cts: $halo_count halo registers on their own tree"

# CLOCK TREES

# clk and fclk get a tree each. SLVT buffers keep the insertion delay of clk
# under 350 ps from the mid-south pin to the corners of the south band.
# BUFx12f at the roots and BUFx10 below them give about 296 ps of insertion
# and 51 ps of skew at SS after the tree stage. The tree builder's dummy loads are
# left out: on this design they were 627 cells and 77 um2, and skew was 71 ps
# with them against 55 ps without (runs/run12.rst).
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx10_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# SRAM CLOCKS ON THE REGISTER TREE

# Each SRAM gets a leaf buffer of its own beside its clock pin, driven by the
# net that drives the register leaf buffer nearest to the pin. The macro then
# sits at the depth of the registers around it.
proc nearest_leaf_buffer {clock_net x y} {
  set best ""
  set best_distance 0
  foreach net [[ord::get_db_block] getNets] {
    if {![string match "clknet_leaf_*_${clock_net}_regs" [$net getName]]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set box [$driver getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  return $best
}

set dbu [$block getDbUnitsPerMicron]
set leaf_buffer BUFx12f_ASAP7_75t_SL
foreach {iterm clock_net} $macro_clock_pins {
  set macro [$iterm getInst]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set leaf [nearest_leaf_buffer $clock_net $x $y]
  if {$leaf eq ""} {
    error "cts: the tree of $clock_net has no register leaf near [$macro getName]"
  }
  set parent [[$leaf findITerm A] getNet]
  $iterm connect $parent

  # The buffer goes 2 um outside the macro edge that holds the pin.
  set outline [$macro getBBox]
  if {$x - [$outline xMin] < [$outline xMax] - $x} {
    set buffer_x [expr {double([$outline xMin]) / $dbu - 2.0}]
  } else {
    set buffer_x [expr {double([$outline xMax]) / $dbu + 2.0}]
  }
  set name [string map {. _} [$macro getName]]
  insert_buffer -buffer_cell $leaf_buffer -net [$parent getName] \
    -load_pins [list "[$macro getName]/[[$iterm getMTerm] getName]"] \
    -location [list $buffer_x [expr {double($y) / $dbu}]] \
    -buffer_name clkbuf_macro_$name -net_name clknet_macro_$name
  puts "cts: [$macro getName] clocked from [$parent getName], beside leaf [$leaf getName]"
}

# REGISTERS ON TRUNK NETS

# The tree builder can leave a lone register, clustered by itself, on a
# branch net that also drives leaf buffers. In runs 7 and 8 that was
# u_front.u_buffers.ft_read_sel_reg, 50 um from its level-4 driver, one
# buffer earlier than its neighbours and with a clock slew of 61.8 ps at TT
# against the limit of 60. Each such register moves to the leaf net nearest
# to it, whose driver is a register leaf of the same tree or an SRAM leaf on
# the same branch net, so that it arrives at the depth of the registers
# around it. Clock gates stay where the tree builder put them.
proc tree_buffer_load {iterm} {
  return [regexp {^clkbuf_(leaf_|macro_|[0-9])} [[$iterm getInst] getName]]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc trunk_registers {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {![regexp {^clknet_[0-9]+_[0-9]+_} [$net getName]]} {
      continue
    }
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[tree_buffer_load $iterm]} {
        incr buffers
      } elseif {[regexp {^(DFF|SDF|DHL|DLL)} [[[$iterm getInst] getMaster] getName]]} {
        lappend registers $iterm
      }
    }
    if {$buffers && [llength $registers]} {
      lappend found $net $registers
    }
  }
  return $found
}

set moved 0
foreach {net registers} [trunk_registers] {
  regexp {^clknet_[0-9]+_[0-9]+_(.+)$} [$net getName] -> tree
  set leaves {}
  foreach candidate [$block getNets] {
    set name [$candidate getName]
    if {[string match "clknet_leaf_*_$tree" $name]} {
      lappend leaves $candidate
    } elseif {[string match "clknet_macro_*" $name]} {
      set driver [net_driver $candidate]
      if {$driver ne "" && [[$driver findITerm A] getNet] eq $net} {
        lappend leaves $candidate
      }
    }
  }
  if {![llength $leaves]} {
    error "cts: [$net getName] drives registers but its tree has no leaf net"
  }
  foreach iterm $registers {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf $leaves {
      set driver_box [[net_driver $leaf] getBBox]
      set distance [expr {abs(([$driver_box xMin] + [$driver_box xMax]) / 2 - $x) + abs(([$driver_box yMin] + [$driver_box yMax]) / 2 - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
    puts "cts: [[$iterm getInst] getName] moved from trunk net [$net getName] to leaf net [$best getName], [format %.1f [expr {double($best_distance) / $dbu}]] um from its driver"
  }
}
if {[llength [trunk_registers]]} {
  error "cts: registers remain on trunk nets"
}
puts "cts: $moved registers moved from trunk nets to leaf nets"

# CONSTRAINTS ON THE TREE

# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the SDC is read again with the tree in place.
set ::clock_tree_built 1
source flow/timing.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# HALO LEAF TRIM

# Halo leaves near the branch points of their tree still arrive up to 25 ps
# before those at the edges. Each leaf more than 10 ps before the latest gets
# a buffer ahead of its leaf buffer, about 20 ps at SS. The buffer starts as
# LVT and moves to SLVT or RVT while its leaf lands more than 10 ps off.
proc halo_leaf_latencies {} {
  set latencies [clock_register_latencies clk slow]
  set leaves {}
  foreach register [clock_port_registers halo_*] {
    if {[dict exists $latencies $register/CLK]} {
      set net [[[db_instance $register] findITerm CLK] getNet]
      dict lappend leaves [$net getName] [dict get $latencies $register/CLK]
    }
  }
  set result {}
  dict for {net values} $leaves {
    dict set result $net [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $result
}

set trim_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set tolerance 10e-12
set leaf_latency [halo_leaf_latencies]
set latest [tcl::mathfunc::max {*}[dict values $leaf_latency]]
set trims {}
for {set pass 0} {$pass < 6} {incr pass} {
  set changed 0
  dict for {net latency} $leaf_latency {
    if {[dict exists $trims $net]} {
      lassign [dict get $trims $net] buffer step
      if {$latency > $latest + $tolerance && $step > 0} {
        incr step -1
      } elseif {$latency < $latest - $tolerance && $step < [llength $trim_cells] - 1} {
        incr step
      } else {
        continue
      }
      $buffer swapMaster [[ord::get_db] findMaster [lindex $trim_cells $step]]
      dict set trims $net [list $buffer $step]
      incr changed
      continue
    }
    if {$latency > $latest - $tolerance} {
      continue
    }
    foreach iterm [[$block findNet $net] getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    # The buffer is made in the database rather than by insert_buffer, whose
    # parasitics bookkeeping stopped the next estimate in runs 5 and 7
    # (EST-0104).
    lassign [$leaf getLocation] x y
    set input [$leaf findITerm A]
    set upstream [$input getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $trim_cells 1]] clkbuf_trim_[$leaf getName]]
    set trimmed [odb::dbNet_create $block clknet_trim_[$leaf getName]]
    $trimmed setSigType CLOCK
    $input disconnect
    $input connect $trimmed
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $trimmed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict set trims $net [list $buffer 1]
    incr changed
  }
  if {!$changed} {
    break
  }
  estimate_parasitics -placement
  set leaf_latency [halo_leaf_latencies]
}
puts "cts: [dict size $trims] halo leaves trimmed toward [ps $latest] ps"
detailed_placement
estimate_parasitics -placement

set figures [clock_tree_figures tree clk {in_* out_* halo_*} {halo_*}]
lappend figures {*}[clock_tree_figures tree fclk {ahb_*} {}]
lappend figures {*}[slack_figures tree]

# TIMING REPAIR

# Setup first, then hold at both corners. The hold margin covers the change
# from placement estimates to routed wires.
repair_timing -setup -verbose

# The flow's list of barred cells holds every xp cell, the HB delay cells
# among them. Hold repair gets the RVT delay cells back, because one of them
# stands in for several buffers on the many short scan and SRAM input paths.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 10 -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]

detailed_placement
optimize_mirroring
check_placement -verbose

# Clock, repair and hold buffers get their supply pins here.
global_connect

# REPORTS
estimate_parasitics -placement
lappend figures {*}[slack_figures repair]
lappend figures {*}[clock_tree_figures repair clk {in_* out_* halo_*} {halo_*}]

write_timing_reports $reports/4_cts
report_design_area

write_figures $reports/4_cts_figures.txt $figures

write_db $::env(BUILD)/4_cts.odb
