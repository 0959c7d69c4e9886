source flow/platform.tcl
source flow/corners.tcl
source flow/figures.tcl

# The stage finishes the routed database and, after the ECO, the ECO's.
set source_db 5_route
set result 6_final
if {[info exists ::env(FINAL_SOURCE)]} {
  set source_db $::env(FINAL_SOURCE)
  set result $::env(FINAL_RESULT)
}
read_db $::env(BUILD)/$source_db.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD)/reports
file mkdir $reports

# FILL

# Plain fill only, in the threshold flavour of the cells beside each gap.
# Decap cells placed after routing can break the spacing to wires that the
# router left beside their M1.
set fill_masters {}
foreach flavour {R L SL} {
  lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_masters
check_placement -verbose
global_connect

# FINAL DATABASE

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $::env(BUILD)/$result.odb
write_def $::env(BUILD)/$result.def
set physical_masters [concat $fill_masters TAPCELL_ASAP7_75t_R]
write_verilog -remove_cells $physical_masters $::env(BUILD)/$result.v

# UTILIZATION

# Standard cells with taps, fill left out, and macros, over the core.
set cell_area 0.0
set macro_area 0.0
set fill_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isFiller]} {
    set fill_area [expr {$fill_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set figures [list \
  cells $cells \
  cell_area_um2 [format %.1f $cell_area] \
  macro_area_um2 [format %.1f $macro_area] \
  fill_area_um2 [format %.1f $fill_area] \
  core_area_um2 [format %.1f $core_area] \
  utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]]

# EXTRACTION AND TIMING

# The platform has one set of extraction rules, so both scenes read the same
# parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(BUILD)/$result.spef
foreach scene [get_scenes *] {
  read_spef -corner $scene $::env(BUILD)/$result.spef
}

lappend figures {*}[slack_figures final]
lappend figures {*}[clock_tree_figures final clk {in_* out_* halo_*} {halo_*}]
lappend figures {*}[clock_tree_figures final fclk {ahb_*} {}]

write_timing_reports $reports/$result

write_figures $reports/${result}_figures.txt $figures
