# B0 routed touch-up: a second, local round on B0's routed ECO, for its 100 ps data-net limit
#
# B0's ECO judged its new nets on estimates, and its route of the whole block gave some of them
# longer wires: B0 on run F05 had 41 data pins over 100 ps at SS after routing, 4 of them over
# 150 ps, worst 178.4 ps at the input of a cluster buffer. This round reads the extracted wires of
# that route and changes little, so that the router keeps every other wire (flow/kept_route.tcl):
#   1. the driver of each data net with a pin over 95 ps gets the smallest larger size of its cell
#      that brings the net to 85 ps on its routed wire (LVT drivers off the clock tree);
#   2. each net still over 95 ps gets a buffer for each cluster of loads (flow/touchup_common.tcl),
#      and one still over it then a buffer beside its driver for all its loads (eco/b0_common.tcl);
#   3. hold at FF is repaired again with B0's 10 ps of uncertainty, since a larger driver is faster.
# The nets between 85 and 95 ps keep their wires: the route had put 6,548 data pins over 85 ps, and
# mending them all would have touched over a thousand more cells. The 15 ps under the limit on the
# mended nets is for the wires of the new nets, which are judged on estimates. The clock tree is
# held, as in B0's ECO.

source flow/platform.tcl
source flow/backend.tcl
source flow/eco_common.tcl
source flow/touchup_common.tcl
source eco/b0_common.tcl
set input [expr {[info exists ::env(TOUCHUP_INPUT)] ? $::env(TOUCHUP_INPUT) : "eco"}]
set output [expr {[info exists ::env(TOUCHUP_OUTPUT)] ? $::env(TOUCHUP_OUTPUT) : "touchup"}]
read_corner_views slow fast
read_db $build/$input.odb
restrict_cells
b0_hold_sequential
set_layer_parasitics
set reports $build/reports
file mkdir $reports
set summary $reports/${output}_summary.txt
file delete $summary
set input_spef $build/$input.spef
eco_read_spef $input_spef
set ::clock_tree_built 1
read_sdc constraints/b0_func.sdc
set block [ord::get_db_block]

# Count the data pins over a bound at SS, clock nets left out
proc data_pins_over {bound tree_nets} {
    set_max_transition $bound [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set count 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-?[\d.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        if {[string first / $name] < 0} {
            set net [get_nets -quiet -of_objects [get_ports -quiet [eco_name_pattern $name]]]
        } else {
            set net [get_nets -quiet -of_objects [get_pins -quiet [eco_name_pattern $name]]]
        }
        if {[llength $net] == 1 && ![dict exists $tree_nets [get_full_name $net]]} {
            incr count
        }
    }
    set_max_transition 150 [current_design]
    return $count
}
proc report_data_pins {stage tree_nets summary} {
    set lines {}
    foreach bound {85 95 100 150} {
        lappend lines [format "%-8s %d data pins over %d ps at SS" $stage [data_pins_over $bound $tree_nets] $bound]
    }
    set channel [open $summary a]
    foreach line $lines {
        puts "b0_touchup: $line"
        puts $channel $line
    }
    close $channel
}

lassign [eco_clock_tree] tree_nets tree_cells
eco_report_state b0_touchup routed $summary 150
report_data_pins routed $tree_nets $summary

# Hold the clock tree, as B0's ECO does
b0_hold_tree $tree_nets $tree_cells

set before [eco_record_cells]
set before_nets [eco_record_nets]
set unrouted [b0_unrouted_nets]
eco_start_route
unset_case_analysis [get_ports {scan_en scan_mode}]

# 1. Larger drivers, judged on the routed wires
set slew_bound 95.0
set slew_target 85.0
set_max_transition $slew_bound [current_design]
lassign [eco_upsize_drivers $slew_target $tree_nets] upsized left
puts "b0_touchup: $upsized slow nets mended by a larger driver, $left left"
eco_estimate_changes $input_spef
report_data_pins upsized $tree_nets $summary

# 2. A buffer for each cluster of loads within 20 um, and a repeater midway to a cluster over 40 um
# from its driver
lassign [buffer_load_clusters $slew_bound 20.0 40.0 $tree_nets b0_${output}_cluster] clustered cluster_buffers
puts "b0_touchup: $clustered slow data nets, $cluster_buffers cluster buffers"
eco_estimate_changes $input_spef
set_max_transition $slew_bound [current_design]
lassign [eco_upsize_drivers $slew_target $tree_nets] upsized left
puts "b0_touchup: $upsized nets of the new buffers mended by a larger driver, $left left"
eco_estimate_changes $input_spef
report_data_pins clusters $tree_nets $summary
puts "b0_touchup: [b0_buffer_at_drivers $slew_bound $tree_nets b0_${output}_drive] nets buffered at their driver"
eco_estimate_changes $input_spef
set_max_transition $slew_bound [current_design]
lassign [eco_upsize_drivers $slew_target $tree_nets] upsized left
puts "b0_touchup: $upsized nets of the driver buffers mended by a larger driver, $left left"
eco_estimate_changes $input_spef
report_data_pins buffered $tree_nets $summary

# 3. Hold at FF with B0's 10 ps of uncertainty, and setup at SS on what changed
# Buffer removal stays off. Removing a buffer merges two nets' global routes, which must end at the
# pin positions, and routes read back from a detailed route do not: run F06's second round stopped
# there with GRT-0703.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
b0_hold_sequential
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_last_gasp -skip_buffer_removal
restrict_cells
b0_hold_sequential
set_input_delay -15 -min -add_delay {*}[at_mean_arrival l2_clk] [get_ports {scan_in[*]}]
repair_timing -hold -hold_margin 2 -allow_setup_violations
eco_report_state b0_touchup repaired $summary 150
report_data_pins repaired $tree_nets $summary
set_max_transition 150 [current_design]

# Legalize the new and resized cells alone and route their nets
lassign [eco_sort_changes $before] moving kept added resized
puts "b0_touchup: $added cells added, $resized resized"
eco_legalize $kept

# Check that the clock tree is A0's
b0_check_tree b0_touchup $tree_nets $tree_cells
set nets [eco_unroute $moving $before_nets $reports/${output}_congestion.rpt]
puts "b0_touchup: [b0_list_rerouted $unrouted $reports/${output}_rerouted_nets.txt] clock nets to route"
set line "b0_touchup: $added cells added, $resized resized; $nets nets changed"
puts $line
set channel [open $summary a]
puts $channel $line
close $channel
write_stage ${output}_placed
