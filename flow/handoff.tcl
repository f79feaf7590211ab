# Hand-off views

source flow/platform.tcl
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_OUT)
file mkdir $out

# Read one corner's timing views
# A timing model is written in a session with one corner, because with several loaded every model
# takes the slow corner's clock-to-output.
source flow/handoff_views.tcl
if {$view in {liberty sdc}} {
    set corner $::env(HANDOFF_CORNER)
    read_one_corner $corner
}
read_db $::env(HANDOFF_DB)

# Write the abstract
if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $out/bergelmir_wp.lef
    puts "handoff: $out/bergelmir_wp.lef"
    exit
}
set ::clock_tree_built 1

# Read the extracted wires ahead of the constraints, as sign-off does
# The port budgets count from the mean clock arrival that the SDC measures as it is read.
read_spef $::env(HANDOFF_SPEF)

# Write the mode's constraints as the timer holds them
# Port budgets then stand against the register that the layout's mean clock arrival picked.
if {$view eq "sdc"} {
    read_sdc $::env(HANDOFF_SDC)
    write_sdc -no_timestamp $out/bergelmir_wp_$::env(HANDOFF_MODE).sdc
    puts "handoff: $out/bergelmir_wp_$::env(HANDOFF_MODE).sdc"
    exit
}

# Read the constraints without port drivers
# write_timing_model counts a port's driving cell into every arc, so the clock port's buffer would
# stand in the model twice once the chip drives the port. The drivers are dropped as the SDC is read.
rename set_driving_cell {}
proc set_driving_cell {args} {}
read_sdc $::env(HANDOFF_SDC)

# Write the timing model
write_timing_model -library_name bergelmir_wp_$corner -cell_name bergelmir_wp $out/bergelmir_wp_$corner.lib
puts "handoff: $out/bergelmir_wp_$corner.lib"
