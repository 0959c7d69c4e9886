source flow/platform.tcl
source flow/figures.tcl

# DETAILED ROUTE OF THE NETS TO ROUTE
# The nets to route carry the guides of the whole-design global route, and
# every other net keeps its wires. The router routes the first and repairs
# what its workers find around them.
set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
read_db $build/8_2_guides.odb
check_placement -verbose

# A clean route writes no report, so an old one must not be counted.
file delete -force $reports/8_2_route_drc.rpt
set drt_start [clock seconds]
detailed_route \
  -output_drc $reports/8_2_route_drc.rpt \
  -droute_end_iter 10 \
  -verbose 1
set drc_count [count_route_markers $reports/8_2_route_drc.rpt]
puts "eco route: $drc_count violations after detailed route"
write_figures $reports/8_2_route_figures.txt \
  [list route_drc_count $drc_count route_minutes [expr {([clock seconds] - $drt_start) / 60}]]
write_db $build/8_2_route.odb
