# Global placement

source flow/platform.tcl
read_stage pdn

# Place for timing
# The density target leaves room between cells for the repair buffers that follow.
global_placement -timing_driven -density $::env(PLACE_DENSITY)

write_stage global_place
