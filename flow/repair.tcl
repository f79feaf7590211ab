# Electrical repair

source flow/platform.tcl
read_stage global_place
estimate_parasitics -placement

# Free the test controls
# Under case analysis scan_en and scan_mode are constants, which buffer_ports and repair_design
# leave alone, and scan_en alone loads every scan flop and clock gate.
unset_case_analysis [get_ports {scan_en scan_mode}]

# Buffer the ports
buffer_ports

# Repair data nets to 100 ps
# The tighter transition leaves the later revision's limit met without touching these nets again.
# The 10% margin absorbs the moves of legalization, which left pins up to 110 ps without it.
set_max_transition 100 [current_design]
repair_design -slew_margin 10
report_design_area

write_stage repair
