source flow/platform.tcl
source flow/corners.tcl
source flow/figures.tcl
source flow/eco1_place.tcl

# TIMING ECO ON THE ROUTED ECO DATABASE
# The repair before routing works on wires estimated from placement, which
# read the new logic about 100 ps too fast once it was routed and extracted
# (run E). Here the finished database is repaired with its extracted wires,
# and the new clock gates move up one level of the clock tree.
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
read_db $build/8_3_final.odb
set block [ord::get_db_block]

# Timing reads the extracted parasitics. Nets that an edit makes or touches
# have none until the next extraction, so repair sees them without wires.
set ::clock_tree_built 1
source flow/timing.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
foreach scene [get_scenes *] {
  read_spef -corner $scene $build/8_3_final.spef
}
set figures [slack_figures fix_start]

# CELLS OF THE ECO
# Every instance that release 1.1's database lacks may change here. Start
# cells keep master and place, except threshold swaps on start paths that
# the ECO's clock loads made miss.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
set start_names {}
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  dict set start_names [$inst getName] 1
}
odb::dbDatabase_destroy $start_db
set eco_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]] && ![[$inst getMaster] isFiller]} {
    dict set eco_cells [$inst getName] 1
  }
}
set snapshot [eco_snapshot]
puts "eco fix: [dict size $eco_cells] cells of the ECO"

# CLOCK OF THE NEW GATES
# Each new clock gate hung on a register leaf net, so its registers came
# one gate delay (about 47 ps) after their neighbours, and the clock's
# insertion and skew missed their targets (350.2 and 116.6 ps in run E).
# The gates move to a clock buffer of their own, driven from the tree level
# that feeds the leaf buffers' drivers, so that a gate's output arrives
# with the leaf buffers' outputs. One load on that level keeps the tree's
# other arrivals as they were.
set changed {}
set gates {}
foreach name [lsort [dict keys $eco_cells]] {
  set inst [$block findInst $name]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set leaf [[[lindex $gates 0] findITerm CLK] getNet]
set leaf_buffer [lindex [lmap iterm [$leaf getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
set branch_buffer [lindex [lmap iterm [[[$leaf_buffer findITerm A] getNet] getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
set trunk [[$branch_buffer findITerm A] getNet]
if {![string match clkbuf_leaf_* [$leaf_buffer getName]] || ![string match clkbuf_* [$branch_buffer getName]]} {
  error "eco fix: the first new clock gate does not hang two tree levels below a clock buffer"
}
set gate_buffer [odb::dbInst_create $block [$branch_buffer getMaster] eco1_gate_clock]
set gate_net [odb::dbNet_create $block eco1_gate_clock_net]
$gate_net setSigType CLOCK
[$gate_buffer findITerm A] connect $trunk
[$gate_buffer findITerm Y] connect $gate_net
dict set changed [$trunk getName] $trunk
set sum_x 0.0
set sum_y 0.0
foreach gate $gates {
  set clock_pin [$gate findITerm CLK]
  set old [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $gate_net
  dict set changed [$old getName] $old
  lassign [eco_center $gate] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
dict set changed [$gate_net getName] $gate_net
set gate_buffer_target [list [expr {$sum_x / [llength $gates]}] [expr {$sum_y / [llength $gates]}]]
puts "eco fix: [llength $gates] clock gates on [$gate_buffer getName], driven from [$trunk getName] beside [$branch_buffer getName]"

# A leaf net that took more than eight new registers drove them over long
# wires, and its clock slew reached 66 ps at TT (run E). Those registers
# move to a leaf buffer of their own beside the old one, driven from the
# same net, placed amid them.
set leaf_targets {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} {
    continue
  }
  set moving {}
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[dict exists $eco_cells [[$iterm getInst] getName]]} {
      lappend moving $iterm
    }
  }
  if {[llength $moving] <= 8} {
    continue
  }
  set name eco1_leaf_clock[dict size $leaf_targets]
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  set feed [[$driver findITerm A] getNet]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $new_net
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $moving {
    $iterm disconnect
    $iterm connect $new_net
    lassign [eco_center [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  dict set leaf_targets $name [list [expr {$sum_x / [llength $moving]}] [expr {$sum_y / [llength $moving]}]]
  foreach changed_net [list $net $feed $new_net] {
    dict set changed [$changed_net getName] $changed_net
  }
  puts "eco fix: [llength $moving] new registers move from [$net getName] to $name, driven from [$feed getName]"
}

# OUTPUT BUFFERS AT THE PORTS
# The insertion put each read-term OR gate between an output buffer and its
# port, and sign-off wants a buffer at every port. The buffer now drives
# the port and the OR gate drives the buffer.
for {set bit 0} {$bit < 20} {incr bit} {
  set port_net [[$block findBTerm "ahb_hrdata\[$bit\]"] getNet]
  set gate [$block findInst [eco_escape "u_ahb.cycles_or\[$bit\]"]]
  if {$gate eq "NULL" || [[$gate findITerm Y] getNet] ne $port_net} {
    error "eco fix: ahb_hrdata\[$bit\] is not driven by its read-term OR gate"
  }
  set base [[$gate findITerm A] getNet]
  set buffer ""
  foreach iterm [$base getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "eco fix: ahb_hrdata\[$bit\] has no output buffer ahead of its OR gate"
  }
  set data [[$buffer findITerm A] getNet]
  [$buffer findITerm Y] disconnect
  [$gate findITerm Y] disconnect
  [$buffer findITerm A] disconnect
  [$gate findITerm A] disconnect
  [$gate findITerm A] connect $data
  [$gate findITerm Y] connect $base
  [$buffer findITerm A] connect $base
  [$buffer findITerm Y] connect $port_net
  foreach net [list $port_net $base $data] {
    dict set changed [$net getName] $net
  }
}

# SETUP REPAIR
# New cells and the nets that they drive are repaired for slew and setup.
# Start cells only swap threshold.
proc guard_start {} {
  global eco_cells
  set_dont_touch [get_cells *]
  set_dont_touch [get_nets *]
  foreach name [dict keys $eco_cells] {
    set cell [get_cells -quiet [string map {\\ ""} $name]]
    if {$cell ne ""} {
      unset_dont_touch $cell
      foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          unset_dont_touch $net
        }
      }
    }
  }
}
proc unguard_start {} {
  unset_dont_touch [get_cells *]
  unset_dont_touch [get_nets *]
}

guard_start
repair_design -verbose
repair_timing -setup -setup_margin 10 -verbose
unguard_start
set_dont_touch [get_nets *]
repair_timing -setup -sequence vt_swap -setup_margin 10 -verbose
unset_dont_touch [get_nets *]

# PLACEMENT OF NEW AND WIDER CELLS
# Fill gives way as at insertion. Every other cell keeps its place.
set removed_fill {}
set targets {}
set wider {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name eq "eco1_gate_clock"} {
    dict set targets $name $gate_buffer_target
  } elseif {[dict exists $leaf_targets $name]} {
    dict set targets $name [dict get $leaf_targets $name]
  } elseif {![dict exists $snapshot $name]} {
    dict set targets $name [eco_center $inst]
    $inst setPlacementStatus NONE
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $snapshot $name] 4]} {
    set old_width [[[ord::get_db] findMaster [lindex [dict get $snapshot $name] 4]] getWidth]
    if {[[$inst getMaster] getWidth] > $old_width} {
      dict set wider $name $old_width
    }
  }
}
eco_fill_index
dict for {name old_width} $wider {
  set inst [$block findInst $name]
  if {![dict exists $eco_cells $name]} {
    error "eco fix: start cell $name was made wider"
  }
  set fill [eco_widen_in_place $inst $old_width]
  if {$fill eq "-1"} {
    dict set targets $name [eco_center $inst]
    $inst setPlacementStatus NONE
  } else {
    foreach fill_name $fill {
      dict set removed_fill $fill_name 1
    }
  }
}
if {[dict size $targets]} {
  set removed_fill [dict merge $removed_fill [eco_place_cells $targets]]
}
check_placement -verbose
global_connect
puts "eco fix: [dict size $wider] cells made wider, [dict size $targets] cells placed, [dict size $removed_fill] fill cells taken out"

# HOLD
# The gates' registers now clock earlier, and repair may have sped up new
# paths. Each endpoint under the margin at FF gets a delay cell ahead of its
# own pin, placed into fill like the repair cells.
set hold_margin 2.0
set delay_cells {HB1xp67_ASAP7_75t_R 15 HB2xp67_ASAP7_75t_R 22 HB3xp67_ASAP7_75t_R 30 HB4xp67_ASAP7_75t_R 38}
set hold_count 0
for {set pass 0} {$pass < 4} {incr pass} {
  set targets {}
  foreach path [find_timing_paths -path_delay min -scenes fast -sort_by_slack -group_path_count 1000 \
                  -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set slash [string last / $pin]
    if {$slash < 0} {
      puts "eco fix: hold left at port $pin, [format %.1f $slack] ps"
      continue
    }
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set inst [$block findInst [eco_escape [string range $pin 0 [expr {$slash - 1}]]]]
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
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
      puts "eco fix: hold left at $pin, [format %.1f $slack] ps, setup [format %.1f $setup] ps"
      continue
    }
    set net [$iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco1_fix_hold$hold_count]
    set output [odb::dbNet_create $block eco1_fix_hold_net$hold_count]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    dict set targets [$buffer getName] [eco_center $inst]
    incr hold_count
  }
  puts "eco fix: hold pass $pass, [dict size $targets] delay cells"
  if {![dict size $targets]} {
    break
  }
  eco_fill_index
  set removed_fill [dict merge $removed_fill [eco_place_cells $targets]]
  global_connect
}
check_placement -verbose

# WHAT CHANGED
lassign [eco_compare_snapshot $snapshot $removed_fill] moved resized missing
set start_resized {}
foreach name $resized {
  if {![dict exists $eco_cells $name]} {
    lappend start_resized $name
  }
}
foreach name [concat $moved $missing] {
  if {![dict exists $eco_cells $name]} {
    error "eco fix: start cell $name moved or went away"
  }
}
puts "eco fix: [llength $start_resized] start cells swapped threshold: $start_resized"

# Nets of new, moved and resized cells are routed again. A threshold swap
# keeps the footprint and pins, so its nets keep their wires.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {![dict exists $snapshot $name] || ($name in $moved) || (($name in $resized) && [dict exists $eco_cells $name])} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
}
set rerouted 0
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco fix: [dict size $changed] nets to route, $rerouted of them lost their wires"

lappend figures {*}[slack_figures fix_end] fix_nets_routed [dict size $changed] fix_start_swapped [llength $start_resized] \
  fix_hold_cells $hold_count
write_figures $reports/8_4_fix_figures.txt $figures

set stream [open $build/8_4_fix_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $stream $name
}
close $stream
write_db $build/8_4_fix.odb
