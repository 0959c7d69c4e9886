source flow/platform.tcl

# Filler placement into a database from which the ECO destroyed fill ran for
# over 20 minutes in run 8, against seconds from a DEF of the same design, so
# the routed ECO database passes through DEF into a new database, as in
# flow/eco_def.tcl.
set build $::env(BUILD)
if {$::env(ECO_DEF_STEP) eq "write"} {
  read_db $build/$::env(ECO_STAGE_IN).odb
  write_def $build/$::env(ECO_STAGE_IN).def
} else {
  read_def $build/$::env(ECO_STAGE_IN).def

  # The DEF carries no global connection rules, which the final stage needs
  # to tie the fill cells' supply pins.
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  write_db $build/$::env(ECO_STAGE_OUT).odb
}
