source flow/views_libraries.tcl
set_thread_count $::env(THREADS)
set corner $::env(VIEW_CORNER)

# One corner a session. With several scenes loaded, every model takes the
# slow corner's clock-to-output.
read_corner_libraries $corner
read_db $::env(VIEW_DB)

# The SDC copy has no set_driving_cell. The model would count the clock
# port's driver into every arc, and the integrator adds a driver of its own.
set ::clock_tree_built 1
read_sdc_strictly $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(VIEW_SPEF)
require_parasitics

# TIMING MODEL

# write_timing_model sets aside the port delays, the port loads and the
# derates while it times the block, so every arc is nominal at this corner.
# The top's cell derate then applies to the clock-to-output arcs, but not to
# the setup and hold arcs.
set model $::env(VIEW_DIR)/sce_$corner.lib
write_timing_model -library_name sce_$corner -cell_name sce $model
puts "views: wrote $model ([file size $model] bytes)"
