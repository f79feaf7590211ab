# Routed-database repair
#
# On the routed and extracted layout: clock pins with slow edges get a buffer, the earliest clock
# branches get delay buffers, data nets are repaired to 100 ps, then setup at SS and hold at FF.
# The changes are legalized alone; the changed nets get new global routes and the block is routed
# again in detail.

source flow/platform.tcl
source flow/backend.tcl
source flow/eco_common.tcl
source flow/finish.tcl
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

# Extract the routed parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_input.spef
eco_read_spef $build/eco_input.spef

# Read the constraints after the extracted wires
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks as
# it is read. Read after the wires, it picks the register that sign-off picks on this layout.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
report_figures eco_before {slow fast}
report_check_types -max_slew -max_capacitance -violators > $reports/eco_before_electrical.txt
set before [eco_record_cells]
set time_scale [expr {[sta::unit_scale time] / 1e-12}]
set mean_before [mean_clock_arrival l2_clk slow]

eco_start_route
eco_report_state eco start $summary 100
set_max_transition 150 [current_design]
eco_estimate_changes $build/eco_input.spef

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

# Buffer register clock pins with slow edges
# The tree builder hung a few registers on long branch stubs, whose edge at the pin exceeded the
# 60 ps clock-pin limit at TT (147 ps in run F01, 101 to 115 ps at SS on four pins in run F02).
# Each such pin gets a strong buffer of its own at the driver of its net, which drives the stub
# alone. 80 ps at SS stands for 60 ps at TT.
set clock_pin_slew 80.0
set sharpened 0
foreach pin [all_registers -clock_pins] {
    set slew [expr {[get_property $pin slew_max] * $time_scale}]
    if {$slew <= $clock_pin_slew} {
        continue
    }
    set driver [driver_input [[sta::sta_to_db_pin $pin] getNet]]
    set location [place_of [[sta::sta_to_db_pin $pin] getInst]]
    if {$driver ne ""} {
        set location [place_of [$driver getInst]]
    }
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -load_pins $pin -location $location \
        -buffer_name clock_pin_buffer -net_name clock_pin_buffer_net
    puts [format "eco: clock pin %s at %.1f ps, buffered" [get_full_name $pin] $slew]
    incr sharpened
}
puts "eco: $sharpened clock pins buffered"

# Read the extracted wires again after each clock change
# insert_buffer estimates every net that it touches, the tree nets above the new buffers too, and
# a placement estimate of a routed trunk put the latest sinks 50 ps later than its extraction. The
# tree nets keep their extraction, in which the new buffer's input reads as a pin without wire.
eco_estimate_changes $build/eco_input.spef

# Delay the earliest clock branches
# Skew counts over every sink, macro clock pins included. Each clock net whose sinks all arrive
# earlier than the latest sink less the skew target gets delay buffers, about 12 ps each at SS,
# and never past the latest sink. A net whose loads are all sinks gets them ahead of its driver;
# a net that also feeds tree buffers or clock gates gets them on its early sink pins alone, since
# a delay ahead of its driver would also move every branch below it, which is balanced on its own
# (run F03's first try delayed such trunks and their leaves both, and the latest sinks went from
# 347 to 373 ps). A second round corrects the first against the same latest arrival. The late tail
# is left alone, since only a new tree moves it.
set skew_target 70.0
set step 12.0
set delayed 0
set latest 0.0
foreach pin [all_registers -clock l2_clk -clock_pins] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise] * $time_scale)}]
}
set floor [expr {$latest - $skew_target}]

# Count a net's load pins
proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
            incr count
        }
    }
    return $count
}

foreach round {1 2} {
    set arrivals [dict create]
    set sink_pins [dict create]
    foreach pin [all_registers -clock l2_clk -clock_pins] {
        set arrival [expr {[get_property $pin arrival_max_rise] * $time_scale}]
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict lappend arrivals $net $arrival
        dict lappend sink_pins $net [list $arrival $pin]
    }
    dict for {net values} $arrivals {
        set values [lsort -real $values]
        set location ""
        if {[llength $values] == [load_count $net]} {
            # Every load is a sink: delay the whole net ahead of its driver
            set earliest [lindex $values 0]
            set count [expr {int(ceil(($floor - $earliest) / $step))}]
            set count [expr {min($count, int(floor(($latest - 5.0 - [lindex $values end]) / $step)))}]
            set driver [driver_input $net]
            if {$count < 1 || $driver eq ""} {
                continue
            }
            set load [get_pins [eco_name_pattern "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]]
            set location [place_of [$driver getInst]]
            set first_cell BUFx2_ASAP7_75t_SL
            set kind "branch"
        } else {
            # The net also feeds the tree: delay only its sinks that arrive early
            set early {}
            set late_end 0.0
            foreach entry [dict get $sink_pins $net] {
                lassign $entry arrival pin
                if {$arrival < $floor} {
                    lappend early $pin
                    set late_end [expr {max($late_end, $arrival)}]
                }
            }
            if {![llength $early]} {
                continue
            }
            set earliest [lindex $values 0]
            set count [expr {int(ceil(($floor - $earliest) / $step))}]
            set count [expr {min($count, int(floor(($latest - 5.0 - $late_end) / $step)))}]
            if {$count < 1} {
                continue
            }
            set load $early
            set location [place_of [[sta::sta_to_db_pin [lindex $early 0]] getInst]]
            set first_cell BUFx4_ASAP7_75t_SL
            set kind "sinks of"
        }
        # The first buffer drives the load; each further one drives the one before
        for {set index 0} {$index < $count} {incr index} {
            set cell [expr {$index == 0 ? $first_cell : "BUFx2_ASAP7_75t_SL"}]
            set buffer [insert_buffer -buffer_cell $cell -load_pins $load -location $location \
                -buffer_name clock_eco_delay -net_name clock_eco_delay_net]
            if {$kind ne "branch"} {
                set load [get_pins [eco_name_pattern "[get_full_name $buffer]/A"]]
            }
            incr delayed
        }
        puts [format "eco: round %d, %s %s at %.1f to %.1f ps, %d delay buffers" \
            $round $kind [$net getName] $earliest [lindex $values end] $count]
    }
    puts [format "eco: round %d, branches below %.1f ps delayed, %d buffers so far" $round $floor $delayed]
    eco_estimate_changes $build/eco_input.spef
}
lassign [sink_arrivals l2_clk] count low five median ninety_five high
puts [format "eco: l2_clk late arrivals %.1f to %.1f ps after balancing, median %.1f, 5%% at %.1f" \
    [expr {$low * $time_scale}] [expr {$high * $time_scale}] [expr {$median * $time_scale}] \
    [expr {$five * $time_scale}]]

# Record the shift of the port budgets
# The budgets stay counted from the register that was nearest the mean arrival before the delay
# buffers; sign-off counts them from the one nearest the mean after, which arrives later by about
# the mean's shift. Input hold is then that much better at sign-off and output hold that much worse.
set mean_after [mean_clock_arrival l2_clk slow]
puts [format "eco: l2_clk mean arrival at SS %.1f ps before the clock changes, %.1f ps after" \
    $mean_before $mean_after]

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
eco_estimate_changes $build/eco_input.spef
puts "eco: [eco_split_wires $slew_target $tree_nets] slow wires split by a buffer"
repair_design -slew_margin 5
set_max_transition 150 [current_design]

# Repair setup at SS with SLVT allowed
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_last_gasp
restrict_cells

# Give the scan inputs a hold margin of their own
# Shift mode takes its own register as the scan ports' clock reference, which sign-off put 11 ps
# earlier at FF than the functional mode's (B0 trial on run F01's database). The scan inputs are
# repaired as if they arrived 15 ps earlier.
set_input_delay -15 -min -add_delay {*}[at_mean_arrival l2_clk] [get_ports {scan_in[*]}]

# Repair hold at FF
# The 5 ps margin on the SDC's 5 ps uncertainty covers the routing of the new buffers and leaves
# B0, with 10 ps of uncertainty, few endpoints to mend.
repair_timing -hold -hold_margin 5 -allow_setup_violations
eco_report_state eco repaired $summary 100
set_max_transition 150 [current_design]

# Legalize the new and resized cells alone and route their nets
lassign [eco_sort_changes $before] moving kept added resized
puts "eco: $added cells added, $resized resized"
eco_legalize $kept
set nets [eco_unroute $moving $reports/eco_congestion.rpt]
set line "eco: $added cells added, $resized resized; $nets nets with changed pins"
puts $line
set channel [open $summary a]
puts $channel $line
close $channel
write_stage eco_placed
if {[info exists ::env(ECO_SKIP_ROUTE)]} {
    puts "eco: detailed route skipped (ECO_SKIP_ROUTE)"
    exit
}
set violations [eco_detail_route eco 12 $reports/eco_route_drc.rpt]
puts "eco: $violations router violations"
write_stage eco
