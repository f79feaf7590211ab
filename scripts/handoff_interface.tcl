# Hand-off interface report: clock latency at the registers and pin positions by edge
#
# One corner a session, as the timing models are written. The latencies are the ones that the
# SDC's port budgets count from (the signoff command's SDC helper): each register's active clock
# edge, midway between its early and late arrival with the SDC's derates, on the extracted wires.
# Registers are the timer's sequential cells without the SRAM macros; the macros' clock pins are
# given apart (clk, and the register files' rclk and wclk). The pin positions are written in the
# slow corner's session.

source flow/platform.tcl
set corner $::env(REPORT_CORNER)
set out $::env(REPORT_OUT)
file mkdir $out

# Read one corner's cell and macro views
source flow/handoff_views.tcl
read_one_corner $corner
set macro_cells {fakeram_256x128 fakeregfile_128x64 fakeram7_64x256}
read_db $::env(REPORT_DB)
read_spef $::env(REPORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
suppress_message STA 1010

proc ps {seconds} {
    return [format %.1f [expr {$seconds * 1e12}]]
}

# Give a line for each macro: its driving registers' mean clock arrival, its clock pins' and the lead
proc macro_leads {name pins} {
    global macro_cells
    set lines {}
    set insts [lsort -index 0 [lmap inst [get_cells -quiet *] {list [get_full_name $inst] $inst}]]
    foreach entry $insts {
        lassign $entry inst_name inst
        if {[get_property $inst ref_name] ni $macro_cells} {
            continue
        }
        set inputs [lsearch -all -inline -not -regexp \
            [lmap pin [get_pins -quiet -of_objects $inst -filter "direction == input"] {get_full_name $pin}] {/(clk|rclk|wclk)$}]
        set drivers {}
        foreach pin [get_pins -quiet -of_objects [get_fanin -to [get_pins $inputs] -startpoints_only -only_cells] \
                -filter "is_register_clock"] {
            if {[dict exists $pins $pin]} {
                lappend drivers [lindex [dict values [dict get $pins $pin]] 0]
            }
        }
        set clock_values {}
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[get_property $pin name] in {clk rclk wclk}} {
                set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
                if {[dict exists $found $name]} {
                    lappend clock_values [lindex [dict values [dict get $found $name]] 0]
                }
            }
        }
        if {![llength $drivers] || ![llength $clock_values]} {
            error "no lead for $inst_name: [llength $drivers] driving registers, [llength $clock_values] clock pins"
        }
        set driver_mean [expr {[tcl::mathop::+ {*}$drivers] / [llength $drivers]}]
        set clock_mean [expr {[tcl::mathop::+ {*}$clock_values] / [llength $clock_values]}]
        lappend lines [format "%-52s %9d %9s %8s %6s" $inst_name [llength $drivers] [ps $driver_mean] \
            [ps $clock_mean] [ps [expr {$driver_mean - $clock_mean}]]]
    }
    return $lines
}

set channel [open $out/interface_$corner.txt w]
puts $channel "clock latency at $corner, [file tail $::env(REPORT_SDC)], extracted parasitics (ps)"
puts $channel [format "%-8s %-9s %8s %8s %8s %8s  %s" clock sinks count earliest mean latest "reference pin of the port budgets"]
foreach clock {l2_clk cfg_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $pins]} {
        error "no register latencies for $clock at $corner"
    }
    set values {}
    dict for {pin corners} $pins {
        lappend values [lindex [dict values $corners] 0]
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set reference [lindex [at_mean_arrival $clock] end]
    puts $channel [format "%-8s %-9s %8d %8s %8s %8s  %s" $clock registers [llength $values] \
        [ps [lindex $values 0]] [ps $mean] [ps [lindex $values end]] [get_full_name $reference]]

    # The macros' clock pins, measured the same way
    set macro_values {}
    foreach inst [get_cells -quiet *] {
        if {[get_property $inst ref_name] ni $macro_cells} {
            continue
        }
        foreach pin [get_pins -quiet -of_objects $inst] {
            if {[get_property $pin name] ni {clk rclk wclk}} {
                continue
            }
            set vertex [lindex [$pin vertices] 0]
            set found [::clock_arrival::at_vertex $vertex rise 1]
            if {[dict exists $found $name]} {
                lappend macro_values [lindex [dict values [dict get $found $name]] 0]
            }
        }
    }
    if {[llength $macro_values]} {
        set macro_values [lsort -real $macro_values]
        set macro_mean [expr {[tcl::mathop::+ {*}$macro_values] / [llength $macro_values]}]
        puts $channel [format "%-8s %-9s %8d %8s %8s %8s" $clock macros [llength $macro_values] \
            [ps [lindex $macro_values 0]] [ps $macro_mean] [ps [lindex $macro_values end]]]
    }

    # Each macro's clock lead on the registers that drive its inputs (review finding R10)
    if {$clock eq "l2_clk"} {
        set leads [macro_leads $name $pins]
    }
}
puts $channel ""
puts $channel "l2_clk lead of each macro's clock on the registers that drive its inputs, $corner (ps)"
puts $channel [format "%-52s %9s %9s %8s %6s" macro registers registers macro lead]
puts $channel [join $leads \n]
close $channel
puts "report: $out/interface_$corner.txt"
if {$corner ne "slow"} {
    exit
}

# Pin positions: for each group of ports, its edge, layers and the stretch along the edge (um from
# the die's lower left corner)
set block [ord::get_db_block]
set die [$block getDieArea]
set unit [expr {double([$block getDefUnits])}]
set groups {
    vf_ {vf_} wd_ {wd_} sl_ {sl_} ts_ {ts_} ahb_ {ahb_} cfg_clk {cfg_clk} l2_clk {l2_clk}
    l2_rst_n {l2_rst_n} scan_ {scan_}
}
set channel [open $out/pins.txt w]
puts $channel "pin positions of [file tail $::env(REPORT_DB)], um from the die's lower left corner; die [expr {[$die dx] / $unit}] x [expr {[$die dy] / $unit}]"
puts $channel [format "%-9s %-6s %5s %-8s %s" group edge pins layers stretch]
dict for {group prefix} $groups {
    set edges {}
    set layers {}
    set along {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[string first $prefix [$bterm getName]] != 0} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
                set distances [dict create west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
                set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
                dict set edges $edge 1
                dict set layers [[$box getTechLayer] getName] 1
                lappend along [expr {($edge in {west east} ? $y : $x) / $unit}]
            }
        }
        incr count
    }
    if {!$count} {
        error "no port starts with $prefix"
    }
    set along [lsort -real $along]
    puts $channel [format "%-9s %-6s %5d %-8s %.2f to %.2f" $group [join [dict keys $edges] ,] $count \
        [join [lsort [dict keys $layers]] ,] [lindex $along 0] [lindex $along end]]
}
close $channel
puts "report: $out/pins.txt"
