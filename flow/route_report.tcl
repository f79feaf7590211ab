# Routed timing report

source flow/platform.tcl
source flow/backend.tcl
set corner $::env(FLOW_CORNER)
read_corner_views $corner
read_db $build/final.odb
restrict_cells
set_layer_parasitics
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set reports $build/reports

# Extract the routed parasitics
# One corner a session, because a second loaded corner mixes its clock latencies into the first.
define_process_corner -ext_model_index 0 $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final_$corner.spef
read_spef $build/final_$corner.spef

# Report the corner
report_checks -path_delay max -group_path_count 20 -format end > $reports/route_setup_$corner.txt
report_checks -path_delay min -group_path_count 20 -format end > $reports/route_hold_$corner.txt
report_checks -path_delay max -fields {fanout cap slew} -digits 1 > $reports/route_worst_setup_$corner.txt
report_checks -path_delay min -fields {fanout cap slew} -digits 1 > $reports/route_worst_hold_$corner.txt
report_clock_latency -digits 1 > $reports/route_latency_$corner.txt
report_check_types -max_slew -max_capacitance -violators > $reports/route_electrical_$corner.txt
report_figures route_$corner $corner
