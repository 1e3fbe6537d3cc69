yosys -import

set design $::env(DESIGN)
set build_dir [file normalize $::env(BUILD_DIR)]
set block_dir $::env(FLOW_DIR)/$design
source $block_dir/setup.tcl
set by_unit [expr {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)}]
set output [expr {$by_unit ? "$build_dir/1_synth_units" : "$build_dir/1_synth"}]
set flavor [lindex $vt_flavors 0]

# KIT CELLS AND MACROS AS BLACK BOXES
# ABC cannot read gzipped Liberty, so plain copies of the slow corner are made under build/.
# The buffer library goes last because the merged library that Yosys hands to ABC lost its cells when it came
# first, and the shared merge cache is turned off because it is keyed on the set of files alone.
libcache -scl -disable
set lib_dir $build_dir/lib
file mkdir $lib_dir
set liberty {}
foreach group {SEQ SIMPLE AO OA INVBUF} {
  set source [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${slow_corner}_nldm_*.lib*]
  set copy $lib_dir/[regsub {\.gz$} [file tail $source] {}]
  if {![file exists $copy]} {
    exec gzip -dcf $source > $copy.[pid]
    file rename -force $copy.[pid] $copy
  }
  lappend liberty $copy
}
foreach lib $liberty {
  read_liberty -lib $lib
}
foreach macro $macro_masters {
  read_liberty -lib $platform_dir/lib/NLDM/$macro.lib
}

# ELABORATION
# The field arithmetic unrolls far past the default limit of 4000 loop steps.
read_slang -D SYNTHESIS --top $design_top -G CHIEN_POSITIONS=$chien_positions --ignore-assertions \
  --unroll-limit=10000000 {*}[expr {$by_unit ? "--keep-hierarchy" : ""}] {*}$::env(RTL_FILES)
hierarchy -check -top $design_top

# REGISTER ARRAYS
# Arrays of registers become flops before the generic passes. Left to them, the words of an array that is
# written in parallel (the Chien location slots, the synchronizer stages) merge into one wide word, whose bits
# are all named after word 0 and no longer pair with the RTL's registers.
yosys proc
memory_collect
memory_map
opt_clean

# GENERIC SYNTHESIS
if {$by_unit} {
  synth -top $design_top -noabc
} else {
  synth -top $design_top -flatten -noabc
}
opt -purge

# REGISTER NAMES
# Flops are named after their output wires before mapping, so that equivalence and scan scripts see RTL names.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# FLOP MAPPING
set dont_use {}
foreach pattern $synth_dont_use {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty [lindex $liberty 0] {*}$dont_use
opt

# LOGIC MAPPING
setundef -zero
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_$flavor"
puts $handle "set_load 3.9"
close $handle
set liberty_args {}
foreach lib $liberty {
  lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use -constr $constraints -D $synth_period_ps
opt_clean -purge

# TIES AND CLEANUP
hilomap -hicell TIEHIx1_ASAP7_75t_$flavor H -locell TIELOx1_ASAP7_75t_$flavor L
splitnets
insbuf -buf BUFx2_ASAP7_75t_$flavor A Y
opt_clean -purge
check -assert -mapped

# REPORTS AND NETLIST
tee -o $output.stat.txt stat {*}$liberty_args
tee -q -o $output.stat.json stat -json {*}$liberty_args
if {$by_unit} {
  flatten
  opt_clean -purge
}
write_verilog -noattr -noexpr -nohex -nodec $output.v
