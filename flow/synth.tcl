yosys -import

# LIBERTY
# ABC cannot read compressed Liberty, so the SS files of the three flavours are
# unpacked into the build folder first.
set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir build/sce
if {[info exists ::env(BUILD)]} {
  set out_dir $::env(BUILD)
}
set lib_dir $out_dir/lib
file mkdir $lib_dir $out_dir/reports

set cell_libs {}
foreach vt {RVT LVT SLVT} {
  foreach source [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_*]] {
    set target $lib_dir/[file tail [string map {.gz ""} $source]]
    exec gzip -dcf $source > $target
    lappend cell_libs $target
  }
}
set macro_libs [list $platform/lib/NLDM/fakeram_256x64.lib $platform/lib/NLDM/fakeram_256x128.lib]

foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib $lib
}

# ELABORATION
# The hierarchy stays until the flatten below, so that each register takes
# its name from the module that holds it.
read_slang --threads 4 --keep-hierarchy --top sce {*}[lsort [glob rtl/*.sv]]
hierarchy -check -top sce

# REGISTER ARRAYS
# Unpacked arrays of registers become flip-flops here, one word at a time,
# before the memory passes can merge words that are written together into one
# wide word. Each flip-flop then carries its RTL name, word and bit, such as
# u_core.u_array.products[2][14], where the merged form gave products[0][46].
yosys proc
yosys flatten
opt_clean
memory_collect
memory_map
opt_clean

# REGISTER MERGING
# Flip-flops are kept apart until mapping. opt_merge otherwise joins registers
# with the same inputs, such as pins_open_q of both links, and the sign-off
# comparison with the RTL then proves neither them nor the state they feed.
setattr -set keep 1 t:$*dff*

# GENERIC SYNTHESIS
# Multipliers are Booth coded, and adders of 8 bits and more get their carry
# network as kit cells here, out of ABC's reach. When any path misses ABC's
# target, ABC relaxes every other path to that one, and it had rebuilt the
# psum adder as a ripple chain.
#
# State machines keep the RTL's encoding and state register (-nofsm), so that
# the sign-off comparison with the RTL pairs them by name.
synth -flatten -top sce -noabc -nofsm -booth -extra-map flow/lcu_map.v
opt -purge

# FLIP-FLOPS
# Each register is named after its RTL signal, with _reg added, before
# mapping, so that later stages and the sign-off checks find it by that name.
# DFFHQx4 has no scan twin, so it is never used.
setattr -unset keep t:$*DFF*
opt_clean
splitnets
yosys rename -wire -suffix _reg t:*DFF*
set seq_lib [lsearch -inline $cell_libs *SEQ_RVT*]
dfflibmap -liberty $seq_lib -dont_use DFFHQx4_ASAP7_75t_R
opt

# LOGIC MAPPING
setundef -zero
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 3.898"
close $file

# ABC sees every register and macro output at time 0 and knows nothing of the
# macros' 240 ps clock-to-output, so its target is the psum cycle's share of
# the period (941 - 28 - 240 - 50 ps, less the derate).
set abc_script "+strash;dch;map -v {D};topo;stime -c;buffer -c;upsize {D} -c;dnsize {D} -c"
set abc_args [list -D 600 -constr $constraints -script $abc_script]
foreach lib $cell_libs {
  lappend abc_args -liberty $lib
}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  lappend abc_args -dont_use $cell
}
set abc_output [tee -s result.string abc {*}$abc_args]

# The delay that ABC reached goes with the reports, since a missed target
# loosens the whole netlist.
set file [open $out_dir/reports/synth_abc.txt w]
foreach line [split $abc_output "\n"] {
  if {[regexp {ABC: (Area +: Delay = +[0-9.]+|Cannot meet.*)} $line -> text]} {
    puts $file $text
  }
}
close $file

# CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

# NETLIST AND REPORTS
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v

set stat_args {}
foreach lib [concat $cell_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o $out_dir/reports/synth_stat.txt stat {*}$stat_args
tee -q -o $out_dir/reports/synth_stat.json stat -json {*}$stat_args
exec python3 flow/synth_cells.py $out_dir/reports/synth_stat.json $out_dir/reports/synth_cells.txt >@ stdout
