# Global route

source flow/platform.tcl
source flow/backend.tcl
read_corner_views slow fast
read_db $build/cts.odb
restrict_cells
set_layer_parasitics
set ::clock_tree_built 1
read_sdc [mode_sdc func]
unset_case_analysis [get_ports scan_en]
set reports $build/reports

# Route signals on M2 to M7
# M1 holds the cell pins and rails, and M8 and M9 carry only the supply grid. The clock stays on
# M5 to M7, where the global route uses a quarter of the tracks or less: on M4 to M7 its upper nets
# were detoured to 2.5 to 3.4 times their half-perimeter, and 5% of the sinks arrived more than
# 85 ps after the median (run C04).
# The adjustments keep room for the detailed router where pins crowd M2: at 0.25 on every layer, a
# first detailed route (run C01) left 22,190 violations after its first pass, 7,098 of them
# end-of-line keep-outs on M2, and did not converge. With 0.5, 0.4 and 0.3 on M2, M3 and above, the
# global router still had overflow after 17 extra rounds (run C02).
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.25

# Route without overflow
# Without -allow_congestion the router stops on any overflow that it cannot resolve.
global_route -congestion_iterations 50 -congestion_report_file $reports/global_route_congestion.rpt -verbose

# Report the first route
estimate_parasitics -global_routing
report_figures global_route_first {slow fast}

# Check antennas
# The kit's technology LEF carries no antenna rules and the library no diode, so there is nothing
# for repair_antennas to do. The check stays to catch a changed LEF.
check_antennas -report_file $reports/global_route_antennas.rpt

# Repair with the routed estimate
# The routed clock nets arrive later and spread wider than the placement estimate, which opens hold
# misses between chain neighbours on different branches. The repairs are routed incrementally.
# Setup keeps 35 ps and hold 10 ps in hand for what detailed routing adds, which was 38 ps of
# setup and up to 15 ps of hold in run F01. Over A0's 5 ps of uncertainty that repairs hold to 15 ps;
# a configuration whose SDC carries 10 ps takes 5 ps in hand (GR_HOLD_MARGIN) for the same 15. Data-net transitions are repaired on the routed
# database, since repair_design here, under the incremental router, ran for over 25 minutes.
estimate_parasitics -global_routing
global_route -start_incremental
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
repair_timing -setup -setup_margin 35 -repair_tns 100 -skip_last_gasp
restrict_cells
repair_timing -hold -hold_margin [flow_setting GR_HOLD_MARGIN 10] -allow_setup_violations
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/global_route_congestion_repair.rpt

# Report with the routed estimate
estimate_parasitics -global_routing
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $reports/global_route_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $reports/global_route_hold_fast.txt
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1 > $reports/global_route_worst_slow.txt
report_check_types -max_slew -max_capacitance -violators > $reports/global_route_electrical.txt
report_figures global_route {slow fast}

write_stage global_route
