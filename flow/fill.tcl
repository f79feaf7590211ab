# Fill and final views

source flow/platform.tcl
source flow/finish.tcl
read_db $build/eco.odb

# Fill the rows and name nets apart from instances
fill_rows
puts "fill: [name_nets_apart] nets renamed apart from instances"

# Write the final views
write_stage final
write_def $build/final.def
write_verilog $build/final.v
