source flow/views_libraries.tcl
set corner $::env(CHECK_CORNER)
read_corner_libraries $corner

# DESIGN
if {$::env(CHECK_SIDE) eq "block"} {
  read_verilog $::env(CHECK_NETLIST)
  link_design sce
} else {
  read_liberty $::env(CHECK_MODEL)
  read_verilog $::env(CHECK_WRAPPER)
  link_design sce_wrapper
}

# CONSTRAINTS

# Both sides read the SDC with ideal clocks, so that every port delay counts
# from the clock edge at the clock port. In the wrapper the model's clock pin
# is the only register, and the flat block's mean register arrival would
# shift its ports by the insertion delay.
set ::clock_tree_built 0
read_sdc_strictly $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# A nominal run leaves out the derates on both sides, which shows what the
# model loses apart from on-chip variation.
if {$::env(CHECK_NOMINAL)} {
  unset_timing_derate
}

if {$::env(CHECK_SIDE) eq "block"} {
  read_spef $::env(CHECK_SPEF)
  require_parasitics
}

# PORT FIGURES

# The worst setup and hold slack through each port. The slack of a port that
# reaches no endpoint reads as minus its delay, and that of a port under case
# analysis as 0, so neither is taken without a path.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc port_slack {port direction side} {
  if {$direction eq "input"} {
    set reach [llength [get_fanout -from $port -endpoints_only -flat]]
  } else {
    set reach [llength [get_fanin -to $port -startpoints_only -flat]]
  }
  set slack [get_property $port slack_$side]
  if {!$reach || $slack in {INF -INF}} {
    return none
  }
  if {$slack == 0.0} {
    set endpoint [expr {$direction eq "input" ? "-from" : "-to"}]
    if {![llength [find_timing_paths $endpoint $port -path_delay $side]]} {
      return none
    }
  }
  return [format %.2f $slack]
}

set stream [open $::env(CHECK_OUT) w]
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  foreach {check side} {setup max hold min} {
    puts $stream "$name $direction $check [port_slack $port $direction $side]"
  }
  incr count
}
close $stream
puts "views check: $::env(CHECK_SIDE) at $::env(CHECK_CORNER), $count ports in $::env(CHECK_OUT)"
