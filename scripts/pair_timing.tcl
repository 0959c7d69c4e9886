set side $::env(PAIR_SIDE)
set corner $::env(PAIR_CORNER)
set output $::env(PAIR_FIGURES)
file delete -force $output

# DESIGN
# The model side needs no cell library, since the pair has no cell of its own.
if {$side eq "model"} {
  read_liberty $::env(PAIR_MODEL)
  read_verilog $::env(PAIR_NETLIST)
  link_design sce_pair
} elseif {$side eq "flat"} {
  source flow/views_libraries.tcl
  read_corner_libraries $corner
  read_verilog $::env(PAIR_BLOCK_NETLIST)
  read_verilog $::env(PAIR_NETLIST)
  link_design sce_pair
} else {
  error "pair timing: unknown side $side"
}

# Every figure is in picoseconds, whatever unit the models were written in.
set_cmd_units -time ps -capacitance fF

# PARASITICS
if {$side eq "flat"} {
  foreach instance {u_west u_east} {
    read_spef -path $instance $::env(PAIR_SPEF)
  }

  # The timer keeps one parasitic network for each top net, so a net that
  # leaves both copies keeps only the last copy's half. The joined networks
  # of the clock and the halo nets are therefore read last, over them.
  read_spef $::env(PAIR_JOINED_SPEF)

  # A joined net must reach its driver and every load. The timer lists a
  # missing load, but a net whose network lacks its driver only shows as a
  # net without wire capacitance.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation -> missing partial]} {
    error "pair timing: unreadable parasitic annotation report"
  }
  puts "pair timing: $missing unannotated and $partial partly annotated drivers"
  set unannotated [regexp -all -inline -line {^ \S+$} $annotation]
  foreach net [concat [get_nets clk] [get_nets {west_halo_e_* east_halo_w_*}]] {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[get_full_name $net] eq "clk"} {
      set drivers [get_ports clk]
    }
    foreach driver $drivers {
      if {" [get_full_name $driver]" in $unannotated} {
        error "pair timing: the joined net [get_full_name $net] misses a load"
      }
    }
    sta::redirect_string_begin
    report_net -digits 6 [get_full_name $net]
    set report [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.eE+-]+)} $report -> wire] || $wire <= 0} {
      error "pair timing: the joined net [get_full_name $net] has no wire capacitance"
    }
  }
  puts "pair timing: clk and [llength [get_nets {west_halo_e_* east_halo_w_*}]] joined halo nets carry parasitics"
}

# CLOCK
# One chip clock reaches both copies' clk pins from an ideal driver, as the
# models assume. The copies' clk pins may arrive up to the allowed skew apart
# in either order, so the skew is added to the uncertainty of every check.
set skew $::env(PAIR_SKEW)
create_clock -name clk -period 941 [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup [expr {28 + $skew}] [get_clocks clk]
set_clock_uncertainty -hold [expr {8 + $skew}] [get_clocks clk]

# MODE
set_case_analysis 0 [get_ports {west_test_mode east_test_mode west_scan_en east_scan_en}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
if {$side eq "flat"} {
  set macros [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
  set_timing_derate -early 0.90 -cell_delay $macros
  set_timing_derate -late 1.10 -cell_delay $macros
}

# HALO PATHS
# Each joined net is named after its sender's pin. A path through the net
# ends in the receiver, so it is found through the receiver's loads: the
# model's pin, or the leaf pins behind the flat copy's port.
proc receiver_loads {side receiver port} {
  if {$side eq "model"} {
    return [get_pins $receiver/$port]
  }
  return [get_pins -quiet -of_objects [get_nets $receiver/$port] -filter "direction == input"]
}

proc path_figures {loads delay} {
  set paths [find_timing_paths -through $loads -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return {none - -}
  }
  set path [lindex $paths 0]
  return [list [format %.2f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set links {
  west_to_east u_west u_east {halo_e_tx_data halo_e_tx_valid halo_e_rx_credit}
  east_to_west u_east u_west {halo_w_tx_data halo_w_tx_valid halo_w_rx_credit}
}
set partners {halo_e_tx halo_w_rx halo_e_rx halo_w_tx halo_w_tx halo_e_rx halo_w_rx halo_e_tx}

set stream [open $output.part w]
puts $stream "side $side corner $corner skew_ps $skew"
set worst {}
foreach {link sender receiver ports} $links {
  foreach port $ports {
    regexp {^(halo_[we]_[tr]x)_(\w+)$} $port -> channel signal
    set receiver_port "[dict get $partners $channel]_$signal"
    set width [llength [get_pins $sender/$port*]]
    for {set bit 0} {$bit < $width} {incr bit} {
      set suffix [expr {$width > 1 ? "\[$bit\]" : ""}]
      set net "[string range $sender 2 end]_$port$suffix"
      set loads [receiver_loads $side $receiver $receiver_port$suffix]
      if {![llength $loads]} {
        puts $stream "path $link $net $sender/$port$suffix $receiver/$receiver_port$suffix loads 0 setup none - - hold none - -"
        continue
      }
      set line "path $link $net $sender/$port$suffix $receiver/$receiver_port$suffix loads [llength $loads]"
      foreach {check delay} {setup max hold min} {
        set figures [path_figures $loads $delay]
        append line " $check [join $figures { }]"
        set slack [lindex $figures 0]
        if {$slack ne "none" && (![dict exists $worst $link $check] || $slack < [lindex [dict get $worst $link $check] 0])} {
          dict set worst $link $check [list $slack $loads]
        }
      }
      puts $stream $line
    }
  }
}

# WORST PATHS
dict for {link checks} $worst {
  dict for {check figures} $checks {
    lassign $figures slack loads
    puts "pair timing: worst $check on $link at $corner from the $side side is $slack ps"
    report_checks -through $loads -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
      -format full_clock_expanded -fields {slew capacitance input_pin} -digits 2
  }
}
close $stream
file rename -force $output.part $output
puts "pair timing: $output"
