source flow/platform.tcl
source flow/figures.tcl

set output $::env(CLOCK_FIGURES)
file delete -force $output

read_db $::env(FINAL_ODB)
define_scene slow -liberty [lmap library [get_libs *] {get_name $library}]

# PARASITICS
# Without a SPEF the wires are estimated from placement, which serves only
# while the routed database does not exist yet. The check then fails.
if {$::env(FINAL_SPEF) eq "estimate"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef -corner slow $::env(FINAL_SPEF)
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# CLOCK SINKS
# A sink's latency is midway between the early and late arrival of its
# active edge, as sign-off measures it. Registers and SRAM clock pins count.
set latencies [clock_register_latencies clk slow]
set sinks [dict values $latencies]
set macro_count 0
foreach pin [clock_macro_pins] {
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {[dict exists $arrival clk slow]} {
    lappend sinks [dict get $arrival clk slow]
    incr macro_count
  }
}
set earliest [tcl::mathfunc::min {*}$sinks]
set latest [tcl::mathfunc::max {*}$sinks]
set figures [list \
  clock_registers [dict size $latencies] \
  clock_macros $macro_count \
  clock_insertion_ps [ps $latest] \
  clock_earliest_ps [ps $earliest] \
  clock_skew_ps [ps [expr {$latest - $earliest}]]]

# HALO PORT REGISTERS
set halo_spread [clock_spread $latencies [clock_port_registers halo_*]]
if {[llength $halo_spread]} {
  lassign $halo_spread halo_low halo_high halo_count
  lappend figures \
    halo_registers $halo_count \
    halo_earliest_ps [ps $halo_low] \
    halo_latest_ps [ps $halo_high] \
    halo_spread_ps [ps [expr {$halo_high - $halo_low}]]
} else {
  lappend figures halo_registers 0
}

set stream [open $output w]
foreach {name value} $figures {
  puts "figure $name $value"
  puts $stream "$name $value"
}
close $stream
