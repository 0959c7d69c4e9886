# Sorts the hold buffers of a database by the endpoint that each chain of
# them serves and by the clock gates of the launching and capturing
# registers. Usage: HOLD_DB=path openroad -exit scripts/hold_buffers.tcl

read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_hold {inst} {
  string match hold* [$inst getName]
}

# CLOCK BRANCH
# The clock gate or root that a register's clock pin hangs from, through the
# tree's buffers.
proc clock_branch {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    return none
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return [$driver getName]
    }
    set net [$input getNet]
  }
  return unknown
}

# Plain buffers and inverters between a hold buffer and its endpoint are
# walked through. A chain that ends on a gate is counted as logic.
proc endpoint_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  for {set depth 0} {$depth < 20 && [regexp {^(BUF|INV|HB)} [$master getName]]} {incr depth} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      return dangling
    }
    if {[llength [$net getBTerms]]} {
      return port
    }
    set loads {}
    foreach candidate [$net getITerms] {
      if {[$candidate isInputSignal]} {
        lappend loads $candidate
      }
    }
    if {[llength $loads] != 1} {
      return fanout
    }
    set iterm [lindex $loads 0]
    set inst [$iterm getInst]
    set master [$inst getMaster]
  }
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} {
    if {$pin eq "SI"} {
      return scan_hop
    }
    if {[string match *rst* [$inst getName]] || [string match *reset* [$inst getName]]} {
      return reset
    }
    if {[string match *halo* [$inst getName]]} {
      return halo_register
    }
    return functional_d
  }
  return logic
}

# CHAINS
# Each hold buffer whose input is not driven by another hold buffer starts a
# chain. The chain's sinks are the first pins past the last hold buffer.
set counts [dict create]
set buffers [dict create]
set branch_pairs [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  set input_net [[$inst findITerm A] getNet]
  set from_hold 0
  set source ""
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} {
      if {[is_hold [$iterm getInst]]} {
        set from_hold 1
      } else {
        set source [$iterm getInst]
      }
    }
  }
  if {$from_hold} {
    continue
  }

  # Walk forward through the chain.
  set frontier [list $inst]
  set chain 0
  set sinks {}
  while {[llength $frontier]} {
    set next {}
    foreach buffer $frontier {
      incr chain
      set net [[$buffer findITerm Y] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          if {[is_hold [$iterm getInst]]} {
            lappend next [$iterm getInst]
          } else {
            lappend sinks $iterm
          }
        }
      }
      if {[llength [$net getBTerms]]} {
        lappend sinks port
      }
    }
    set frontier $next
  }
  set classes {}
  foreach sink $sinks {
    if {$sink eq "port"} {
      lappend classes port
    } else {
      lappend classes [endpoint_class $sink]
    }
  }
  set class [lindex [lsort -unique $classes] 0]
  if {[llength [lsort -unique $classes]] > 1} {
    set class mixed
  }
  dict incr counts $class
  dict incr buffers $class $chain
  if {$class eq "scan_hop" && $source ne "" && [llength $sinks] == 1} {
    set launch [clock_branch $source]
    set capture [clock_branch [[lindex $sinks 0] getInst]]
    set same [expr {$launch eq $capture ? "same" : "different"}]
    dict incr branch_pairs $same
    dict incr branch_pairs "${same}_buffers" $chain
  }
}

puts "hold buffers: $total"
puts [format "%-16s %8s %8s" class chains buffers]
foreach class [lsort [dict keys $counts]] {
  puts [format "%-16s %8d %8d" $class [dict get $counts $class] [dict get $buffers $class]]
}
puts "scan hops by clock branch of launch and capture registers:"
dict for {key value} $branch_pairs {
  puts "  $key $value"
}
