# FAST CORNER VIEWS

# The platform file reads the SS views alone. From the tree onwards the flow
# times two scenes: slow on those SS views, and fast on the platform's FF views.
# The macros have one typical view, which serves both.
set slow_libraries [lmap library [get_libs *] {get_name $library}]

# The FF file of the RVT simple cells comes from a newer release, whose XOR,
# XNOR and half-adder arcs are grouped differently from the SS file's. OpenSTA
# warns once per arc and keeps the SS arcs' structure.
suppress_message STA 1111

foreach flavour {RVT LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_FF_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_FF_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_FF_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_FF_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_FF_nldm_220123.lib
}

set fast_libraries {}
foreach library [get_libs *] {
  set name [get_name $library]
  if {$name ni $slow_libraries || [string match fakeram_* $name]} {
    lappend fast_libraries $name
  }
}

define_scene slow -liberty $slow_libraries
define_scene fast -liberty $fast_libraries
