# CLOCKS
# Both clocks come from the tester at 10 ns in shift and capture.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name fclk -period 10000 [get_ports fclk]
set_clock_uncertainty -setup 28 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros come with a typical view only, so their arcs get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set fclk_arrival [at_mean_arrival fclk]

# CLK PORTS
# Every port gets 30% of the 10 ns period. In test mode rst_n drives the
# internal reset directly, so it is timed like any other input.
set clk_inputs [get_ports {in_data* in_valid in_last out_ready halo_*_rx_data* halo_*_rx_valid halo_*_tx_credit rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_arrival -max 3000 $clk_inputs
set_input_delay {*}$clk_arrival -min 0 $clk_inputs

set clk_outputs [get_ports {in_ready out_data* out_valid out_last halo_*_tx_data* halo_*_tx_valid halo_*_rx_credit scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_arrival -max 3000 $clk_outputs
set_output_delay {*}$clk_arrival -min 0 $clk_outputs

# FCLK PORTS
set fclk_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready frst_n scan_in[7]}]
set_input_delay {*}$fclk_arrival -max 3000 $fclk_inputs
set_input_delay {*}$fclk_arrival -min 0 $fclk_inputs

set fclk_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq scan_out[7]}]
set_output_delay {*}$fclk_arrival -max 3000 $fclk_outputs
set_output_delay {*}$fclk_arrival -min 0 $fclk_outputs

# SCAN ENABLE
set_input_delay {*}$clk_arrival -max 3000 [get_ports scan_en]
set_input_delay {*}$clk_arrival -min 0 [get_ports scan_en]
set_input_delay {*}$fclk_arrival -max 3000 [get_ports scan_en] -add_delay
set_input_delay {*}$fclk_arrival -min 0 [get_ports scan_en] -add_delay

# CLOCK CROSSING
# The two domains stay asynchronous in test, since their trees are not
# balanced against each other. As in functional mode, every register path
# between them is bounded to one clk period, latency aside, and has no hold
# check.
set_max_delay 941 -ignore_clock_latency -from [all_registers -clock fclk] -to [all_registers -clock clk]
set_false_path -hold -from [all_registers -clock fclk] -to [all_registers -clock clk]
set_max_delay 941 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock fclk]
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock fclk]
