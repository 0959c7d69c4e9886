source flow/platform.tcl

# The ECO stage's database keeps the slots of the fill cells that it took
# out, and filler placement into it ran for over 20 minutes in run 8, against
# 3 s in a database read from a DEF of the same design. The ECO result is
# therefore written out as DEF and read back into a new database.
if {$::env(ECO_DEF_STEP) eq "write"} {
  read_db $::env(BUILD)/6_1_eco.odb
  write_def $::env(BUILD)/6_1_eco.def
} else {
  read_def $::env(BUILD)/6_1_eco.def

  # The DEF carries no global connection rules, which the final stage needs
  # to tie the fill cells' supply pins.
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  write_db $::env(BUILD)/6_2_eco.odb
}
