# Synthesis

yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set build $::env(FLOW_BUILD)
set top bergelmir_wp

# Collect the slow-corner LVT views
set cell_libs {}
foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs [lindex [glob $platform/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib.gz] 0]
}
set flop_lib $platform/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
lappend cell_libs $flop_lib

# Read cells and macros as black boxes
foreach lib $cell_libs {
    read_liberty -lib $lib
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_64x256} {
    read_liberty -lib $platform/$macro.lib
}

# Read the RTL
read_slang -D SYNTHESIS --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Drop assertions and prints
chformal -remove
delete {t:$print}

# Elaborate and flatten
# Register names keep their module path, which the floorplan and timing queries use.
synth -top $top -flatten
opt_clean -purge
yosys rename -wire t:$*DFF*

# Map flops
# Only flops with a scan twin may be used (DFFHQNx* becomes SDFHx*), so the Q-output x4 flops
# are left out. Scan flops and clock gates come from the scan swap and the RTL only.
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*} {
    lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use
opt

# Map logic for delay
# ABC maps for the configuration's L2 period and sees every output loaded by four BUFx2 inputs.
set constraints $build/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
set liberty_args {}
foreach lib $cell_libs {
    lappend liberty_args -liberty $lib
}
setundef -zero
abc -D $::env(SYNTH_PERIOD_PS) {*}$liberty_args {*}$dont_use -constr $constraints

# Clean up the netlist
# Each constant pin gets its own tie cell, so that no constant net spans the core.
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge

# Report and write
tee -o $build/reports/synth_check.txt check -mapped
tee -o $build/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noexpr -nohex -nodec -noattr $build/synth.v.part
file rename -force $build/synth.v.part $build/synth.v
