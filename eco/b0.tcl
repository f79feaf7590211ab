# B0 engineering change
#
# On A0's routed database, with B0's constraints (10 ps of hold uncertainty on l2_clk) and its
# 100 ps limit on data nets: larger drivers and split wires for slow data nets, repair_design,
# setup at SS and hold at FF. The clock tree is held, the changes are legalized alone and the
# changed nets get new global routes; the detailed route and fill are the flow's routed-repair
# stages, run in B0's folder.

source flow/platform.tcl
source flow/backend.tcl
source flow/eco_common.tcl
source flow/touchup_common.tcl
source eco/b0_common.tcl
set start_spef $::env(B0_START_SPEF)
set reports $build/reports
file mkdir $reports
set summary $reports/b0_summary.txt
file delete $summary

# Read A0 without its fill
read_corner_views slow fast
read_db $::env(B0_START_DB)
restrict_cells
b0_hold_sequential
set_layer_parasitics
set block [ord::get_db_block]
remove_fillers

# Read A0's extracted wires at both corners, then the B0 constraints
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks as
# it is read. Read before the wires, it picked another register than sign-off does, and hold on
# the intake inputs at FF read 15 ps better here than after routing (trial on run F01's database).
eco_read_spef $start_spef
set ::clock_tree_built 1
read_sdc constraints/b0_func.sdc
set before [eco_record_cells]
set before_nets [eco_record_nets]
set unrouted [b0_unrouted_nets]
puts "b0: [dict size $before] A0 instances without fill"

# Hold the clock tree
# Its nets and buffers are dont_touch. The clock gates stay free, because their test enables are
# data pins that a repair may have to buffer, and no repair resizes a cell that drives a clock net.
# The tree is compared with A0's after the repairs.
lassign [eco_clock_tree] tree_nets tree_cells
b0_hold_tree $tree_nets $tree_cells
puts "b0: clock tree of [dict size $tree_nets] nets and [dict size $tree_cells] cells held"

eco_start_route
eco_report_state b0 A0 $summary 100

# Free the test controls
# Under case analysis scan_en and scan_mode are constants, which repair_design leaves alone, and
# the scan paths, which shift mode times with the same 10 ps of hold uncertainty, would not be
# repaired for hold.
unset_case_analysis [get_ports {scan_en scan_mode}]

# Repair the data nets to 100 ps
# Larger drivers first, judged on the extracted wires, then a buffer for each cluster of loads
# within 20 um on the nets still slow (flow/touchup_common.tcl), then repair_design. The 5% margin
# covers the routing of the new nets.
set slew_target 95.0
set_max_transition 100 [current_design]
lassign [eco_upsize_drivers $slew_target $tree_nets] upsized left
puts "b0: $upsized slow nets mended by a larger driver, $left left"
eco_estimate_changes $start_spef
lassign [buffer_load_clusters $slew_target 20.0 40.0 $tree_nets b0_cluster] clustered cluster_buffers
puts "b0: $clustered slow nets, $cluster_buffers cluster buffers"
eco_estimate_changes $start_spef
set_max_transition 100 [current_design]
repair_design -slew_margin 5
set_max_transition 150 [current_design]

# Repair setup at SS
# SLVT is free for setup here, as in the flow's routed repair.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
b0_hold_sequential
repair_timing -setup -setup_margin 5 -skip_last_gasp
restrict_cells
b0_hold_sequential

# Give the scan inputs a hold margin of their own
# Shift mode takes its own register as the scan ports' clock reference, which sign-off put 11 ps
# earlier at FF than the functional mode's (trial on run F01's database). The scan inputs are
# repaired as if they arrived 15 ps earlier.
set_input_delay -15 -min -add_delay {*}[at_mean_arrival l2_clk] [get_ports {scan_in[*]}]

# Repair hold at FF
# The SDC carries the 10 ps uncertainty, and the 2 ps margin covers the routing of the new buffers
# and the few ps by which shift mode differs on the other paths.
repair_timing -hold -hold_margin 2
eco_report_state b0 repaired $summary 100
set_max_transition 150 [current_design]

# Legalize the new and resized cells alone
lassign [eco_sort_changes $before] moving kept added resized
puts "b0: $added cells added, $resized resized"
eco_legalize $kept

# Check that the clock tree is A0's
b0_check_tree b0 $tree_nets $tree_cells

# Route the changed nets globally
# flow/eco_route.tcl routes the block in detail and flow/fill.tcl fills it and writes B0's views.
puts "b0: [eco_unroute $moving $before_nets $reports/b0_congestion.rpt] nets changed"
puts "b0: [b0_list_rerouted $unrouted $reports/b0_rerouted_nets.txt] clock nets to route"
write_stage eco_placed
