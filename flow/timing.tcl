# A name in the SDC that matches nothing is only a warning in OpenSTA, so the
# messages are captured and such a warning stops the stage.
sta::redirect_string_begin
read_sdc $::env(SDC)
set sdc_messages [sta::redirect_string_end]
puts -nonewline $sdc_messages
if {[regexp -line {^Warning: .*not found.*$} $sdc_messages unmatched]} {
  error "timing: the SDC names something that does not exist ($unmatched)"
}

# scan_en stays free in the flow, so that the scan paths into SI are timed
# and get hold repair. Sign-off holds it by case analysis in each mode.
# scan_en carries an input delay on each clock, and the pairs that cross
# domains are no paths of any mode.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_clocks fclk] -through [get_ports scan_en] -to [get_clocks clk]
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks fclk]

# scan_en changes only in test, where the clocks run at 10 ns, so its own
# paths get ten clk periods for setup and keep their hold check on the edge.
set_multicycle_path -setup 10 -from [get_ports scan_en]
set_multicycle_path -hold 9 -from [get_ports scan_en]

# Without a fanout bound the repair strings the buffers of scan_en, which
# reaches every register, into one long chain instead of a tree.
set_max_fanout 32 [current_design]

source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
