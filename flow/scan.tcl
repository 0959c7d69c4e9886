# SCAN FLOP SWAP

# Synthesis maps every register to DFFHQNx1..x3, whose scan twin SDFHx1..x3 has
# the same CLK, D and QN pins, so the swap keeps the instance name and its nets.
proc scan_swap_flops {} {
  set block [ord::get_db_block]
  set scan_enable [$block findNet scan_en]
  if {$scan_enable eq "NULL"} {
    error "scan: the netlist has no scan_en net"
  }

  set swapped 0
  set already 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^SDFHx[1-4]_} $master_name]} {
      incr already
      continue
    }
    if {[regexp {^ICGx} $master_name]} {
      continue
    }
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
      if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
        error "scan: [$inst getName] is a $master_name, which has no scan twin"
      }
      continue
    }

    set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops, $already already scan flops"
}

# CLOCK DOMAINS

# The clock port behind a register's clock pin, through clock gates and buffers.
proc scan_clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if {[regexp {^ICGx} $driver_master]} {
      set net [[$driver_inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKBUF|HB[0-9])} $driver_master]} {
      set net [[$driver_inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The clock branch that a register hangs from before the tree is built: the
# clock gate that drives it, the halo port register tree, or the root.
proc scan_clock_branch {inst halo_registers} {
  if {[dict exists $halo_registers [$inst getName]]} {
    return halo
  }
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return root
    }
    if {[regexp {^ICGx} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  return root
}

# CHAIN STITCHING

# Chains follow a serpentine through the placed registers: bands about two
# register pitches tall, run east and west in turn, then cut into equal chains.
proc scan_order {insts band} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Branches follow the same serpentine, each placed by its registers' centroid.
proc scan_branch_order {branches band} {
  set keyed {}
  dict for {branch members} $branches {
    set x 0.0
    set y 0.0
    foreach inst $members {
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $branch]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Returns the net on a register's QN, creating one where the register drives nothing.
proc scan_output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties scan_out low. Moving the port to the chain's last register
# leaves the tie and its buffers without loads, so they are removed.
proc scan_release_tie {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]]} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads} {
      continue
    }
    odb::dbNet_destroy $net
    foreach driver $drivers {
      set driver_master [[$driver getMaster] getName]
      if {![regexp {^(TIELO|TIEHI|BUF|HB[0-9])} $driver_master]} {
        error "scan: scan_out was driven by [$driver getName] ($driver_master), not by a tie"
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend pending [$iterm getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
  }
}

proc scan_stitch_chains {chain_counts first_stage_pattern halo_registers} {
  set block [ord::get_db_block]
  set domains {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFHx} [[$inst getMaster] getName]]} {
      continue
    }
    set port [scan_clock_port $inst]
    if {![dict exists $chain_counts $port]} {
      error "scan: [$inst getName] is clocked by '$port', which has no chains"
    }
    dict lappend domains $port $inst
  }

  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set chain 0
  foreach {port count} $chain_counts {
    if {![dict exists $domains $port]} {
      error "scan: no scan register is clocked by $port"
    }
    set insts [dict get $domains $port]
    set band [expr {max(1, int(2.0 * sqrt($core_area / [llength $insts])))}]

    # A hop between registers on different clock branches sees the skew
    # between the branches, and run 6 needed over 1,400 hold buffers on such
    # hops. Each branch's registers therefore follow each other in the
    # chain, branch after branch, and only the joins cross branches.
    set branches {}
    foreach inst $insts {
      dict lappend branches [scan_clock_branch $inst $halo_registers] $inst
    }
    set ordered {}
    foreach branch [scan_branch_order $branches $band] {
      lappend ordered {*}[scan_order [dict get $branches $branch] $band]
    }
    puts "scan: [dict size $branches] clock branches on $port"
    set total [llength $ordered]

    for {set i 0} {$i < $count} {incr i} {
      set first [expr {$i * $total / $count}]
      set last [expr {($i + 1) * $total / $count - 1}]
      set members [lrange $ordered $first $last]

      # A chain never ends on a synchronizer's first stage, whose output must
      # reach only the second stage in functional mode.
      set end [expr {[llength $members] - 1}]
      while {$end > 0 && [regexp $first_stage_pattern [[lindex $members $end] getName]]} {
        incr end -1
      }
      if {$end < 0 || [regexp $first_stage_pattern [[lindex $members $end] getName]]} {
        error "scan: chain $chain holds only synchronizer first stages"
      }
      set tail [lindex $members $end]
      set members [linsert [lreplace $members $end $end] end $tail]

      set scan_in [$block findBTerm "scan_in\[$chain\]"]
      set scan_out [$block findBTerm "scan_out\[$chain\]"]
      if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan: no scan_in or scan_out port for chain $chain"
      }
      set in_net [$scan_in getNet]
      if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $in_net
      }

      set previous $in_net
      foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net $inst]
      }

      set tie_net [$scan_out getNet]
      $scan_out disconnect
      $scan_out connect $previous
      if {$tie_net ne "NULL"} {
        scan_release_tie $tie_net
      }

      puts "scan: chain $chain on $port, [llength $members] registers, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
      incr chain
    }
  }
}
