source flow/platform.tcl
source flow/scan.tcl
source flow/figures.tcl

read_db $::env(BUILD)/2_floorplan.odb
source flow/timing.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60

# SCAN CHAINS

# Seven chains run on clk and one on fclk (scan_in[7] to scan_out[7]). The
# pattern finds synchronizer first stages, whose register names may carry an
# escaped bit index and a _reg suffix.
set halo_registers {}
foreach register [clock_port_registers halo_*] {
  dict set halo_registers [[db_instance $register] getName] 1
}
scan_stitch_chains {clk 7 fclk 1} {(^|\.)stage1(\\?\[[0-9]+\\?\])?(_reg)?($|\$)} $halo_registers

# ELECTRICAL REPAIR

# The repair skips nets that case analysis holds constant, and the reset
# bypass is constant while test_mode is 0, so test_mode is freed for it.
estimate_parasitics -placement
buffer_ports -inputs -outputs
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# Buffers added since the grid was built get their supply pins here.
global_connect

# CONSTRAINT CHECK
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  error "place: the constraints leave endpoints unconstrained or clocks undefined"
}

# REPORTS
estimate_parasitics -placement
file mkdir $::env(BUILD)/reports
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > $::env(BUILD)/reports/3_place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 \
  > $::env(BUILD)/reports/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(BUILD)/reports/3_place_electrical.rpt
report_design_area > $::env(BUILD)/reports/3_place_area.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

write_db $::env(BUILD)/3_place.odb
write_def $::env(BUILD)/3_place.def
