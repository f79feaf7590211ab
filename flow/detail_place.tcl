# Detailed placement

source flow/platform.tcl
read_stage repair

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supplies of cells added since the grid
global_connect
report_design_area

write_stage placed
write_def $build/placed.def
