set_thread_count $::env(THREADS)
read_db $::env(VIEW_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set m7 [$tech findLayer M7]

# FEEDER BANDS

# The flow keeps the block's router out of the two M7 feeder bands with
# routing obstructions, which write_abstract_lef would copy into the
# abstract and so close the bands to the chip. They are replaced by one M7
# obstruction between the bands, so that the chip routes over the block on
# M7 only inside them.
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7 || [$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
    continue
  }
  if {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]} {
    lappend bands [list [$box xMin] [$box xMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
set bands [lsort -integer -index 0 $bands]
if {[llength $bands] != 2} {
  error "abstract: [llength $bands] M7 feeder bands found, not 2"
}
set west_edge [lindex $bands 0 1]
set east_edge [lindex $bands 1 0]
odb::dbObstruction_create $block $m7 $west_edge [$die yMin] $east_edge [$die yMax]

# LOWER LAYERS

# M1 to M6 are closed over the whole block. The chip crosses it on M7 in the
# bands and on M8 and M9, and reaches the pins from outside the edge.
foreach name {M1 M2 M3 M4 M5 M6} {
  odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

set dbu [$block getDbUnitsPerMicron]
set abstract $::env(VIEW_DIR)/sce.lef
write_abstract_lef $abstract
puts [format "abstract: wrote %s, M7 open from %.3f to %.3f um and from %.3f to %.3f um" $abstract \
  [expr {double([$die xMin]) / $dbu}] [expr {double($west_edge) / $dbu}] \
  [expr {double($east_edge) / $dbu}] [expr {double([$die xMax]) / $dbu}]]
