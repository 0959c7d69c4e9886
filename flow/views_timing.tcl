source flow/views_libraries.tcl
set_thread_count $::env(THREADS)
set start [clock seconds]
set corner $::env(VIEW_CORNER)

# One corner a session. With several scenes loaded, the fast corner's
# figures come out of the slow corner's libraries.
read_corner_libraries $corner
read_db $::env(VIEW_DB)

# Port delays count from the ideal clock edge at the clock port, as in the
# chip's SDC. The SDC copy has no set_driving_cell, because the chip puts its
# own driver on every pin of the model.
set ::clock_tree_built 0
read_sdc_strictly $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# OpenSTA keeps the load that an output port had when its net was first
# reduced as a floor for every later set_load, so the sweep below starts the
# outputs from no load before anything is timed.
set_load 0 [all_outputs]

read_spef $::env(VIEW_SPEF)
require_parasitics

# CHIP DERATE
# The chip's timer applies its cell derate to the model's clock-to-output
# arcs but not to its setup and hold arcs, so the delay arcs are divided by
# it below. The SDC's own figures are the chip's.
set sdc_text [read [set stream [open $::env(VIEW_SDC)]]]
close $stream
set derate {}
foreach {line side factor} [regexp -all -inline -line {^set_timing_derate -(early|late) ([0-9.]+) -cell_delay\s*$} $sdc_text] {
  dict set derate $side $factor
}
if {[dict size $derate] != 2} {
  error "views: the SDC sets no global early and late cell derate"
}

# The setup arc of a port under set_max_delay leaves out the clock insertion,
# which holds only while every such exception ignores the clock latency.
foreach line [regexp -all -inline -line {^set_(?:max|min)_delay .*$} $sdc_text] {
  if {![string match "*-ignore_clock_latency*" $line]} {
    error "views: the model has no arc for a path delay with clock latency ($line)"
  }
}

# PORTS
# Every arc is written for the rising clock edge at time 0.
set clock_ports {}
foreach clock [all_clocks] {
  if {[lindex [$clock waveform] 0] != 0.0 || [llength [all_registers -fall_clock $clock]] \
        || [llength [all_registers -clock $clock -level_sensitive]]} {
    error "views: clock [get_name $clock] has a falling or late edge, or latches"
  }
  foreach source [get_property $clock sources] {
    dict set clock_ports [get_full_name $source] [get_name $clock]
  }
}

proc port_net {name} {
  set pin [sta::find_pin $name]
  set net [$pin net]
  if {$net eq "NULL"} {
    set net [[$pin term] net]
  }
  return $net
}

# The supply ports become the model's power pins.
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set net [port_net $name]
  if {[dict exists $clock_ports $name] || ($net ne "NULL" && ([$net is_power] || [$net is_ground]))} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}

proc clock_port {clock} {
  return [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
}

# INPUT REFERENCES
# A setup arc is the derated data delay plus the register's setup time less
# the capture clock's insertion, and a hold arc is the hold time plus the
# insertion less the data delay. The sweep reads port slacks alone, so one
# path a port and side gives the rest of its required time: the capture edge,
# the uncertainty and the insertion, which a set_max_delay here leaves out.
proc record_reference {end side} {
  upvar #0 reference reference
  set name [get_full_name [get_property $end startpoint]]
  if {[$end target_clk] eq "NULL"} {
    return
  }

  # frst_n also feeds a synchronizer on clk. That bound is a crossing, timed
  # in the block's own sign-off, and the model keeps the port's own clock.
  set start_clock [get_property $end startpoint_clock]
  if {[$end is_path_delay] && $start_clock ne "" && [get_name $start_clock] ne [get_name [$end target_clk]]} {
    return
  }
  set insertion [expr {[$end is_path_delay] ? 0.0 : [$end target_clk_delay] * 1e12}]
  set required [expr {[$end data_required_time] * 1e12}]
  set margin [expr {[$end margin] * 1e12}]
  set offset [expr {$side eq "max" ? $required + $margin - $insertion : $margin + $insertion - $required}]
  set clock [get_name [$end target_clk]]
  if {[dict exists $reference $name $side]} {
    lassign [dict get $reference $name $side] known_clock known_offset
    if {$known_clock ne $clock || abs($known_offset - $offset) > 0.01} {
      error "views: $name reaches registers of $known_clock and $clock, or with two clock relations"
    }
  }
  dict set reference $name $side [list $clock $offset]
}

# Path ends last only until the next search, so each is read at once.
set reference {}
foreach side {max min} {
  foreach end [find_timing_paths -from $inputs -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    record_reference $end $side
  }
  foreach port $inputs {
    if {![dict exists $reference [get_full_name $port] $side] && [get_property $port slack_$side] ni {INF -INF}} {
      foreach end [find_timing_paths -from $port -path_delay $side] {
        record_reference $end $side
      }
    }
  }
}
foreach port $inputs {
  foreach side {max min} {
    if {[get_property $port slack_$side] ni {INF -INF} && ![dict exists $reference [get_full_name $port] $side]} {
      error "views: [get_full_name $port] reaches no clocked endpoint"
    }
  }
}
puts "views: [dict size $reference] timed inputs of [llength $inputs] at [expr {[clock seconds] - $start}] s"

# CLOCK TREE
# Shortest and longest insertion to the edge-triggered registers, for the
# chip's clock tree synthesis. The timer itself does not use them.
set insertion {}
foreach {name clock} $clock_ports {
  set early {}
  set late {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
  }
  if {![llength $late]} {
    error "views: clock $clock reaches no register"
  }
  dict set insertion $name [list [expr {[tcl::mathfunc::min {*}$early] / [dict get $derate early]}] \
    [expr {[tcl::mathfunc::max {*}$late] / [dict get $derate late]}]]
}

# SWEEP
# Each clock transition is timed with every pair of data transition and
# output load. Inputs and outputs share no path, so one sweep serves both.
set clock_transitions {5 10 20 40 80}
set data_transitions {2 5 10 20 40 80 160}
set loads {1 2 4 8 16 32 64}

foreach clock_transition $clock_transitions {
  set_input_transition $clock_transition [get_ports [dict keys $clock_ports]]
  foreach data_transition $data_transitions load $loads {
    set_input_transition $data_transition $inputs
    set_load $load $outputs

    # Setup and hold constraints
    dict for {name sides} $reference {
      set port [get_ports $name]
      set pin [sta::find_pin $name]
      dict for {side clock_offset} $sides {
        lassign $clock_offset clock offset
        set related($name) [clock_port $clock]
        foreach rf {rise fall} {
          set slack [get_property $port slack_${side}_$rf]
          set arrival [get_property $pin arrival_${side}_$rf]
          if {$slack in {INF -INF}} {
            set value none
          } elseif {$side eq "max"} {
            set value [expr {$offset - $slack - $arrival}]
          } else {
            set value [expr {$offset - $slack + $arrival}]
          }
          lappend figure($name,$side,$rf) $value
        }
      }
    }

    # Clock to output
    foreach side {max min} {
      foreach rf {rise fall} {
        foreach end [find_timing_paths -${rf}_to $outputs -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
          set name [get_full_name [get_property $end endpoint]]
          set clock [get_name [get_property $end startpoint_clock]]
          if {[info exists related($name)] && $related($name) ne [clock_port $clock]} {
            error "views: $name is launched by two clocks"
          }
          set related($name) [clock_port $clock]
          set delay [expr {[$end data_arrival_time] * 1e12 / [dict get $derate [expr {$side eq "max" ? "late" : "early"}]]}]
          lappend figure($name,$side,$rf) [list $delay [get_property [get_ports $name] slew_${side}_$rf]]
        }
      }
    }
  }
  puts "views: swept clock transition $clock_transition ps at [expr {[clock seconds] - $start}] s"
}

# LIBERTY MODEL
proc table_values {values columns} {
  set rows {}
  for {set first 0} {$first < [llength $values]} {incr first $columns} {
    lappend rows "\"[join [lmap value [lrange $values $first [expr {$first + $columns - 1}]] {format %.3f $value}] {, }]\""
  }
  return [join $rows ", \\\n            "]
}

proc liberty_index {values} {
  return "\"[join [lmap value $values {format %.3f $value}] {, }]\""
}

proc net_capacitance {name} {
  set net [port_net $name]
  if {$net eq "NULL"} {
    return 0.0
  }
  return [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
}

set timed_pins 0
set columns [llength $data_transitions]
set model $::env(VIEW_DIR)/sce_$corner.lib
set library [open $model.tmp w]

# Header
set kit_library [lsearch -inline [corner_liberty_files $corner] *SEQ_RVT*]
set kit_text [read [set stream [open $kit_library]]]
close $stream
foreach key {nom_process nom_temperature nom_voltage} {
  if {![regexp -line "^\\s*$key\\s*:\\s*(\[0-9.\]+)" $kit_text -> nominal($key)]} {
    error "views: $kit_library has no $key"
  }
}
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set area [expr {double([$die dx]) * [$die dy] / $micron / $micron}]

puts $library "library (sce_$corner) {
  delay_model : table_lookup;
  time_unit : \"1ps\";
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  pulling_resistance_unit : \"1kohm\";
  leakage_power_unit : \"1nW\";
  capacitive_load_unit (1, ff);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  nom_process : $nominal(nom_process);
  nom_temperature : $nominal(nom_temperature);
  nom_voltage : $nominal(nom_voltage);
  voltage_map (VDD, $nominal(nom_voltage));
  voltage_map (VSS, 0);

  lu_table_template (constraint_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ([liberty_index $clock_transitions]);
    index_2 ([liberty_index $data_transitions]);
  }
  lu_table_template (delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ([liberty_index $clock_transitions]);
    index_2 ([liberty_index $loads]);
  }"

# Bus types
set buses {}
foreach port [concat [get_ports [dict keys $clock_ports]] $inputs $outputs] {
  set name [get_full_name $port]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
  }
}
dict for {bus bits} $buses {
  set high [tcl::mathfunc::max {*}$bits]
  set low [tcl::mathfunc::min {*}$bits]
  puts $library "  type (${bus}_bus) {
    base_type : array;
    data_type : bit;
    bit_width : [expr {$high - $low + 1}];
    bit_from : $high;
    bit_to : $low;
    downto : true;
  }"
}

puts $library "
  cell (sce) {
    area : [format %.3f $area];
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }"

# Pins
set groups {}
foreach port [concat [get_ports [dict keys $clock_ports]] $inputs $outputs] {
  set name [get_full_name $port]
  set group $name
  regexp {^(.+)\[\d+\]$} $name -> group
  dict lappend groups $group $port
}

dict for {group ports} $groups {
  set direction [get_property [lindex $ports 0] direction]
  set indent "    "
  if {[dict exists $buses $group]} {
    puts $library "    bus ($group) \{\n      bus_type : ${group}_bus;\n      direction : $direction;"
    set indent "      "
  }
  foreach port $ports {
    set name [get_full_name $port]
    puts $library "$indent  pin (\"$name\") \{\n$indent    direction : $direction;"
    if {$direction eq "input"} {
      puts $library "$indent    capacitance : [format %.4f [net_capacitance $name]];"
    }

    # Clock pin
    if {[dict exists $clock_ports $name]} {
      lassign [dict get $insertion $name] early late
      puts $library "$indent    clock : true;"
      foreach {type value} [list min_clock_tree_path $early max_clock_tree_path $late] {
        puts $library "$indent    timing () {
$indent      timing_type : $type;
$indent      timing_sense : positive_unate;
$indent      cell_rise (scalar) { values (\"[format %.3f $value]\"); }
$indent      cell_fall (scalar) { values (\"[format %.3f $value]\"); }
$indent    }"
      }
    }

    # Setup and hold arcs
    if {$direction eq "input"} {
      foreach {side type} {max setup_rising min hold_rising} {
        if {![info exists figure($name,$side,rise)]} {
          continue
        }
        set tables {}
        foreach rf {rise fall} {
          set values $figure($name,$side,$rf)
          if {[lsearch -exact $values none] < 0} {
            append tables "\n$indent      ${rf}_constraint (constraint_template) {\n$indent        values ([table_values $values $columns]);\n$indent      }"
          } elseif {[llength [lsearch -all -exact $values none]] != [llength $values]} {
            error "views: $name has a $type arc at some transitions only"
          }
        }
        if {$tables ne ""} {
          puts $library "$indent    timing () {\n$indent      related_pin : \"$related($name)\";\n$indent      timing_type : $type;$tables\n$indent    }"
          incr timed_pins
        }
      }
    }

    # Clock-to-output arcs
    # A timer keeps only one of two timing groups with the same pins, type
    # and edges. The latest rise and fall share one group, and the earliest
    # rise and the earliest fall get one each. The timer takes the later arc
    # for setup and the earlier for hold, so no earliest figure may lie above
    # the latest.
    if {$direction eq "output"} {
      foreach rf {rise fall} {
        if {[info exists figure($name,max,$rf)] && [info exists figure($name,min,$rf)]} {
          foreach late $figure($name,max,$rf) early $figure($name,min,$rf) {
            if {[lindex $early 0] > [lindex $late 0] + 0.001} {
              error "views: the earliest $rf at $name lies above the latest once divided by the derates"
            }
          }
        }
      }
      foreach {side edges} {max {rise fall} min rise min fall} {
        set tables {}
        foreach rf $edges {
          if {![info exists figure($name,$side,$rf)]} {
            continue
          }
          set pairs $figure($name,$side,$rf)
          if {[llength $pairs] != [llength $clock_transitions] * $columns} {
            error "views: $name has a clock-to-output arc at some loads only"
          }
          set delays [lmap pair $pairs {lindex $pair 0}]
          set slews [lmap pair $pairs {lindex $pair 1}]
          append tables "\n$indent      cell_$rf (delay_template) {\n$indent        values ([table_values $delays $columns]);\n$indent      }"
          append tables "\n$indent      ${rf}_transition (delay_template) {\n$indent        values ([table_values $slews $columns]);\n$indent      }"
        }
        if {$tables ne ""} {
          puts $library "$indent    timing () {\n$indent      related_pin : \"$related($name)\";\n$indent      timing_type : rising_edge;$tables\n$indent    }"
          incr timed_pins
        }
      }
    }
    puts $library "$indent  \}"
  }
  if {[dict exists $buses $group]} {
    puts $library "    \}"
  }
}
puts $library "  }\n}"
close $library
file rename -force $model.tmp $model
puts "views: wrote $model with $timed_pins arcs ([file size $model] bytes)"
