# Routed-database repair
#
# On the routed and extracted layout: clock pins with slow edges get a buffer, data nets are
# repaired to 100 ps, then setup at SS and hold at FF. The changes are legalized alone and the
# changed nets get new global routes; flow/eco_route.tcl routes the block in detail.
#
# The clock tree's tails are balanced here, group by group (flow/clock_balance.tcl). Run F03's
# routed repair delayed every early branch with 333 buffers instead, which left the register tree's
# late tail (330.7 ps on gated groups of the slot window) where it was and cost hold at FF.

source flow/platform.tcl
source flow/backend.tcl
source flow/eco_common.tcl
source flow/finish.tcl
source flow/touchup_common.tcl
source flow/clock_balance.tcl
set start_db [expr {[info exists ::env(ECO_START_DB)] ? $::env(ECO_START_DB) : "$build/route.odb"}]
read_corner_views slow fast
read_db $start_db
restrict_cells
set_layer_parasitics
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]
set summary $reports/eco_summary.txt
file delete $summary

# Name nets apart from instances
# The extraction's internal nodes of a net named like an instance read back as that instance's
# pins (STA-1652 on the clock stage's delay nets), which loses their wires.
puts "eco: [name_nets_apart] nets renamed apart from instances"

# Read the routed parasitics
# They are extracted in a session of their own (eco/extract.tcl), with the nets named apart as
# here. extract_parasitics orders every wire of the database that it reads and drops the router's
# patches: run F04's first try extracted in this session, and the router's first pass over the kept
# wires then counted 888,216 violations by 30% of the block.
set input_spef $build/eco_input.spef
eco_read_spef $input_spef

# Read the constraints after the extracted wires
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks as
# it is read. Read after the wires, it picks the register that sign-off picks on this layout.
set ::clock_tree_built 1
read_sdc [mode_sdc func]
report_figures eco_before {slow fast}
report_check_types -max_slew -max_capacitance -violators > $reports/eco_before_electrical.txt
set before [eco_record_cells]
set before_nets [eco_record_nets]
set time_scale [expr {[sta::unit_scale time] / 1e-12}]

eco_start_route
eco_report_state eco start $summary 100
set_max_transition 150 [current_design]
eco_estimate_changes $input_spef

# Give the driver's input pin of a net: a buffer's A or a clock gate's CLK
proc driver_input {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
            if {[$inst findITerm $pin] ne "NULL"} {
                return [$inst findITerm $pin]
            }
        }
    }
    return ""
}

# Give an instance's place in microns
proc place_of {inst} {
    lassign [$inst getLocation] x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# List the clock tree's late registers
# Sinks more than 70 ps after the start of the fullest 80 ps window count as late, which leaves
# 10 ps for the routing of the changes. They are listed on the extracted wires before the clock
# pins below get buffers (flow/clock_balance.tcl).
lassign [balance_report eco_clock_before l2_clk 80.0 $summary] low high
set late [expr {$low + 70.0}]
set late_registers [balance_late_registers l2_clk $late]

# Buffer register clock pins with slow edges
# The tree builder hung a few registers on long branch stubs, whose edge at the pin exceeded the
# 60 ps clock-pin limit at TT (147 ps in run F01, 101 to 115 ps at SS on four pins in run F02).
# Each such pin gets a strong buffer of its own at the driver of its net, which drives the stub
# alone. 80 ps at SS stands for 60 ps at TT.
set clock_pin_slew 80.0
set slow_pins [dict create]
foreach pin [all_registers -clock_pins] {
    set slew [expr {[get_property $pin slew_max] * $time_scale}]
    if {$slew > $clock_pin_slew} {
        dict lappend slow_pins [[sta::sta_to_db_pin $pin] getNet] [list $pin $slew]
    }
}
# The pins are listed before any buffer goes in: a buffer re-estimates its net, and the other slow
# pins of that net then read fast on the estimate (run F04's first try buffered one of three pins
# of a net at 106 ps and left the two others at 105 and 106 ps). A net's slow pins share a buffer.
set sharpened 0
dict for {net entries} $slow_pins {
    set pins [lmap entry $entries {lindex $entry 0}]
    set driver [driver_input $net]
    set location [place_of [[sta::sta_to_db_pin [lindex $pins 0]] getInst]]
    if {$driver ne ""} {
        set location [place_of [$driver getInst]]
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $pins -location $location \
        -buffer_name clock_pin_buffer -net_name clock_pin_buffer_net
    foreach entry $entries {
        puts [format "eco: clock pin %s at %.1f ps, buffered" [get_full_name [lindex $entry 0]] [lindex $entry 1]]
        incr sharpened
    }
}
puts "eco: $sharpened clock pins buffered"

# Read the extracted wires again after the clock change
# insert_buffer estimates every net that it touches, the tree nets above the new buffers too, and
# a placement estimate of a routed trunk put the latest sinks 50 ps later than its extraction. The
# tree nets keep their extraction, in which the new buffer's input reads as a pin without wire.
eco_estimate_changes $input_spef

# Balance the clock tree's tails (flow/clock_balance.tcl)
# Late groups get driver copies and their clock-pin buffers a larger size midway; then, against the
# registers' own fullest window, the early register and the macro clocks that review finding R10
# puts well ahead of their registers (32.1 and 30.2 ps at SS in run F07) get delay cells that bring
# them to the registers' start, a lead of about 25 ps. The estimate of the new nets misses their
# input wires, so the routed touch-up (flow/touchup.tcl) repairs hold and setup again on their
# extraction: run T02, which balanced in the touch-up itself, left 88 endpoints up to 5.2 ps short of
# hold at FF at the macros whose clocks it had delayed.
puts "eco: [balance_copy_drivers l2_clk $late 100.0 25.0 15.0 BUFx12f_ASAP7_75t_SL] clock driver copies"
eco_estimate_changes $input_spef
puts "eco: [balance_resize_pin_buffers $late_registers BUFx12f_ASAP7_75t_SL] clock-pin buffers resized and moved"
eco_estimate_changes $input_spef
lassign [balance_report eco_clock_copied l2_clk 80.0 $summary register] low high
puts "eco: [balance_delay_early l2_clk $low [expr {$low + 2.0}] \
    {BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L}] clock delay cells"
eco_estimate_changes $input_spef
balance_report eco_clock_balanced l2_clk 80.0 $summary

# Free the test controls
# Under case analysis scan_en and scan_mode are constants, which repair_design leaves alone, and
# the scan paths, which shift mode times with hold uncertainty of its own, would not be repaired
# for hold.
unset_case_analysis [get_ports {scan_en scan_mode}]

# Repair the data nets to 100 ps
# B0's data-net limit, so that A0 meets its 150 ps with room and B0 starts near its own target.
lassign [eco_clock_tree] tree_nets tree_cells
set slew_target 95.0
set_max_transition 100 [current_design]
lassign [eco_upsize_drivers $slew_target $tree_nets] upsized left
puts "eco: $upsized slow nets mended by a larger driver, $left left"
eco_estimate_changes $input_spef
puts "eco: [eco_split_wires $slew_target $tree_nets] slow wires split by a buffer"
repair_design -slew_margin 5
set_max_transition 150 [current_design]

# Repair setup at SS with SLVT allowed
# The margin is ECO_SETUP_MARGIN, 10 ps in A0. The grade takes 5 ps: in run G02 this repair, on the one
# loop endpoint between +8.9 and +10 ps, stopped at its first move with GRT-0703 (no routed segment
# at a pin), and the routed touch-ups repair setup again with 10 ps on the next route.
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
repair_timing -setup -setup_margin [flow_setting ECO_SETUP_MARGIN 10] -repair_tns 100 -skip_last_gasp
restrict_cells

# Give the scan inputs a hold margin of their own
# Shift mode takes its own register as the scan ports' clock reference, which sign-off put 11 ps
# earlier at FF than the functional mode's (B0 trial on run F01's database). The scan inputs are
# repaired as if they arrived 15 ps earlier.
set_input_delay -15 -min -add_delay {*}[at_mean_arrival l2_clk] [get_ports {scan_in[*]}]

# Repair hold at FF
# The 5 ps margin on the SDC's 5 ps uncertainty covers the routing of the new buffers and leaves
# B0, with 10 ps of uncertainty, few endpoints to mend. A configuration whose SDC carries the 10 ps
# takes 2 ps (ECO_HOLD_MARGIN), as B0's own repair does.
repair_timing -hold -hold_margin [flow_setting ECO_HOLD_MARGIN 5] -allow_setup_violations
eco_report_state eco repaired $summary 100
set_max_transition 150 [current_design]

# Legalize the new and resized cells alone and route their nets
lassign [eco_sort_changes $before] moving kept added resized
puts "eco: $added cells added, $resized resized"
eco_legalize $kept
set nets [eco_unroute $moving $before_nets $reports/eco_congestion.rpt]
set line "eco: $added cells added, $resized resized; $nets nets changed"
puts $line
set channel [open $summary a]
puts $channel $line
close $channel
write_stage eco_placed
