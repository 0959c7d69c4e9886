set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
sta::set_thread_count $threads

# The kit's Liberty has timing groups on some output pins, which OpenSTA
# reports once for each arc and then ignores.
suppress_msg 1212

# LIBRARIES
# The first Liberty read sets the units, so the kit's cells (ps, fF) come
# before the macros (ns, pF).
set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir build/sce
if {[info exists ::env(BUILD)]} {
  set out_dir $::env(BUILD)
}
foreach lib [lsort [glob $out_dir/lib/*.lib]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# NETLIST
read_verilog $out_dir/1_synth.v
link_design sce

# CONSTRAINTS
# A name in the SDC that matches nothing is only a warning in OpenSTA, so the
# messages are captured and any such warning fails the run.
sta::redirect_string_begin
read_sdc constraints/sce_func.sdc
set messages [sta::redirect_string_end]
puts -nonewline $messages
set unmatched [regexp -all -line {^Warning( [0-9]+)?: .*not found} $messages]

# REPORTS
set report $out_dir/reports/synth_timing.txt
report_checks -path_delay max -group_path_count 30 -format end > $report
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -format end >> $report
report_tns -digits 1 >> $report
report_wns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# SETUP CHECK
set clean [check_setup -verbose]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "synth_timing: worst setup slack %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$unmatched || !$clean} {
  puts "synth_timing: FAIL, $unmatched unmatched names, check_setup [expr {$clean ? "clean" : "not clean"}]"
  exit 1
}
puts "synth_timing: PASS"
