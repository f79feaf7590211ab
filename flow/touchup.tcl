# Routed touch-up: local repair rounds on the routed repair's detailed route
#
# The first round (touchup) reads the routed repair's route (eco.odb), the second (touchup2, with
# TOUCHUP_ROUND=2) the first one's route (touchup.odb), so that what the first round changed,
# its clock changes included, is repaired again on its own extraction.
#
# The routed repair (flow/eco.tcl) judges its new nets on placement estimates, and the route that
# follows it gives some of them much longer wires: run F04's route left 45 pins over 150 ps at SS,
# every one of the ten worst on a net that the repair had split (the worst, 46 fF of wire over nine
# register inputs), and one such net cost the allocation loop 72 ps of setup. This round reads the
# extracted wires of that route and changes little, so that the router can keep every other wire:
#   1. setup at SS by threshold swaps alone, which change no footprint and so no wire;
#   2. data nets with a pin over 130 ps at SS get a buffer for each cluster of loads, placed at the
#      cluster;
#   3. register clock pins over 80 ps at SS get their buffer moved to the pins, or a new one there;
#   4. setup and hold are repaired again on the few changed nets, the routed repair's clock
#      changes included, which this round reads routed and extracted.
# The changes are legalized alone and get new global routes; flow/touchup_route.tcl routes them
# among the kept wires.

source flow/platform.tcl
source flow/backend.tcl
source flow/eco_common.tcl
source flow/finish.tcl
source flow/touchup_common.tcl
source flow/clock_balance.tcl
read_corner_views slow fast
set round [expr {[info exists ::env(TOUCHUP_ROUND)] ? $::env(TOUCHUP_ROUND) : 1}]
set stage [dict get {1 touchup 2 touchup2} $round]
read_db $build/[dict get {1 eco 2 touchup} $round].odb
restrict_cells
set_layer_parasitics
set reports $build/reports
file mkdir $reports
set summary $reports/${stage}_summary.txt
file delete $summary
puts "touchup: [name_nets_apart] nets renamed apart from instances"
set input_spef $build/${stage}_input.spef
eco_read_spef $input_spef
set ::clock_tree_built 1
read_sdc [mode_sdc func]
report_figures ${stage}_before {slow fast}
eco_report_state touchup start $summary 150
set time_scale [expr {[sta::unit_scale time] / 1e-12}]
lassign [eco_clock_tree] tree_nets tree_cells

# Swap cells of the slowest paths to SLVT (flow/touchup_common.tcl)
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
puts "touchup: [swap_slow_paths 20 6 $tree_cells] cells swapped to SLVT"
restrict_cells
eco_report_state touchup swapped $summary 150

# Record the layout after the swaps, which the router need not see
set before [eco_record_cells]
set before_nets [eco_record_nets]
eco_start_route

# Buffer the load clusters of slow data nets (flow/touchup_common.tcl)
# Nets with a pin over TOUCHUP_SLEW_BOUND at SS (130 ps in A0, 95 ps where a configuration holds its
# data nets to 100 ps), with loads clustered within 25 um, and a repeater midway to a cluster more
# than 40 um away.
set cluster_bound [expr {[info exists ::env(TOUCHUP_SLEW_BOUND)] ? $::env(TOUCHUP_SLEW_BOUND) : 130.0}]
lassign [buffer_load_clusters $cluster_bound 25.0 40.0 $tree_nets touchup_cluster] clustered cluster_buffers
puts "touchup: $clustered slow data nets, $cluster_buffers cluster buffers"
eco_estimate_changes $input_spef

# Bring clock-pin buffers to their pins
# A register clock pin over 80 ps at SS (60 ps at TT) whose net is driven by a clock-pin buffer of
# the routed repair gets that buffer moved to the centre of its loads; any other such pin gets a
# BUFx4 of its own there. The pins are listed first.
set clock_pin_slew 80.0
set slow_clock [dict create]
foreach pin [all_registers -clock_pins] {
    set slew [expr {[get_property $pin slew_max] * $time_scale}]
    if {$slew > $clock_pin_slew} {
        dict lappend slow_clock [[sta::sta_to_db_pin $pin] getNet] [list $pin $slew]
    }
}
set moved {}
dict for {net entries} $slow_clock {
    set pins [lmap entry $entries {lindex $entry 0}]
    foreach entry $entries {
        puts [format "touchup: clock pin %s at %.1f ps" [get_full_name [lindex $entry 0]] [lindex $entry 1]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver ne "" && [string match clock_pin_buffer* [$driver getName]]} {
        lassign [iterm_centroid [$net getITerms]] cx cy
        $driver setLocation [ord::microns_to_dbu $cx] [ord::microns_to_dbu $cy]
        $driver setPlacementStatus PLACED
        lappend moved $driver
        puts "touchup: [$driver getName] moved to $cx $cy"
    } else {
        lassign [centroid $pins] cx cy
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $pins -location [list $cx $cy] \
            -buffer_name touchup_clock_pin -net_name touchup_clock_pin_net
    }
}
eco_estimate_changes $input_spef

# Balance the clock tree's late tail again on the routed repair's route (first round only)
# The routed repair's driver copies are judged on an estimate that misses their input wires, and
# the whole-block route that follows may give a copy on a long trunk branch a slow input edge: run
# T03's route gave the copy on clknet_3_1__leaf_l2_clk_regs 142 ps of edge, and its ten registers
# arrived at 322.5 ps, 6.5 ps past the window. Late groups are mended here once more, on their
# extraction, with a repeater midway where the slow pins lie more than 40 um from their driver;
# the second round then repairs hold and setup on this round's route. The second round only
# reports the spread.
lassign [balance_report ${stage}_clock l2_clk 80.0 $summary] low high
if {$round == 1} {
    set late [expr {$low + 70.0}]
    set late_registers [balance_late_registers l2_clk $late]
    puts "touchup: [balance_copy_drivers l2_clk $late 100.0 25.0 15.0 BUFx12f_ASAP7_75t_SL 40.0] clock driver copies"
    eco_estimate_changes $input_spef
    puts "touchup: [balance_resize_pin_buffers $late_registers BUFx12f_ASAP7_75t_SL] clock-pin buffers resized and moved"
    eco_estimate_changes $input_spef
    balance_report ${stage}_clock_balanced l2_clk 80.0 $summary
}

# Delay the early sinks against the latest one, in both rounds
# Only where a configuration sets TOUCHUP_DELAY_EARLY. Run G02's second round read 12 registers
# 6 to 8 ps past its fullest window, behind clones of one clock gate whose inputs were sharp, so
# that no step above applied. On the tree's estimate, larger gates moved such registers by 1 ps
# and copies of the gates by -9 to +18 ps. The sinks more than 78 ps before the latest get delay
# cells instead, where they are few enough (at most 40) to be the tail.
if {[flow_setting TOUCHUP_DELAY_EARLY 0]} {
    set sinks [balance_sink_arrivals l2_clk]
    set start [expr {[lindex $sinks end 0] - 78.0}]
    set early 0
    foreach entry $sinks {
        if {[lindex $entry 0] >= $start} {
            break
        }
        incr early
    }
    if {$early > 0 && $early <= 40} {
        puts "touchup: [balance_delay_early l2_clk $start [expr {$start + 2.0}] \
            {BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L}] clock delay cells"
        eco_estimate_changes $input_spef
        balance_report ${stage}_clock_delayed l2_clk 80.0 $summary
    } else {
        puts [format "touchup: %d sinks more than 78 ps before the latest at %.1f ps, no delay cells" $early \
            [lindex $sinks end 0]]
    }
}

# Repair setup at SS and hold at FF on what changed
# The cluster buffers add a stage to their loads, which the setup repair may take back where the
# margin is small; hold keeps the routed repair's margin (ECO_HOLD_MARGIN, 5 ps in A0).
unset_case_analysis [get_ports {scan_en scan_mode}]
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
puts "touchup: [swap_slow_paths 10 4 $tree_cells] more cells swapped to SLVT"
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_last_gasp
restrict_cells
set_input_delay -15 -min -add_delay {*}[at_mean_arrival l2_clk] [get_ports {scan_in[*]}]
repair_timing -hold -hold_margin [flow_setting ECO_HOLD_MARGIN 5] -allow_setup_violations
eco_report_state touchup repaired $summary 150
eco_report_state touchup repaired $summary 130
set_max_transition 150 [current_design]

# Legalize the new, resized and moved cells alone and route their nets
# Every cell changed after the incremental global route opened counts, flavour swaps too, since
# the global router routes again each net of a swapped cell and its wire must then go.
lassign [eco_sort_changes $before] moving kept added resized
set moving [concat $moving $moved]
set kept [lmap inst $kept {
    if {[lsearch -exact $moved $inst] >= 0} {
        continue
    }
    set inst
}]
puts "touchup: $added cells added, $resized resized, [llength $moved] moved"
eco_legalize $kept
set nets [eco_unroute $moving $before_nets $reports/${stage}_congestion.rpt]
set line "touchup: $added cells added, $resized resized, [llength $moved] moved; $nets nets changed"
puts $line
set channel [open $summary a]
puts $channel $line
close $channel
write_stage ${stage}_placed
