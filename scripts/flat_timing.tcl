set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set output $::env(FIGURES)
file delete -force $output
set_thread_count $::env(THREADS)

suppress_message STA 1212
suppress_message STA 1111

# LIBRARIES
# The LEF views let the SDC's mean clock arrival leave the SRAMs out, as it
# does in sign-off's sessions. The FF file of the RVT simple cells comes from
# a newer release than the SS one, as in the flow. The macros have one
# typical view for both corners.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef

foreach flavour {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# NETLIST AND PARASITICS
read_verilog $::env(FINAL_NETLIST)
link_design sce
read_spef $::env(PARASITICS)

# The count is kept for the record. It includes the drivers of unused ports
# and of SRAM outputs that are not read, which have no wire.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts -nonewline $annotation
set unannotated unknown
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated

# CONSTRAINTS
# The port budgets count from the registers' mean clock arrival once the tree
# is built, so the SDC is read after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# FIGURES
set figures [list \
  corner $corner \
  parasitics $::env(PARASITICS) \
  unannotated_drivers $unannotated \
  setup_wns_ps [format %.2f [worst_slack -max]] \
  setup_tns_ps [format %.2f [total_negative_slack -max]] \
  hold_whs_ps [format %.2f [worst_slack -min]] \
  hold_tns_ps [format %.2f [total_negative_slack -min]]]

report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1

set stream [open $output w]
foreach {name value} $figures {
  puts "figure $name $value"
  puts $stream "$name $value"
}
close $stream
