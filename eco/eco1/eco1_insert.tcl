package require json
source flow/platform.tcl
source flow/corners.tcl
source flow/figures.tcl
source flow/scan.tcl
source flow/eco1_place.tcl

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
read_db $::env(ECO_START)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_INSTANCE)
set start [eco_snapshot]
puts "eco insert: [dict size $start] start instances"

# MODULE INPUTS
# Each input of the block timer joins an existing net:
#   clock     the nearest register leaf net of that clock's tree
#   register  the register's Q, which the scan flop gives only as QN
#   port      the input port's net behind its input buffer
#   inverted  the inverse of the net on an instance pin
#   tree      the nearest net of a port's buffer tree
# The resets are the outputs of the reset muxes (rst = test_mode ? ~rst_n :
# ~stage2), whose last NAND gives the inverse of the reset.
set module_inputs {
  clk                clock    clk
  fclk               clock    fclk
  rst                inverted _42037_/Y
  frst               inverted _51309_/Y
  scan_en            tree     scan_en
  edge_valid         register u_front.u_input.edge_valid_reg
  ready_seen         register u_front.u_input.ready_seen_reg
  edge_header[0]     register u_front.u_input.edge_entry[142]_reg
  edge_header[1]     register u_front.u_input.edge_entry[143]_reg
  edge_header[2]     register u_front.u_input.edge_entry[144]_reg
  edge_header[3]     register u_front.u_input.edge_entry[145]_reg
  port_valid         register u_core.u_output.port_valid_reg
  out_last           register out_last_reg
  out_ready          port     out_ready
  answer             register u_cdc.answer_reg
  request            register u_cdc.request_reg
  acknowledge_synced register u_cdc.acknowledge_synced_reg
  ahb_hsel           port     ahb_hsel
  ahb_hwrite         port     ahb_hwrite
  ahb_hready         port     ahb_hready
  ahb_htrans[0]      port     ahb_htrans[0]
  ahb_htrans[1]      port     ahb_htrans[1]
}
for {set bit 0} {$bit < 12} {incr bit} {
  lappend module_inputs "ahb_haddr\[$bit\]" port "ahb_haddr\[$bit\]"
}

# The read term goes into ahb_hrdata beside the existing read data, through
# an OR gate between each port's output buffer and its port.
set read_output cycles_read_data
set read_width 20
set or_master OR2x2_ASAP7_75t_R

# Register leaf nets of each clock, and the fanout bound of buffer trees
set leaf_patterns {clk clknet_leaf_*_clk_regs fclk clknet_*__leaf_fclk}
set max_fanout 32

# NETS OF ONE SIGNAL
# The nets that a root net reaches through buffers and inverters, each with
# its polarity against the root. Port nets, and nets that feed only scan
# inputs, take no new load.
proc signal_nets {root} {
  set found {}
  set pending [list $root 0]
  while {[llength $pending]} {
    set pending [lassign $pending net polarity]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    set loads 0
    set scan_loads 0
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        incr scan_loads
      }
      if {$pin eq "A" && [regexp {^(BUF|HB[0-9]|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend next $output [expr {[string match INV* $master] ? !$polarity : $polarity}]
        }
      }
    }
    set usable [expr {![llength [$net getBTerms]] && $loads > $scan_loads}]
    dict set found [$net getName] [list $net $polarity $usable]
    lappend pending {*}$next
  }
  return $found
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc net_driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [eco_center [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  error "eco insert: net [$net getName] has no driver"
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The nearest candidate net with room for one more load, by its driver.
proc nearest_net {candidates x y} {
  global max_fanout
  set best ""
  foreach net $candidates {
    if {[net_loads $net] >= $max_fanout} {
      continue
    }
    lassign [net_driver_point $net] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# NETLIST OF THE NEW MODULE
set file [open $build/eco1_module.json]
set netlist [json::json2dict [read $file]]
close $file
set module [dict get $netlist modules $::env(ECO_MODULE)]

# One name for each bit, the shortest public one.
set bit_names {}
dict for {name entry} [dict get $module netnames] {
  set bits [dict get $entry bits]
  set width [llength $bits]
  for {set i 0} {$i < $width} {incr i} {
    set bit [lindex $bits $i]
    set bit_name [expr {$width == 1 ? $name : "$name\[$i\]"}]
    if {![dict exists $bit_names $bit] || [string length $bit_name] < [string length [dict get $bit_names $bit]]} {
      dict set bit_names $bit $bit_name
    }
  }
}

# Input port bits by name, output port bits by name
set input_bits {}
set output_bits {}
dict for {name entry} [dict get $module ports] {
  set bits [dict get $entry bits]
  set width [llength $bits]
  for {set i 0} {$i < $width} {incr i} {
    set bit_name [expr {$width == 1 ? $name : "$name\[$i\]"}]
    if {[dict get $entry direction] eq "input"} {
      dict set input_bits [lindex $bits $i] $bit_name
    } else {
      dict set output_bits $bit_name [lindex $bits $i]
    }
  }
}
foreach {port kind source} $module_inputs {
  dict set input_kind $port [list $kind $source]
}
dict for {bit name} $input_bits {
  if {![dict exists $input_kind $name]} {
    error "eco insert: module input $name has no source"
  }
}

# CELLS
# Flip-flops become scan flops of the same drive as they are made, as
# flow/scan.tcl swaps them. A clock gate drives its 20 registers without a
# tree of its own, where ICGx1 gave them a clock slew of 80 ps at SS, so it
# is made an ICGx5. Every other cell keeps its master.
set gate_master ICGx5_ASAP7_75t_R
set new_insts {}
set new_flops {}
set new_gates {}
set nets {}
set input_loads {}
set added_types {}
dict for {cell_name cell} [dict get $module cells] {
  set type [dict get $cell type]
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $type -> drive flavour]} {
    set type SDFHx${drive}_ASAP7_75t_${flavour}
  } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $type]} {
    error "eco insert: $cell_name is a $type, which has no scan twin"
  }
  if {[string match ICG* $type]} {
    set type $gate_master
  }
  set master [$db findMaster $type]
  if {$master eq "NULL"} {
    error "eco insert: no master $type for $cell_name"
  }
  set name [eco_escape "$prefix.$cell_name"]
  if {[$block findInst $name] ne "NULL"} {
    error "eco insert: $name exists in the start database"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  dict incr added_types $type
  if {[string match SDFH* $type]} {
    lappend new_flops $inst
  } elseif {[string match ICG* $type]} {
    lappend new_gates $inst
  }

  dict for {pin bits} [dict get $cell connections] {
    set bit [lindex $bits 0]
    if {$bit in {0 1 x z}} {
      error "eco insert: $cell_name/$pin is tied to $bit"
    }
    set iterm [$inst findITerm $pin]
    if {[dict exists $input_bits $bit]} {
      dict lappend input_loads [dict get $input_bits $bit] $iterm
      continue
    }
    if {![dict exists $nets $bit]} {
      set net_name [eco_escape "$prefix.[dict get $bit_names $bit]"]
      if {[$block findNet $net_name] ne "NULL"} {
        error "eco insert: net $net_name exists in the start database"
      }
      dict set nets $bit [odb::dbNet_create $block $net_name]
    }
    $iterm connect [dict get $nets $bit]
  }
}
puts "eco insert: [llength $new_insts] cells of the module, [llength $new_flops] flops, [llength $new_gates] clock gates"

# Nets that the ECO changes on start cells, routed again later
set changed_nets {}
proc note_changed {net} {
  global changed_nets
  dict set changed_nets [$net getName] 1
}

# READ TERM INTO AHB_HRDATA
set or_master_db [$db findMaster $or_master]
for {set bit 0} {$bit < $read_width} {incr bit} {
  set port_net [[$block findBTerm "ahb_hrdata\[$bit\]"] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    error "eco insert: ahb_hrdata\[$bit\] has no driver"
  }
  set term_bit [dict get $output_bits "$read_output\[$bit\]"]
  set gate [odb::dbInst_create $block $or_master_db [eco_escape "u_ahb.cycles_or\[$bit\]"]]
  set base [odb::dbNet_create $block [eco_escape "u_ahb.read_base\[$bit\]"]]
  $driver disconnect
  $driver connect $base
  [$gate findITerm A] connect $base
  [$gate findITerm B] connect [dict get $nets $term_bit]
  [$gate findITerm Y] connect $port_net
  note_changed $port_net
  lappend new_insts $gate
  dict incr added_types $or_master
}

# SOURCES OF THE MODULE INPUTS
# Register and port inputs take a net of the right polarity where one
# exists. A register whose Q no net carries gets an inverter on its QN.
set anchors {}
set source_nets {}
foreach {port kind source} $module_inputs {
  if {![dict exists $input_loads $port]} {
    puts "eco insert: module input $port has no load"
    continue
  }
  switch $kind {
    clock -
    tree {
      if {$kind eq "tree"} {
        set root [[$block findBTerm $source] getNet]
        set polarity 0
      }
    }
    register {
      set register [$block findInst [eco_escape $source]]
      if {$register eq "NULL"} {
        error "eco insert: no register $source for $port"
      }
      set root [[$register findITerm QN] getNet]
      set polarity 1
      dict set anchors $port [eco_center $register]
    }
    port {
      set root [[$block findBTerm $source] getNet]
      set polarity 0
      dict set anchors $port [net_driver_point $root]
    }
    inverted {
      lassign [split $source /] inst_name pin
      set root [[$block findInst $inst_name] findITerm $pin]
      set root [$root getNet]
      set polarity 1
    }
    default {
      error "eco insert: unknown source kind $kind"
    }
  }
  if {$kind eq "clock"} {
    continue
  }
  set candidates {}
  dict for {name entry} [signal_nets $root] {
    lassign $entry net net_polarity usable
    if {$usable && $net_polarity == $polarity} {
      lappend candidates $net
    }
  }
  if {![llength $candidates]} {
    if {!$polarity} {
      error "eco insert: no net carries $source for $port"
    }
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_R] [eco_escape "$prefix.${port}_inv"]]
    set output [odb::dbNet_create $block [eco_escape "$prefix.$port"]]
    [$inverter findITerm A] connect $root
    [$inverter findITerm Y] connect $output
    note_changed $root
    lappend new_insts $inverter
    dict incr added_types INVx1_ASAP7_75t_R
    set candidates [list $output]
    puts "eco insert: $port takes the inverse of [$root getName] from [$inverter getName]"
  }
  dict set source_nets $port $candidates
}

# PLACEMENT TARGETS
# Each new cell goes to the mean of the nets it touches, each net taken at
# the mean of its other pins. Start pins and the registers and ports behind
# the inputs hold still. Clock, reset and scan enable nets pull nothing. A
# gated clock net counts several times, so that each clock gate's registers
# gather around it and the gate drives a short net.
set gated_clock_weight 8
set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set position {}
set edges {}
proc add_edge {net_key weight members} {
  global edges
  dict set edges $net_key [list $weight $members]
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set members {}
    foreach member [$net getITerms] {
      set other [$member getInst]
      if {[dict exists $new_names [$other getName]]} {
        lappend members [list new [$other getName]]
      } else {
        lappend members [list fixed [eco_center $other]]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend members [list fixed [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
    }
    set driver [net_driver_inst $net]
    set weight [expr {$driver ne "" && [string match ICG* [[$driver getMaster] getName]] ? $gated_clock_weight : 1}]
    add_edge [$net getName] $weight $members
  }
}
dict for {port loads} $input_loads {
  if {![dict exists $anchors $port]} {
    continue
  }
  set members [list [list fixed [dict get $anchors $port]]]
  foreach iterm $loads {
    lappend members [list new [[$iterm getInst] getName]]
  }
  add_edge "input $port" 1 $members
}

# The nets of each cell, and the start point: the mean of every fixed pin.
set cell_edges {}
set sum_x 0.0
set sum_y 0.0
set fixed_count 0
dict for {key edge} $edges {
  foreach member [lindex $edge 1] {
    lassign $member kind value
    if {$kind eq "new"} {
      dict lappend cell_edges $value $key
    } else {
      set sum_x [expr {$sum_x + [lindex $value 0]}]
      set sum_y [expr {$sum_y + [lindex $value 1]}]
      incr fixed_count
    }
  }
}
set start_point [list [expr {$sum_x / $fixed_count}] [expr {$sum_y / $fixed_count}]]
foreach inst $new_insts {
  dict set position [$inst getName] $start_point
}
for {set pass 0} {$pass < 60} {incr pass} {
  foreach inst $new_insts {
    set name [$inst getName]
    if {![dict exists $cell_edges $name]} {
      continue
    }
    set x 0.0
    set y 0.0
    set count 0
    foreach key [lsort -unique [dict get $cell_edges $name]] {
      lassign [dict get $edges $key] weight members
      set net_x 0.0
      set net_y 0.0
      set others 0
      foreach member $members {
        lassign $member kind value
        if {$kind eq "new"} {
          if {$value eq $name} {
            continue
          }
          set value [dict get $position $value]
        }
        set net_x [expr {$net_x + [lindex $value 0]}]
        set net_y [expr {$net_y + [lindex $value 1]}]
        incr others
      }
      if {$others} {
        set x [expr {$x + $weight * $net_x / $others}]
        set y [expr {$y + $weight * $net_y / $others}]
        incr count $weight
      }
    }
    if {$count} {
      dict set position $name [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}

# LEGALIZATION INTO FILL
set fill_start [clock seconds]
eco_fill_index
set groups {}
foreach gate $new_gates {
  set members {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend members [[$iterm getInst] getName]
    }
  }
  dict set groups [$gate getName] $members
}
set removed_fill [eco_place_cells $position $groups]
puts "eco insert: placement took [expr {[clock seconds] - $fill_start}] s"

# CLOCKS
# Each clock pin, of a register or of a clock gate, joins the nearest
# register leaf net of its clock whose fanout stays within the largest that
# the tree builder made. Clock gates go first, since each drives 20
# registers. Registers behind a new gate arrive by the gate's delay after
# their neighbours.
proc leaf_nets {pattern} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match $pattern [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves $net
      }
    }
  }
  return $leaves
}
set clock_leaves {}
foreach {clock pattern} $leaf_patterns {
  set leaves [leaf_nets $pattern]
  set most 0
  foreach net $leaves {
    set most [expr {max($most, [net_loads $net])}]
  }
  dict set clock_leaves $clock [list $leaves $most]
  puts "eco insert: $clock has [llength $leaves] register leaf nets, at most $most loads on one"
}

set leaf_load {}
dict for {clock entry} $clock_leaves {
  foreach net [lindex $entry 0] {
    dict set leaf_load [$net getName] [net_loads $net]
  }
}
set clock_joins {}
foreach {port kind source} $module_inputs {
  if {$kind ne "clock" || ![dict exists $input_loads $port]} {
    continue
  }
  lassign [dict get $clock_leaves $source] leaves most
  set gates_first {}
  foreach iterm [dict get $input_loads $port] {
    lappend gates_first [list [string match ICG* [[[$iterm getInst] getMaster] getName]] $iterm]
  }
  foreach entry [lsort -integer -decreasing -index 0 $gates_first] {
    set iterm [lindex $entry 1]
    lassign [eco_center [$iterm getInst]] x y
    set best ""
    foreach net $leaves {
      if {[dict get $leaf_load [$net getName]] >= $most} {
        continue
      }
      lassign [net_driver_point $net] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "eco insert: no leaf net of $source has room for [[$iterm getInst] getName]"
    }
    $iterm connect $best
    note_changed $best
    dict incr leaf_load [$best getName]
    dict lappend clock_joins [$best getName] [[$iterm getInst] getName]
  }
}
dict for {net_name sinks} $clock_joins {
  puts "eco insert: [llength $sinks] clock pins on $net_name, now [net_loads [$block findNet $net_name]] loads"
}

# The gated clocks of the new clock gates are clock nets.
foreach gate $new_gates {
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
}

# OTHER INPUTS
# Each load takes the nearest net of its source with room for it.
foreach {port kind source} $module_inputs {
  if {$kind eq "clock" || ![dict exists $input_loads $port]} {
    continue
  }
  set candidates [dict get $source_nets $port]
  foreach iterm [dict get $input_loads $port] {
    lassign [eco_center [$iterm getInst]] x y
    set net [nearest_net $candidates $x $y]
    if {$net eq ""} {
      error "eco insert: every net of $source is at the fanout bound"
    }
    $iterm connect $net
    if {![dict exists $new_names [[net_driver_inst $net] getName]]} {
      note_changed $net
    }
  }
}

# SCAN ENABLE
set scan_candidates [dict get $source_nets scan_en]
foreach flop $new_flops {
  lassign [eco_center $flop] x y
  set net [nearest_net $scan_candidates $x $y]
  if {$net eq ""} {
    error "eco insert: every scan enable net is at the fanout bound"
  }
  [$flop findITerm SE] connect $net
  note_changed $net
}

# SCAN CHAINS
# Chains 0 to 6 run on clk and chain 7 on fclk, as flow/place.tcl stitched
# them. The new flops of one clock branch (a new clock gate, or the leaf nets)
# form runs in nearest-neighbour order. Each run is spliced in after the
# nearest flop of a chain of its clock, on the nearest chain that stays
# within the balanced length, so that only the run's two ends cross
# branches.
set chain_ports {clk {0 1 2 3 4 5 6} fclk {7}}
set first_stage {(^|\.)stage1(\\?\[[0-9]+\\?\])?(_reg)?($|\$)}
set run_length 10

# The pins that a scan output reaches through buffers and inverters: scan
# inputs, and the input of the buffer that drives a scan_out port.
proc scan_targets {net} {
  set targets {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        lappend targets $iterm
      } elseif {$pin eq "A" && [regexp {^(BUF|HB[0-9]|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} {
          continue
        }
        set to_port 0
        foreach bterm [$output getBTerms] {
          if {[string match scan_out* [$bterm getName]]} {
            set to_port 1
          }
        }
        if {$to_port} {
          lappend targets $iterm
        } else {
          lappend pending $output
        }
      }
    }
  }
  return $targets
}

proc trace_chain {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set targets [scan_targets $net]
    if {[llength $targets] != 1} {
      error "eco insert: chain $chain reaches [llength $targets] scan inputs after [llength $flops] flops"
    }
    set target [lindex $targets 0]
    if {[[$target getMTerm] getName] ne "SI"} {
      return $flops
    }
    set inst [$target getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
    if {[llength $flops] > 100000} {
      error "eco insert: chain $chain loops"
    }
  }
}

set centers {}
proc center_of {inst} {
  global centers
  set name [$inst getName]
  if {![dict exists $centers $name]} {
    dict set centers $name [eco_center $inst]
  }
  return [dict get $centers $name]
}

proc distance {a b} {
  lassign [center_of $a] ax ay
  lassign [center_of $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc neighbour_order {insts} {
  set left $insts
  set first [lindex $left 0]
  foreach inst $left {
    lassign [center_of $inst] x y
    lassign [center_of $first] first_x first_y
    if {$x + $y < $first_x + $first_y} {
      set first $inst
    }
  }
  set order [list $first]
  set left [lsearch -all -inline -not -exact $left $first]
  while {[llength $left]} {
    set current [lindex $order end]
    set best ""
    foreach inst $left {
      set d [distance $current $inst]
      if {$best eq "" || $d < $best_distance} {
        set best $inst
        set best_distance $d
      }
    }
    lappend order $best
    set left [lsearch -all -inline -not -exact $left $best]
  }
  return $order
}

set chains {}
dict for {clock ports} $chain_ports {
  foreach chain $ports {
    dict set chains $chain [trace_chain $chain]
  }
}
set lengths_before {}
dict for {chain flops} $chains {
  lappend lengths_before $chain [llength $flops]
}
puts "eco insert: chain lengths before: $lengths_before"

# Runs by clock and branch
set runs {}
dict for {clock ports} $chain_ports {
  dict set runs $clock {}
}
set branches {}
foreach flop $new_flops {
  set clock [scan_clock_port $flop]
  if {![dict exists $chain_ports $clock]} {
    error "eco insert: [$flop getName] is clocked by '$clock', which has no chains"
  }
  set driver [net_driver_inst [[$flop findITerm CLK] getNet]]
  set branch [expr {[string match ICG* [[$driver getMaster] getName]] ? [$driver getName] : "leaves"}]
  dict lappend branches [list $clock $branch] $flop
}
dict for {key members} $branches {
  lassign $key clock branch
  set ordered [neighbour_order $members]
  set size [expr {$branch eq "leaves" ? $run_length : [llength $ordered]}]
  for {set i 0} {$i < [llength $ordered]} {incr i $size} {
    dict lappend runs $clock [lrange $ordered $i [expr {$i + $size - 1}]]
  }
}

set spliced {}
dict for {clock ports} $chain_ports {
  set clock_runs [dict get $runs $clock]
  set total 0
  foreach chain $ports {
    incr total [llength [dict get $chains $chain]]
  }
  foreach run $clock_runs {
    incr total [llength $run]
  }
  set bound [expr {($total + [llength $ports] - 1) / [llength $ports]}]
  set length {}
  foreach chain $ports {
    dict set length $chain [llength [dict get $chains $chain]]
  }

  foreach run [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $clock_runs] {
    # Nearest existing flop of each chain to either end of the run
    set choices {}
    foreach chain $ports {
      set best ""
      foreach flop [dict get $chains $chain] {
        foreach end {0 1} {
          set d [distance $flop [lindex $run [expr {$end ? "end" : 0}]]]
          if {$best eq "" || $d < [lindex $best 0]} {
            set best [list $d $flop $end]
          }
        }
      }
      lappend choices [list {*}$best $chain]
    }
    set choice ""
    foreach entry [lsort -real -index 0 $choices] {
      if {[dict get $length [lindex $entry 3]] + [llength $run] <= $bound} {
        set choice $entry
        break
      }
    }
    if {$choice eq ""} {
      set shortest [lindex [lsort -integer -stride 2 -index 1 $length] 0]
      set choice [lsearch -inline -index 3 $choices $shortest]
    }
    lassign $choice d anchor end chain
    if {$end} {
      set run [lreverse $run]
    }

    # The run ends the chain when its anchor is the last flop. A chain never
    # ends on a synchronizer's first stage.
    set chain_flops [dict get $chains $chain]
    set position [lsearch -exact $chain_flops $anchor]
    if {$position == [llength $chain_flops] - 1} {
      set tail [lsearch -not -regexp -inline [lmap flop $run {$flop getName}] $first_stage]
      if {$tail eq ""} {
        error "eco insert: a run at the end of chain $chain holds only synchronizer first stages"
      }
      set tail_inst [$block findInst $tail]
      set run [concat [lsearch -all -inline -not -exact $run $tail_inst] [list $tail_inst]]
    }

    # Splice: the run takes the anchor's old target, which then hangs on
    # the run's last flop.
    set targets [scan_targets [[$anchor findITerm QN] getNet]]
    if {[llength $targets] != 1} {
      error "eco insert: [$anchor getName] reaches [llength $targets] scan inputs"
    }
    set target [lindex $targets 0]
    set feed [$target getNet]
    $target disconnect
    note_changed $feed
    set previous $feed
    foreach flop $run {
      [$flop findITerm SI] connect $previous
      set previous [scan_output_net $flop]
    }
    $target connect $previous
    dict set chains $chain [linsert $chain_flops [expr {$position + 1}] {*}$run]
    dict incr length $chain [llength $run]
    lappend spliced [list $chain [$anchor getName] [llength $run] [format %.1f [expr {$d / $dbu}]]]
  }
}
foreach entry $spliced {
  lassign $entry chain anchor size d
  puts "eco insert: chain $chain, $size new flops after $anchor, $d um away"
}

# Every chain is traced again from its ports.
set lengths_after {}
set chained 0
dict for {clock ports} $chain_ports {
  foreach chain $ports {
    set flops [trace_chain $chain]
    lappend lengths_after $chain [llength $flops]
    incr chained [llength $flops]
    if {[regexp $first_stage [[lindex $flops end] getName]]} {
      error "eco insert: chain $chain ends on the synchronizer first stage [[lindex $flops end] getName]"
    }
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$chained != $scan_flops} {
  error "eco insert: $chained flops on chains, $scan_flops scan flops in the design"
}
puts "eco insert: chain lengths after: $lengths_after"

# Every input pin of a new cell is driven.
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getNet] eq "NULL"} {
      error "eco insert: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# DETAILED PLACEMENT
# Start cells are locked, so that only new cells could move. They are placed
# already, and detailed placement only checks them.
eco_lock $start
detailed_placement
check_placement -verbose
eco_unlock $start
global_connect

set new_places {}
foreach inst $new_insts {
  dict set new_places [$inst getName] [$inst getLocation]
}
lassign [eco_compare_snapshot $start $removed_fill] moved resized missing
puts "eco insert: [llength $moved] start cells moved, [llength $resized] resized, [llength $missing] removed besides fill"
if {[llength $moved] || [llength $resized] || [llength $missing]} {
  error "eco insert: start cells changed: [lrange [concat $moved $resized $missing] 0 9]"
}

# TIMING ON ESTIMATED WIRES
set ::clock_tree_built 1
source flow/timing.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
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
set figures [new_path_figures insert $new_pins]
lappend figures {*}[slack_figures insert]

# New flops' clock arrival against the registers' mean
foreach clock {clk fclk} {
  set latencies [clock_register_latencies $clock slow]
  set values [dict values $latencies]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set own {}
  dict for {pin latency} $latencies {
    if {[string match $prefix.* $pin]} {
      lappend own $latency
    }
  }
  if {[llength $own]} {
    lappend figures {*}[print_figures insert [list \
      ${clock}_new_latency_min_ps [ps [tcl::mathfunc::min {*}$own]] \
      ${clock}_new_latency_max_ps [ps [tcl::mathfunc::max {*}$own]] \
      ${clock}_latency_mean_ps [ps $mean]]]
  }
}

# REPORTS
set fill_masters {}
dict for {name entry} $start {
  if {[dict exists $removed_fill $name]} {
    dict incr fill_masters [lindex $entry 4]
  }
}
set stream [open $reports/8_1_insert_cells.txt w]
puts $stream "added [llength $new_insts]"
dict for {type count} $added_types {
  puts $stream "added $type $count"
}
puts $stream "flops [llength $new_flops]"
puts $stream "clock_gates [llength $new_gates]"
puts $stream "fill_removed [dict size $removed_fill]"
dict for {type count} $fill_masters {
  puts $stream "fill_removed $type $count"
}
puts $stream "start_cells_moved [llength $moved]"
foreach {chain count} $lengths_before {
  puts $stream "chain $chain [dict get $lengths_after $chain] was $count"
}
close $stream

set stream [open $build/8_1_insert_cells.txt w]
foreach inst $new_insts {
  puts $stream [$inst getName]
}
close $stream

# The fill taken out, with its place, for the search of pins without access
set stream [open $build/8_1_insert_fill.txt w]
dict for {name entry} $start {
  if {[dict exists $removed_fill $name]} {
    puts $stream "$name [lrange $entry 0 1] [lindex $entry 4]"
  }
}
close $stream

set stream [open $build/8_1_insert_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $stream $name
}
close $stream
puts "eco insert: [dict size $changed_nets] start nets changed"

write_figures $reports/8_1_insert_figures.txt $figures
write_db $build/8_1_insert.odb
