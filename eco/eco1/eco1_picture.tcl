source flow/platform.tcl

# NEW CELLS
# The ECO's cells are the instances that the start database lacks, fill
# aside. They are found in a second database read beside the design.
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
set start_names {}
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  dict set start_names [$inst getName] 1
}
odb::dbDatabase_destroy $start_db

read_db $::env(BUILD)/$::env(FINAL_NAME).odb
set block [ord::get_db_block]
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_names [$inst getName]] && ![[$inst getMaster] isFiller]} {
    lappend new_cells [$inst getName]
  }
}
puts "eco picture: [llength $new_cells] new cells marked"

# LAYOUT PICTURE
# Selection works only with the GUI, which runs offscreen here. Wires are
# left out so that the marked cells show.
set patterns {u_timer.* u_ahb.cycles_or* eco1_*}
foreach name $new_cells {
  set covered 0
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend patterns $name
  }
}
foreach pattern $patterns {
  select -type Inst -name $pattern -highlight 0
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
gui::fit
save_image -resolution 0.25 \
  -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $::env(BUILD)/reports/eco1.png
exit
