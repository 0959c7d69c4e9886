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

# In the shift and capture modes rst_n and frst_n are timed like the other
# inputs, with no delay after the mean clock arrival, and their paths into the
# reset synchronizers' first stages then need hold repair. Once the tree is
# built the flow gives them that hold check in its own timing too.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  unset_path_exceptions -hold -from [get_ports {rst_n frst_n}]
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports rst_n]
  set_input_delay {*}[at_mean_arrival fclk] -min 0 [get_ports frst_n]
}

# Without a fanout bound the repair strings the buffers of scan_en, which
# reaches every register, into one long chain instead of a tree.
set_max_fanout 32 [current_design]

source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
