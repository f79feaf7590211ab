# Clock tree and timing repair

source flow/platform.tcl
source flow/backend.tcl
read_corner_views slow fast
read_db $build/scan_stitch.odb
restrict_cells
set_layer_parasitics
read_sdc [mode_sdc func]
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Clone the clock gates into compact groups
# Synthesis gives one gate to each enable, and the biggest gates drive 250 to 270 registers spread
# over the die. The tree builder then hangs a deep subtree under each and balances the rest against
# it, which cost 127 ps of skew and 401 ps of insertion at the slow corner (run C01). Each gate is
# cloned, with the same clock, enable and test inputs, until every copy drives at most gate_group
# registers within gate_span um of half-perimeter, found by halving the longer side; groups split by
# count alone stayed up to 126 um wide where a gate's registers are scattered, and their routed nets
# reached 550 ps of slew (run C03). Every gate is then an SLVT ICGx4 that drives its registers with
# no buffer below it, so that all gated registers sit one gate delay below the leaves of a single
# tree. Sign-off proves clock gates as enables and accepts cloned and resized gates.
set gate_group 24
set gate_span 40.0
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]

# Split clock pins into compact groups of at most size pins within span um of half-perimeter
proc split_pins {pins size span} {
    set xs [lmap entry $pins {lindex $entry 1}]
    set ys [lmap entry $pins {lindex $entry 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] <= $size && [ord::dbu_to_microns [expr {$width + $height}]] <= $span} {
        return [list $pins]
    }
    if {[llength $pins] == 1} {
        return [list $pins]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $pins]
    set groups [expr {max(2, int(ceil([llength $pins] / double($size))))}]
    set half [expr {max(1, ($groups / 2) * [llength $pins] / $groups)}]
    return [concat [split_pins [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [split_pins [lrange $sorted $half end] $size $span]]
}

set cloned 0
set clone_count 0
foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
        continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set pins {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            lappend pins [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set groups [split_pins $pins $gate_group $gate_span]
    if {[llength $groups] == 1} {
        continue
    }
    set index 0
    foreach group $groups {
        set xs [lmap entry $group {lindex $entry 1}]
        set ys [lmap entry $group {lindex $entry 2}]
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        if {$index == 0} {
            set clone $gate
        } else {
            set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$index"]
            set net [odb::dbNet_create $block "[$gated getName]_clone$index"]
            foreach pin {CLK ENA SE} {
                [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$clone findITerm GCLK] connect $net
            foreach entry $group {
                set iterm [lindex $entry 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr clone_count
        }
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        incr index
    }
    incr cloned
}
foreach gate [$block getInsts] {
    if {[string match ICG* [[$gate getMaster] getName]]} {
        $gate swapMaster $gate_master
    }
}
global_connect
detailed_placement
puts "cts: $cloned clock gates cloned into $clone_count more, at most $gate_group registers within $gate_span um each"

# Take the SRAM clock pins off the tree
# Left on, the tree builder would give the macros a tree of their own. They are hung on the
# register tree below, once its arrivals are known.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [regexp {clk$} [[$iterm getMTerm] getName]]} {
            lappend macro_clocks [list $inst $iterm]
            $iterm disconnect
        }
    }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# Build the tree
# Clock wires are estimated on M5, where the router puts the trunks, rather than at the platform's
# 51 ohm/um average. SLVT tree buffers take about 50 ps off the insertion delay for a few hundred
# instances.
set_wire_rc -clock -layer M5
unset_dont_use {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
# Only the clock ports' nets get a tree: the gates drive their registers directly. The builder puts
# the gates' clock pins, like the SRAMs', on a tree of their own, whose stock clusters of four
# pins over up to 177 um gave leaf nets 157 um wide (run C03); clusters of eight within 30 um
# follow the gates' groups instead.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
    -clk_nets {l2_clk cfg_clk} -sink_clustering_enable -repair_clock_nets \
    -macro_clustering_size 8 -macro_clustering_max_diameter 30
restrict_cells

# Drive the trunk from the clock pin
# The builder puts the root buffer at the centre of the sinks, about 125 um from l2_clk's pin on the
# south edge, and the port's driver then took 71 ps to charge that wire (run C02). A strong buffer
# at the pin drives it instead.
set entry_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
foreach port {l2_clk} {
    set port_net [[$block findBTerm $port] getNet]
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set entry [odb::dbInst_create $block $entry_master ${port}_entry_buffer]
    set entry_net [odb::dbNet_create $block ${port}_entry]
    $entry_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $entry_net
    }
    [$entry findITerm A] connect $port_net
    [$entry findITerm Y] connect $entry_net
    $entry setLocation [expr {[$box xMin] - [$entry_master getWidth] / 2}] [expr {[$box yMax] + 1080}]
    $entry setPlacementStatus PLACED
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give the slow-corner clock arrival at an instance pin
proc arrival {iterm} {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    return [get_property $pin arrival_max_rise]
}

# Find the driver of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Collect the ungated tree nets of a clock port
proc tree_nets {port} {
    set nets {}
    set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return $nets
}

# Give the mean clock arrival at the registers below a net, through buffers only
proc sink_arrival {net} {
    set total 0.0
    set count 0
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal]} {
                continue
            } elseif {[string match BUF* [$master getName]]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            } elseif {[regexp {^(SDF|DFF|DLL)} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                set total [expr {$total + [arrival $iterm]}]
                incr count
            }
        }
    }
    return [expr {$total / max($count, 1)}]
}

# List a net and the tree nets above it
proc ancestors {net} {
    set nets {}
    while {$net ne "NULL"} {
        lappend nets $net
        set driver [net_driver $net]
        if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} {
            break
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $nets
}

# List the pins of the tree nets with their places and arrivals
proc tree_points {nets} {
    set points {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] x y
            lappend points [list $net $x $y [arrival $iterm]]
        }
    }
    return $points
}

# Move clock pins to the tree net whose arrival comes nearest a target
# A pin joins a net at the nearest of its pins, so the estimate is the arrival there plus the stub.
# Pins beyond the reach are taken only when nothing nearer exists, since a long stub slows the net.
# Each call starts from the pins' present arrival, so a second call corrects the first.
proc retap {iterms points target reach} {
    set box [[lindex $iterms 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best_cost inf
    foreach point $points {
        lassign $point net x y arrival
        if {![string is double -strict $arrival] || $arrival > 1e6} {
            continue
        }
        set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
        set cost [expr {abs($arrival + 0.002 * $distance * $distance + 2.0 - $target) + 0.3 * $distance}]
        if {$distance > $reach} {
            set cost [expr {$cost + 1000.0}]
        }
        if {$cost < $best_cost} {
            set best $net
            set best_cost $cost
        }
    }
    if {$best_cost == inf} {
        error "no tree net with a known arrival near [[[lindex $iterms 0] getInst] getName] (target $target)"
    }
    foreach iterm $iterms {
        if {[$iterm getNet] ne $best} {
            $iterm disconnect
            $iterm connect $best
        }
    }
}

# Give the mean arrival at a list of clock pins
proc mean_arrival {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [arrival $iterm]}]
    }
    return [expr {$total / max([llength $iterms], 1)}]
}

# Delay a clock pin by a chain of buffers beside it
proc delay_pin {iterm count} {
    global block delay_count
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
    lassign [[$iterm getInst] getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
        set buffer [odb::dbInst_create $block $master clock_delay_$delay_count]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block clock_delay_$delay_count]
        [$buffer findITerm A] connect [$iterm getNet]
        [$buffer findITerm Y] connect $net
        $iterm disconnect
        $iterm connect $net
        incr delay_count
    }
}
set delay_count 0

# Balance the gated branches
# The builder balances a gated branch by delay buffers in steps of a buffer and overshoots where a
# gate's subtree is shallow (144 ps of skew at the slow corner). Each gate whose registers arrive
# more than 10 ps from the clock's mean is corrected: a late one moves up its own line of tree nets,
# an early one gets buffers in front of it. A second round corrects the estimates of the first.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}
foreach port {l2_clk cfg_clk} {
    set registers {}
    foreach pin [all_registers -clock $port -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {![[$iterm getInst] isBlock]} {
            lappend registers $iterm
        }
    }
    set target [mean_arrival $registers]
    set nets [tree_nets $port]
    foreach round {1 2} {
        foreach gate $gates {
            set clock_pin [$gate findITerm CLK]
            if {[lsearch -exact $nets [$clock_pin getNet]] < 0} {
                continue
            }
            set branch [expr {[sink_arrival [[$gate findITerm GCLK] getNet]] - [arrival $clock_pin]}]
            set error [expr {[arrival $clock_pin] + $branch - $target}]
            if {$error > 10.0} {
                retap [list $clock_pin] [tree_points [ancestors [$clock_pin getNet]]] [expr {$target - $branch}] 40.0
            } elseif {$error < -10.0} {
                delay_pin $clock_pin [expr {max(1, int(round(-$error / 15.0)))}]
            }
        }
        estimate_parasitics -placement
        set nets [tree_nets $port]
    }
    puts [format "cts: %s registers at %.1f ps on average, %.1f ps before balancing" \
        $port [mean_arrival $registers] $target]
}

# Drop tree buffers left without loads
set removed 1
while {$removed > 0} {
    set removed 0
    foreach inst [$block getInsts] {
        set output [$inst findITerm Y]
        if {![regexp {^(clkbuf|delaybuf)} [$inst getName]] || $output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set net [$output getNet]
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
}
estimate_parasitics -placement

# Hang each macro on the tree ahead of its registers
# A macro input needs 55 ps of hold, so the macro clock is set about 27 ps before the mean arrival
# at the registers that drive its inputs. Each clock pin loads 25 fF, so every macro gets a buffer
# of its own beside the pin, and that buffer's input is what moves on the tree.
set lead 27.0
set nets [tree_nets l2_clk]
# The macros go in the order of their names, so that the buffers' names and the taps that each
# takes repeat from run to run. Sorted as object handles, the order followed the instances'
# addresses in memory: two runs of this stage on the same input hung two macros on other taps.
set macros [lmap entry [lsort -unique -index 0 [lmap entry $macro_clocks {
    list [[lindex $entry 0] getName] [lindex $entry 0]
}]] {lindex $entry 1}]
set macro_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set index 0
foreach inst $macros {
    set clock_iterms [lmap entry [lsearch -all -inline -index 0 $macro_clocks $inst] {lindex $entry 1}]
    set box [[lindex $clock_iterms 0] getBBox]
    set buffer [odb::dbInst_create $block $macro_buffer macro_clock_buffer_$index]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block macro_clock_$index]
    [$buffer findITerm Y] connect $net
    foreach iterm $clock_iterms {
        $iterm connect $net
    }
    dict set buffers $inst $buffer
    incr index
}
foreach round {1 2} {
    estimate_parasitics -placement
    set points [tree_points $nets]
    foreach inst $macros {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![regexp {clk$} [[$iterm getMTerm] getName]]} {
                lappend inputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            }
        }
        set total 0.0
        set count 0
        foreach clock_pin [get_pins -quiet -of_objects [get_fanin -to $inputs -startpoints_only -only_cells] \
            -filter "is_register_clock"] {
            set clock_arrival [get_property $clock_pin arrival_max_rise]
            if {[string is double -strict $clock_arrival] && abs($clock_arrival) < 1e6
                && ![[[sta::sta_to_db_pin $clock_pin] getInst] isBlock]} {
                set total [expr {$total + $clock_arrival}]
                incr count
            }
        }
        set target [expr {$total / max($count, 1) - $lead}]
        set input [[dict get $buffers $inst] findITerm A]
        set delay 25.0
        if {$round > 1} {
            set delay [expr {[arrival [lindex [lsearch -all -inline -index 0 $macro_clocks $inst] 0 1]] - [arrival $input]}]
        }
        retap [list $input] $points [expr {$target - $delay}] 40.0
        dict set targets $inst [list $count $target]
    }
}
estimate_parasitics -placement

# Report the macro clocks
set hang_report [open $reports/cts_macro_clocks.txt w]
puts $hang_report [format "%-52s %9s %8s %8s" macro registers target arrival]
foreach inst $macros {
    lassign [dict get $targets $inst] count target
    set clock_iterm [lindex [lsearch -all -inline -index 0 $macro_clocks $inst] 0 1]
    puts $hang_report [format "%-52s %9d %8.1f %8.1f" [$inst getName] $count $target [arrival $clock_iterm]]
}
close $hang_report
puts [read [set channel [open $reports/cts_macro_clocks.txt]]]
close $channel

# Report the tree before repair
report_figures cts_tree {slow fast}

# Count port budgets from the built tree
# The SDC places port delays at the mean clock arrival once it knows the tree exists.
set ::clock_tree_built 1
read_sdc [mode_sdc func]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Free the scan enable
# Shift paths then get hold repair too, since sign-off times them in their own mode. scan_mode
# stays at 0, because its reset bypass opens an l2_rst_n path to the handshake outputs that only
# shift mode has, under its own 1 ns bound.
unset_case_analysis [get_ports scan_en]

# Repair data nets to 100 ps
set_max_transition 100 [current_design]
repair_design -slew_margin 10

# Repair setup with SLVT allowed
# The 40 ps margin covers what routing added to the allocation loop after global route (run F01).
unset_dont_use [get_lib_cells *_ASAP7_75t_SL]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
repair_timing -setup -setup_margin 40 -repair_tns 100 -skip_last_gasp

# Repair hold with LVT buffers
# The margin covers the later revision's 10 ps hold uncertainty: A0's 7 ps over its SDC's 5 ps
# repairs to 12 ps, and a configuration whose SDC carries the 10 ps takes 2 (CTS_HOLD_MARGIN). HB
# delay cells stay barred, since they exceed 100 ps of transition into a macro pin.
restrict_cells
repair_timing -hold -hold_margin [flow_setting CTS_HOLD_MARGIN 7] -allow_setup_violations

# Legalize
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report and write
report_clock_latency -scenes slow -digits 1 > $reports/cts_latency_slow.txt
report_clock_latency -scenes fast -digits 1 > $reports/cts_latency_fast.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -format end > $reports/cts_setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $reports/cts_hold_fast.txt
report_figures cts {slow fast}

write_stage cts
