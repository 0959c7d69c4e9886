source flow/platform.tcl
source flow/figures.tcl

# DETAILED ROUTE OF THE NETS TO ROUTE
# The nets to route carry the guides of the whole-design global route, and
# every other net keeps its wires. The router routes the first and repairs
# what its workers find around them.
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
read_db $build/$::env(ECO_STAGE_IN).odb
check_placement -verbose

# A clean route writes no report, so an old one must not be counted.
file delete -force $reports/$::env(ECO_STAGE_OUT)_drc.rpt
set drt_start [clock seconds]
detailed_route \
  -output_drc $reports/$::env(ECO_STAGE_OUT)_drc.rpt \
  -droute_end_iter 10 \
  -verbose 1
set drc_count [count_route_markers $reports/$::env(ECO_STAGE_OUT)_drc.rpt]
puts "eco route: $drc_count violations after detailed route"
write_figures $reports/$::env(ECO_STAGE_OUT)_figures.txt \
  [list route_drc_count $drc_count route_minutes [expr {([clock seconds] - $drt_start) / 60}]]
write_db $build/$::env(ECO_STAGE_OUT).odb
