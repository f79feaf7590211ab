# Routed timing report

source flow/platform.tcl
source flow/backend.tcl
set corner $::env(FLOW_CORNER)
read_corner_views $corner
read_db $build/final.odb
restrict_cells
set_layer_parasitics
set ::clock_tree_built 1
read_sdc [mode_sdc func]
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

# Count what the later revision's hold uncertainty would touch
# B0 raises the hold uncertainty from 5 to 10 ps on the routed database. At the fast corner, the
# endpoints that would then fail hold are counted against the instances, of which B0 may touch 3%.
if {$corner eq "fast"} {
    set instances 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} {
            incr instances
        }
    }
    set before [sta::endpoint_violation_count min]
    foreach clock {l2_clk cfg_clk} {
        set_clock_uncertainty -hold 10 [get_clocks $clock]
    }
    set after [sta::endpoint_violation_count min]
    set channel [open $reports/route_hold10_fast.txt w]
    foreach line [list \
        [format "fast   hold endpoints failing at 5 ps uncertainty: %d" $before] \
        [format "fast   hold endpoints failing at 10 ps uncertainty: %d, against %d instances without fill (%.2f%%)" \
            $after $instances [expr {100.0 * $after / $instances}]]] {
        puts $line
        puts $channel $line
    }
    close $channel
    report_checks -path_delay min -group_path_count 20 -format end > $reports/route_hold10_fast_paths.txt
}
