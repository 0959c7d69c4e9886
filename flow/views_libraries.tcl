# CELL VIEWS BY CORNER

# The same releases at every corner: SS as the flow reads them, FF as the
# fast scene reads them, and TT alongside. The macros have one typical view,
# which serves every corner.
proc corner_liberty_files {corner} {
  set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set tag [string toupper $corner]
  if {$tag ni {SS TT FF}} {
    error "views: unknown corner $corner"
  }
  set files {}
  foreach flavour {RVT LVT SLVT} {
    lappend files $directory/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz
    lappend files $directory/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz
    lappend files $directory/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
    lappend files $directory/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz
    lappend files $directory/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
  }
  lappend files $directory/fakeram_256x64.lib $directory/fakeram_256x128.lib
  foreach file $files {
    if {![file exists $file]} {
      error "views: $file does not exist"
    }
  }
  return $files
}

# The kit's full-adder cells carry timing groups on output pins, which
# OpenSTA reports once per arc and otherwise ignores. The command that
# silences it differs between openroad and sta.
proc read_corner_libraries {corner} {
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
  foreach file [corner_liberty_files $corner] {
    read_liberty $file
  }
}

# A name in the SDC that matches nothing is only a warning in OpenSTA, so such
# a warning stops the session.
proc read_sdc_strictly {path} {
  sta::redirect_string_begin
  read_sdc $path
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp -line {^Warning: .*not found.*$} $messages unmatched]} {
    error "views: the SDC names something that does not exist ($unmatched)"
  }
}

# Every driver with a load must carry extracted parasitics. Unused inputs
# and macro outputs have no net or no load and are let through.
proc require_parasitics {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} \
          $report -> missing missing_list partial partial_list]} {
    error "views: unreadable parasitic annotation report:\n$report"
  }
  set problems {}
  foreach name [concat [split [string trim $missing_list] \n] [split [string trim $partial_list] \n]] {
    set name [string trim $name]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "views: unknown driver $name in the parasitic annotation report"
    }
    set net [$pin net]
    if {$net eq "NULL" && [$pin term] ne "NULL"} {
      set net [[$pin term] net]
    }
    if {$net eq "NULL"} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter {direction == input}] \
      [get_ports -quiet -of_objects $net -filter {direction == output}]]
    if {[llength $loads]} {
      lappend problems $name
    }
  }
  if {[llength $problems]} {
    error "views: [llength $problems] loaded drivers lack parasitics, such as [lrange $problems 0 4]"
  }
  puts "views: parasitics on every loaded driver ($missing unannotated and $partial partly annotated drivers have no load)"
}
