# B0 hold touch-up by threshold swaps on the routed database
#
# B0's whole-block route left hold at FF 0.6 ps short on one endpoint with its 10 ps of uncertainty
# (sign-off of B0 on run F05: u_index_list.g_bank[3].held_data[82] into its macro's wd_in[82]).
# Each round swaps to RVT the first LVT cell of each failing hold path whose pins keep 30 ps of
# setup slack at SS; the flavours share one layout, so no wire changes.

source flow/platform.tcl
source flow/backend.tcl
source flow/eco_common.tcl
source flow/touchup_common.tcl
read_corner_views slow fast
read_db $build/touchup2.odb
set_layer_parasitics
eco_read_spef $build/touchup2.spef
set ::clock_tree_built 1
read_sdc constraints/b0_func.sdc
set reports $build/reports
file mkdir $reports
set summary $reports/hold_vt_summary.txt
file delete $summary
eco_report_state hold_vt routed $summary 150
unset_dont_use [get_lib_cells *_ASAP7_75t_R]
set swapped [swap_hold_paths 1.0 30.0 4 {L R} hold_vt]
restrict_cells
puts "hold_vt: $swapped cells swapped to RVT"
eco_report_state hold_vt swapped $summary 150
write_stage eco_vt
