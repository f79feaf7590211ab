# B0 hold touch-up by threshold swaps on the routed database
#
# B0's whole-block route left hold at FF 0.6 ps short on one endpoint with its 10 ps of uncertainty
# (sign-off of B0 on run F05: u_index_list.g_bank[3].held_data[82] into its macro's wd_in[82]).
# Each round swaps to RVT the first LVT cell of each failing hold path whose pins keep 30 ps of
# setup slack at SS; the flavours share one layout, so no wire changes.

source flow/platform.tcl
source flow/backend.tcl
source flow/eco_common.tcl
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
set margin 1.0
set swapped 0
for {set round 0} {$round < 4} {incr round} {
    # Copy each path's output pins before any other query, which frees the paths.
    set cells [dict create]
    set paths {}
    foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $margin] {
        set outputs {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
                lappend outputs $pin
            }
        }
        lappend paths $outputs
    }
    foreach outputs $paths {
        foreach pin $outputs {
            set inst [$pin instance]
            set cell [get_name [get_lib_cells -of_objects $inst]]
            if {![regexp {^(.+)_ASAP7_75t_L$} $cell -> base]
                || ![llength [get_lib_cells -quiet */${base}_ASAP7_75t_R]]
                || [get_property $pin slack_max] < 30.0} {
                continue
            }
            dict set cells [get_full_name $inst] [list $inst ${base}_ASAP7_75t_R]
            break
        }
    }
    if {![dict size $cells]} {
        break
    }
    dict for {name entry} $cells {
        lassign $entry inst cell
        puts "hold_vt: $name to $cell"
        replace_cell $inst $cell
        incr swapped
    }
}
restrict_cells
puts "hold_vt: $swapped cells swapped to RVT"
eco_report_state hold_vt swapped $summary 150
write_stage eco_vt
