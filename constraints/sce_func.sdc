# CLOCKS
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name fclk -period 2500 [get_ports fclk]
set_clock_uncertainty -setup 28 [get_clocks fclk]
set_clock_uncertainty -hold 8 [get_clocks fclk]

# MODE
# Functional mode holds both scan controls low, which closes the reset bypass
# and the scan path of every clock gate.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
set_load 4 [get_ports {halo_*_tx_data* halo_*_tx_valid halo_*_rx_credit}]
set_load 10 [get_ports {in_ready out_data* out_valid out_last ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq scan_out*}]

source /opt/signoff/sdc.tcl
set clk_arrival [at_mean_arrival clk]
set fclk_arrival [at_mean_arrival fclk]

# INPUT STREAM
set stream_inputs [get_ports {in_data* in_valid in_last}]
set_input_delay {*}$clk_arrival -max 470 $stream_inputs
set_input_delay {*}$clk_arrival -min 0 $stream_inputs
set_output_delay {*}$clk_arrival -max 423 [get_ports in_ready]
set_output_delay {*}$clk_arrival -min 0 [get_ports in_ready]

# OUTPUT STREAM
set stream_outputs [get_ports {out_data* out_valid out_last}]
set_output_delay {*}$clk_arrival -max 470 $stream_outputs
set_output_delay {*}$clk_arrival -min 0 $stream_outputs
set_input_delay {*}$clk_arrival -max 423 [get_ports out_ready]
set_input_delay {*}$clk_arrival -min 0 [get_ports out_ready]

# HALO LINKS
# A halo output must hold until 35 ps after the mean clock, to cover the
# derate on the neighbor's unshared insertion delay and the tolerance of both
# copies' models at FF, hence the negative output minimum.
set halo_inputs [get_ports {halo_*_rx_data* halo_*_rx_valid halo_*_tx_credit}]
set_input_delay {*}$clk_arrival -max 518 $halo_inputs
set_input_delay {*}$clk_arrival -min 0 $halo_inputs

set halo_outputs [get_ports {halo_*_tx_data* halo_*_tx_valid halo_*_rx_credit}]
set_output_delay {*}$clk_arrival -max 470 $halo_outputs
set_output_delay {*}$clk_arrival -min -35 $halo_outputs

# AHB-LITE
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay {*}$fclk_arrival -max 1000 $ahb_inputs
set_input_delay {*}$fclk_arrival -min 0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp ahb_irq}]
set_output_delay {*}$fclk_arrival -max 1000 $ahb_outputs
set_output_delay {*}$fclk_arrival -min 0 $ahb_outputs

# SCAN
# Chains 0 to 6 run on clk and chain 7 on fclk. Each port gets 30% of its
# clock's period, and scan_en, which reaches both domains, gets both.
set scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$clk_arrival -max [expr {941 * 30 / 100.0}] $scan_inputs
set_input_delay {*}$clk_arrival -min 0 $scan_inputs
set_input_delay {*}$fclk_arrival -max [expr {2500 * 30 / 100.0}] [get_ports {scan_in[7]}]
set_input_delay {*}$fclk_arrival -min 0 [get_ports {scan_in[7]}]

set scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$clk_arrival -max [expr {941 * 30 / 100.0}] $scan_outputs
set_output_delay {*}$clk_arrival -min 0 $scan_outputs
set_output_delay {*}$fclk_arrival -max [expr {2500 * 30 / 100.0}] [get_ports {scan_out[7]}]
set_output_delay {*}$fclk_arrival -min 0 [get_ports {scan_out[7]}]

set_input_delay {*}$clk_arrival -max [expr {941 * 30 / 100.0}] [get_ports scan_en]
set_input_delay {*}$clk_arrival -min 0 [get_ports scan_en]
set_input_delay {*}$fclk_arrival -max [expr {2500 * 30 / 100.0}] [get_ports scan_en] -add_delay
set_input_delay {*}$fclk_arrival -min 0 [get_ports scan_en] -add_delay

# RESETS
# rst_n and frst_n are asserted asynchronously and reach only the first stage
# of their reset synchronizers. Each gets an arrival at the ideal edge of its
# clock, so that the timer follows it, and is then bounded to one clk period
# with no hold check, like the clock crossing.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock fclk [get_ports frst_n]
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n frst_n}]
set_false_path -hold -from [get_ports {rst_n frst_n}]

# CLOCK CROSSING
# clk and fclk are asynchronous and meet only in sce_cdc, where the request
# and acknowledge pass two-flop synchronizers and the data buses are held
# while the other side samples them. Every register path between the two
# domains is bounded to one clk period, latency aside, and has no hold check.
set_max_delay 941 -ignore_clock_latency -from [all_registers -clock fclk] -to [all_registers -clock clk]
set_false_path -hold -from [all_registers -clock fclk] -to [all_registers -clock clk]
set_max_delay 941 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock fclk]
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock fclk]
