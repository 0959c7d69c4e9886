source flow/platform.tcl
source flow/scan.tcl

read_verilog $::env(NETLIST)
link_design sce

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# TIE CELLS

# Synthesis leaves one tie cell of each kind for the whole design. Each load
# gets its own, so that no constant net spans the block.
repair_tie_fanout [lindex [get_lib_pins */TIELOx1_ASAP7_75t_R/L] 0]
repair_tie_fanout [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_R/H] 0]

# SCAN FLOPS
scan_swap_flops

# OUTLINE
# The outline is fixed at the RTL freeze: 122.634 x 245.268 um, 1:2, on the
# 0.054 um site grid, the outline that the frozen design needs at 53%
# utilization (doc/plan.rst derives it from run 4's areas). It no longer
# follows the netlist. The cell area is printed against it for the record.
set die_width 122.634
set die_height 245.268
set margin 1.08
set row_height 0.27
set tap_distance 25.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
puts "floorplan: scan netlist cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2, outline [format %.3f $die_width] x [format %.3f $die_height] um, [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]% of the core before growth and taps"

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# MACRO COLUMNS

# Each column lists its macros from south to north. The west channel holds the
# array and gets 32 of every 63 um left between the columns, the east channel
# the kernel map and psum adders.
set columns {
  west   {MY {u_feature0 u_feature1}}
  centre {R0 {u_weight0 u_weight1 u_weight2 u_weight3}}
  east   {R0 {u_bitmap0 u_bitmap1 u_psum}}
}
set masters {
  u_feature0 fakeram_256x128 u_feature1 fakeram_256x128 u_psum fakeram_256x128
  u_weight0 fakeram_256x64 u_weight1 fakeram_256x64 u_weight2 fakeram_256x64
  u_weight3 fakeram_256x64 u_bitmap0 fakeram_256x64 u_bitmap1 fakeram_256x64
}

set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set found ""
  foreach role [dict keys $masters] {
    if {[regexp "(^|\[./\])${role}(\[./\]|$)" [$inst getName]]} {
      set found $role
    }
  }
  if {$found eq ""} {
    error "floorplan: macro [$inst getName] has no place in the floorplan"
  }
  if {[dict exists $macros $found]} {
    error "floorplan: two macros match $found"
  }
  if {[[$inst getMaster] getName] ne [dict get $masters $found]} {
    error "floorplan: $found is a [[$inst getMaster] getName], not a [dict get $masters $found]"
  }
  dict set macros $found $inst
}
foreach role [dict keys $masters] {
  if {![dict exists $macros $role]} {
    error "floorplan: no macro instance matches $role"
  }
}

set site_width 0.054
set macro_width [expr {double([[[dict get $macros u_weight0] getMaster] getWidth]) / $dbu}]
set channels [expr {$core_right - $core_left - 3 * $macro_width}]
set west_channel [expr {$site_width * round($channels * 32.0 / 63.0 / $site_width)}]
set column_left [dict create \
  west $core_left \
  centre [expr {$core_left + $macro_width + $west_channel}] \
  east [expr {$core_right - $macro_width}]]

# The south band holds the loader, the AHB slave and both halo ends. It is a
# whole number of rows, about 45 um.
set south_band [expr {$row_height * round(45.0 / $row_height)}]
set north_band_min 10.0

# Stacked macros keep one row height between them. The lowest read-data pin
# lies 0.048 um above the macro's edge, closer than the M4 spacing to the
# obstruction of an abutted macro below.
set macro_gap $row_height
dict for {column spec} $columns {
  lassign $spec orientation names
  set x [dict get $column_left $column]
  set y [expr {$core_bottom + $south_band}]
  foreach name $names {
    set inst [dict get $macros $name]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    set y [expr {$y + double([[$inst getMaster] getHeight]) / $dbu + $macro_gap}]
  }
  set y [expr {$y - $macro_gap}]
  if {$y > $core_top - $north_band_min} {
    error "floorplan: the $column column reaches [format %.2f $y] um, leaving no north band below [format %.2f $core_top] um"
  }
}

# PINS

# Pins sit on routing tracks, in the given order from the first track at or
# beyond the start position, every step tracks, 0.24 um deep into the die.
proc place_edge_pins {side names start layer_name step} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set half [expr {[$layer getWidth] / 2}]
  set depth [expr {round(0.24 * $dbu)}]
  if {$side in {south north}} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set index 0
  while {[lindex $tracks $index] < round($start * $dbu)} {
    incr index
  }
  foreach name $names {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "floorplan: the netlist has no port $name"
    }
    set track [lindex $tracks $index]
    if {$track eq ""} {
      error "floorplan: the $side edge has no $layer_name track left for $name"
    }
    switch $side {
      south { set box [list [expr {$track - $half}] [$die yMin] [expr {$track + $half}] [expr {[$die yMin] + $depth}]] }
      north { set box [list [expr {$track - $half}] [expr {[$die yMax] - $depth}] [expr {$track + $half}] [$die yMax]] }
      west  { set box [list [$die xMin] [expr {$track - $half}] [expr {[$die xMin] + $depth}] [expr {$track + $half}]] }
      east  { set box [list [expr {[$die xMax] - $depth}] [expr {$track - $half}] [$die xMax] [expr {$track + $half}]] }
    }
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer {*}$box
    $pin setPlacementStatus PLACED
    incr index $step
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Halo pins pair across the outline: each pin on the west edge sits at the
# height and on the layer of the east pin that it meets on the neighbor. The
# west transmit side and the east receive side take M4, the other pairs M6,
# both every 0.192 um from 2 um above the core's south edge.
set west_transmit [concat halo_w_tx_valid halo_w_tx_credit [bus halo_w_tx_data 144]]
set west_receive [concat halo_w_rx_valid halo_w_rx_credit [bus halo_w_rx_data 144]]
set east_receive [string map {halo_w_tx halo_e_rx} $west_transmit]
set east_transmit [string map {halo_w_rx halo_e_tx} $west_receive]
set halo_start [expr {$core_bottom + 2.0}]
place_edge_pins west $west_transmit $halo_start M4 4
place_edge_pins east $east_receive $halo_start M4 4
place_edge_pins west $west_receive $halo_start M6 3
place_edge_pins east $east_transmit $halo_start M6 3

# South edge, west to east: test ports, the input stream split around clk at
# mid-south with rst_n beside it, then the AHB slave with its clock and reset.
# Every pin takes every fourth M5 track (0.192 um).
set pitch 0.192
set die_middle [expr {$die_width / 2.0}]
set stream_low [bus in_data 128]
set stream_high [concat rst_n [lrange [bus in_data 256] 128 end] in_valid in_last in_ready]
set test_pins [concat test_mode scan_en [bus scan_in 8] [bus scan_out 8]]
set ahb_pins [concat fclk frst_n ahb_hsel [bus ahb_haddr 12] [bus ahb_htrans 2] ahb_hwrite \
  [bus ahb_hsize 3] ahb_hready [bus ahb_hwdata 32] [bus ahb_hrdata 32] ahb_hreadyout ahb_hresp ahb_irq]

set clock_track [expr {$die_middle - 0.024}]
place_edge_pins south clk $clock_track M5 4
set low_start [expr {$die_middle - ([llength $stream_low] + 1) * $pitch}]
place_edge_pins south $stream_low $low_start M5 4
place_edge_pins south $stream_high [expr {$die_middle + $pitch / 2}] M5 4
place_edge_pins south $test_pins [expr {$low_start - ([llength $test_pins] + 4) * $pitch}] M5 4
place_edge_pins south $ahb_pins [expr {$die_middle + ([llength $stream_high] + 5) * $pitch}] M5 4

# The output stream leaves over the east channel, where the output FIFO sits.
set out_pins [concat [bus out_data 128] out_valid out_last out_ready]
set east_channel_middle [expr {([dict get $column_left centre] + $macro_width + [dict get $column_left east]) / 2.0}]
place_edge_pins north $out_pins [expr {$east_channel_middle - [llength $out_pins] * $pitch / 2.0}] M5 4

foreach bterm [$block getBTerms] {
  if {![llength [$bterm getBPins]]} {
    error "floorplan: port [$bterm getName] has no place on the outline"
  }
}

# M7 FEEDER BANDS

# One third of the M7 tracks stays free for the chip's feeder buses, as two
# bands of equal track count from the west and east edges over the outer macro
# columns. Each band edge lies midway between two tracks.
set m7 [[ord::get_db_tech] findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set band_tracks [expr {int(ceil([llength $tracks] / 6.0))}]
set west_edge [expr {([lindex $tracks [expr {$band_tracks - 1}]] + [lindex $tracks $band_tracks]) / 2}]
set east_edge [expr {([lindex $tracks end-$band_tracks] + [lindex $tracks end-[expr {$band_tracks - 1}]]) / 2}]
set die [$block getDieArea]
odb::dbObstruction_create $block $m7 [$die xMin] [$die yMin] $west_edge [$die yMax]
odb::dbObstruction_create $block $m7 $east_edge [$die yMin] [$die xMax] [$die yMax]

# TAPS AND MACRO KEEP-OUTS

# Rows stop 1.08 um beside a macro and 0.54 um above and below it, room
# enough for the tap rule while the hold buffers of the macro pins stay close.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 1.08 \
  -halo_width_y 0.54

write_db $::env(BUILD)/2_1_floorplan.odb
