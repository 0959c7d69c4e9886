source flow/platform.tcl
source flow/corners.tcl
source flow/figures.tcl

read_db $::env(BUILD)/4_cts.odb
set ::clock_tree_built 1
source flow/timing.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD)/reports
file mkdir $reports

# M7 FEEDER BANDS

# The floorplan keeps two full-height M7 bands free with routing obstructions,
# which both routers take as blockages. They are looked up here so that the
# routed wires can be held to them at the end.
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
if {[llength $bands] != 2} {
  error "route: found [llength $bands] full-height M7 obstructions, not the two feeder bands"
}

# GLOBAL ROUTE

# The placed design fills under a third of any layer's tracks, so the reserves
# only steer the wires. M2 carries the rails and most pin access and keeps
# half its tracks free, M3 a third, and the upper layers the rest.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose

estimate_parasitics -global_routing
set figures [slack_figures global_route]

# REPAIR ON ROUTED ESTIMATES

# Slew, setup and hold are repaired once more on global-route parasitics, and
# the nets that the repairs touched are routed again.

# The reset bypass is constant while test_mode is held at 0, and the repair
# skips constant nets, so test_mode is freed while it runs.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]

repair_timing -setup -verbose

# Hold repair may use the RVT delay cells, as after the tree. Legalization
# and extraction moved the scan hops between link FIFO entries by up to 8 ps
# at FF after a repair to 5 ps, so the margin is 10 ps. A margin of 15 ps
# cost 1,598 hold buffers.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]
repair_timing -hold -hold_margin 10 -verbose
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repair.rpt
check_placement -verbose
global_connect

# ANTENNAS
# The kit's technology LEF has no antenna rules and the library no diode cell,
# so the repair finds nothing and warns (GRT-0246). The check after detailed
# routing reports the same.
repair_antennas

estimate_parasitics -global_routing
lappend figures {*}[slack_figures global_route_repair]
lappend figures {*}[clock_tree_figures global_route clk {in_* out_* halo_*} {halo_*}]
report_design_area

# DETAILED ROUTE

# The router stops after ten passes. Past the fourth, its stubborn-tile passes
# took four minutes each here and left the last few violations in place, so
# those are reported and fixed by hand instead.
detailed_route \
  -output_drc $reports/5_route_drc.rpt \
  -droute_end_iter 10 \
  -verbose 1

set drc_count [count_route_markers $reports/5_route_drc.rpt]
lappend figures drc_count $drc_count
puts "route: $drc_count violations after detailed route"
lappend figures antenna_violations [check_antennas -report_file $reports/5_route_antenna.rpt]

# FEEDER BAND CHECK

# Every M7 segment, and every via that lands on M7, of a routed net must lie
# outside both bands.
set intrusions {}
set walker [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {$layer ne $m7} {
        continue
      }
      foreach band $bands {
        lassign $band low high
        if {[$shape xMin] < $high && [$shape xMax] > $low} {
          lappend intrusions [$net getName]
        }
      }
    }
  }
}
if {[llength $intrusions]} {
  error "route: [llength $intrusions] M7 segments lie inside a feeder band, on [lsort -unique $intrusions]"
}
puts "route: no signal metal in either M7 feeder band"

write_figures $reports/5_route_figures.txt $figures
write_db $::env(BUILD)/5_route.odb
