# CLOCK TREE FIGURES

# A register's latency is the sign-off measure: midway between the early and
# the late arrival of its active edge. Macros are left out of the registers
# and reported on their own.
proc clock_register_latencies {clock scene} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $all $clock]} {
    error "clock figures: no register of $clock has a propagated latency"
  }
  set latencies {}
  dict for {pin corners} [dict get $all $clock] {
    dict set latencies [get_full_name $pin] [dict get $corners $scene]
  }
  return $latencies
}

# Registers whose data comes straight from an input or goes straight to an
# output, through combinational logic only. The callers leave the scan and
# reset controls out of the patterns, since those reach every register.
proc clock_port_registers {ports} {
  set registers {}
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
      lappend registers [get_full_name [get_cells -of_objects $pin]]
    }
  }
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne ""} {
        lappend registers [get_full_name $cell]
      }
    }
  }
  return [lsort -unique $registers]
}

# The clock pins of the macros, as the timer knows them.
proc clock_macro_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [get_pins -quiet "[$inst getName]/[$mterm getName]"]
      if {$pin ne "" && [get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# The database instance of a name that the timer gives, whose bus indices the
# database keeps escaped.
proc db_instance {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "no instance $name in the database"
  }
  return $inst
}

proc clock_spread {latencies registers} {
  set values {}
  foreach register $registers {
    foreach clock_pin [list $register/CLK $register/clk] {
      if {[dict exists $latencies $clock_pin]} {
        lappend values [dict get $latencies $clock_pin]
      }
    }
  }
  if {![llength $values]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]]
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Prints the figures of one clock at each scene and returns them as a list of
# name and value pairs, with times in ps.
proc clock_tree_figures {stage clock port_patterns halo_patterns} {
  set figures {}
  foreach scene [get_scenes *] {
    set latencies [clock_register_latencies $clock $scene]
    set values [dict values $latencies]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend figures ${clock}_${scene}_latency_max_ps [ps $high]
    lappend figures ${clock}_${scene}_latency_mean_ps [ps $mean]
    lappend figures ${clock}_${scene}_skew_ps [ps [expr {$high - $low}]]

    set port_spread [clock_spread $latencies [clock_port_registers $port_patterns]]
    if {[llength $port_spread]} {
      lassign $port_spread port_low port_high count
      set off [expr {max($port_high - $mean, $mean - $port_low)}]
      lappend figures ${clock}_${scene}_port_registers $count
      lappend figures ${clock}_${scene}_port_register_off_mean_ps [ps $off]
    }

    set halo_spread [clock_spread $latencies [clock_port_registers $halo_patterns]]
    if {[llength $halo_spread]} {
      lassign $halo_spread halo_low halo_high count
      lappend figures ${clock}_${scene}_halo_registers $count
      lappend figures ${clock}_${scene}_halo_spread_ps [ps [expr {$halo_high - $halo_low}]]
    }

    # Each macro clock pin against the registers' mean
    set macro_offsets {}
    foreach pin [clock_macro_pins] {
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {[dict exists $arrival $clock $scene]} {
        lappend macro_offsets [expr {[dict get $arrival $clock $scene] - $mean}]
      }
    }
    if {[llength $macro_offsets]} {
      lappend figures ${clock}_${scene}_macros_off_mean_min_ps [ps [tcl::mathfunc::min {*}$macro_offsets]]
      lappend figures ${clock}_${scene}_macros_off_mean_max_ps [ps [tcl::mathfunc::max {*}$macro_offsets]]
    }
  }
  return [print_figures $stage $figures]
}

proc print_figures {stage figures} {
  set named {}
  foreach {name value} $figures {
    puts "figure ${stage}_$name $value"
    lappend named ${stage}_$name $value
  }
  return $named
}

# SLACK FIGURES
proc slack_figures {stage} {
  set figures {}
  foreach scene [get_scenes *] {
    foreach {check side} {setup max hold min} {
      set path [lindex [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack -group_path_count 1] 0]
      lappend figures ${check}_wns_${scene}_ps [format %.1f [get_property $path slack]]
    }
  }
  lappend figures setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  lappend figures hold_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
  return [print_figures $stage $figures]
}

proc write_figures {path figures} {
  set stream [open $path w]
  foreach {name value} $figures {
    puts $stream "$name $value"
  }
  close $stream
}

# TIMING REPORTS

# Setup at SS and hold at FF, the worst paths of each group, and the
# electrical limits at both.
proc write_timing_reports {prefix} {
  report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > ${prefix}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > ${prefix}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > ${prefix}_electrical.rpt
  report_clock_latency -clocks {clk fclk} -scenes slow > ${prefix}_latency.rpt
}

# ROUTER MARKERS

# The router writes one violation per entry of its report, and no report when
# it found none.
proc count_route_markers {path} {
  set count 0
  if {[file exists $path]} {
    set stream [open $path]
    foreach line [split [read $stream] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $stream
  }
  return $count
}
