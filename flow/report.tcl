source flow/platform.tcl

read_db $::env(BUILD)/3_place.odb
source flow/timing.tcl

set reports $::env(BUILD)/reports
file mkdir $reports

# WORST PATHS AT SS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 \
  -fields {slew cap fanout} > $reports/place_worst_paths.rpt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
  > $reports/place_endpoints.rpt
report_clock_min_period > $reports/place_clock_period.rpt

set figures {}
foreach clock {clk fclk} {
  set path [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 -path_group $clock] 0]
  lappend figures "wns_${clock}_ps [format %.1f [get_property $path slack]]"
}
lappend figures "wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
lappend figures "tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"

# CONGESTION

# A quick global route with the platform's 25% track reserve. The router
# writes the congestion report only where it overflows, and its log holds the
# usage of each layer.
set_global_routing_layer_adjustment M2-M7 0.25
file delete $reports/place_congestion.rpt
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
lappend figures "grt_overflow [expr {[file exists $reports/place_congestion.rpt] ? "yes" : "none"}]"
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 \
  > $reports/place_grt_worst_paths.rpt
lappend figures "grt_wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
lappend figures "grt_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"

# SUMMARY
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set summary [open $reports/place_summary.txt w]
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "core_area_um2 [format %.1f $core_area]"
puts $summary "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
puts $summary [join $figures \n]
close $summary

# LAYOUT PICTURE
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports/place.png
