# Fill and final views

source flow/platform.tcl
source flow/finish.tcl
# The flow fills its second routed touch-up; B0 fills its own routed ECO (FILL_INPUT=eco).
read_db $build/[expr {[info exists ::env(FILL_INPUT)] ? $::env(FILL_INPUT) : "touchup2"}].odb

# Fill the rows and name nets apart from instances
fill_rows
puts "fill: [name_nets_apart] nets renamed apart from instances"

# Write the final views
write_stage final
write_def $build/final.def
write_verilog $build/final.v
