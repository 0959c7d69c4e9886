yosys -import

# The ECO's new module alone, with the libraries, ABC script and register
# naming of flow/synth.tcl, so that its cells can be copied into the routed
# database under the instance's path. It runs in the patched copy of the
# repository.
set top $::env(ECO_MODULE)
set out_dir $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $out_dir/lib
file mkdir $lib_dir $out_dir/reports

# LIBERTY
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
read_slang --threads 4 --keep-hierarchy --top $top {*}[lsort [glob rtl/*.sv]]
hierarchy -check -top $top

# REGISTER ARRAYS
yosys proc
yosys flatten
opt_clean
memory_collect
memory_map
opt_clean

# GENERIC SYNTHESIS
setattr -set keep 1 t:$*dff*
synth -flatten -top $top -noabc -nofsm -booth -extra-map flow/lcu_map.v
opt -purge

# FLIP-FLOPS
setattr -unset keep t:$*DFF*
opt_clean
splitnets
yosys rename -wire -suffix _reg t:*DFF*
set seq_lib [lsearch -inline $cell_libs *SEQ_RVT*]
dfflibmap -liberty $seq_lib -dont_use DFFHQx4_ASAP7_75t_R
opt

# LOGIC MAPPING
setundef -zero
set constraints $out_dir/eco1_abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_R"
puts $file "set_load 3.898"
close $file

set abc_script "+strash;dch;map -v {D};topo;stime -c;buffer -c;upsize {D} -c;dnsize {D} -c"
set abc_args [list -D 600 -constr $constraints -script $abc_script]
foreach lib $cell_libs {
  lappend abc_args -liberty $lib
}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  lappend abc_args -dont_use $cell
}
abc {*}$abc_args

# CLEANUP
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

# NETLIST
# The JSON copy carries the same names as the Verilog, which the insertion
# script reads.
write_verilog -noattr -noexpr -nohex -nodec $out_dir/eco1_module.v
design -reset
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib $lib
}
read_verilog $out_dir/eco1_module.v
hierarchy -top $top
write_json $out_dir/eco1_module.json
set stat_args {}
foreach lib $cell_libs {
  lappend stat_args -liberty $lib
}
tee -q -o $out_dir/reports/eco1_module_stat.txt stat {*}$stat_args
