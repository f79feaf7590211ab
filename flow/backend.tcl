# Back-end views and figures

# Give a flow setting from the environment, or its default, which is A0's value
proc flow_setting {name default} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return $default
}

# Read the cell and macro views of each named corner (slow SS, fast FF)
# The SRAM views exist at the typical corner only, so both corners read them and the SDC derates them.
proc read_corner_views {args} {
    global platform
    source $platform/liberty_suppressions.tcl
    define_corners {*}$args
    foreach corner $args {
        set process [dict get {slow SS fast FF} $corner]
        foreach vt {LVT RVT SLVT} {
            foreach group {AO INVBUF OA SIMPLE} {
                read_liberty -corner $corner \
                    [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib.gz]] 0]
            }
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
        }
        foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_64x256} {
            read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
        }
    }
}

# Read a clock's latency range from the timer at one corner
proc clock_latency {clock corner} {
    sta::redirect_string_begin
    report_clock_latency -clocks $clock -scenes $corner -digits 1
    set text [sta::redirect_string_end]
    if {![regexp {([-\d.]+)\s+([-\d.]+)\s+latency\s+([-\d.]+)\s+skew} $text -> low high skew]} {
        error "no latency found for $clock at $corner"
    }
    return [list $low $high $skew]
}

# Give the spread of late clock arrivals over a clock's sinks, macro clock pins included
# report_clock_latency takes its minimum from early-derated arrivals; this takes every sink's latest
# arrival (the slow corner's where both are loaded), as the project's clock check does.
proc sink_arrivals {clock} {
    set values {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        lappend values [get_property $pin arrival_max_rise]
    }
    set values [lsort -real $values]
    set count [llength $values]
    return [list $count [lindex $values 0] [lindex $values [expr {$count / 20}]] [lindex $values [expr {$count / 2}]] \
        [lindex $values [expr {$count * 19 / 20}]] [lindex $values end]]
}

# Count the SLVT share and the hold buffers
proc cell_figures {} {
    set cells 0
    set slvt 0
    set area 0.0
    set hold_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
        set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set area [expr {$area + $cell_area}]
        if {[string match hold* [$inst getName]]} {
            set hold_area [expr {$hold_area + $cell_area}]
        }
    }
    return [list $cells [expr {100.0 * $slvt / $cells}] $area $hold_area [expr {100.0 * $hold_area / $area}]]
}

# Write a stage's figures for each loaded corner
proc report_figures {stage corners} {
    global build
    set summary [open $build/reports/${stage}_summary.txt w]
    foreach corner $corners {
        lassign [clock_latency l2_clk $corner] low high skew
        set lines [list \
            [format "%-6s l2_clk insertion %.1f to %.1f ps, skew %.1f ps" $corner $low $high $skew] \
            [format "%-6s setup WNS %.1f ps, TNS %.1f ps" $corner \
                [sta::time_sta_ui [sta::worst_slack_scene $corner max]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner max]]] \
            [format "%-6s hold WNS %.1f ps, TNS %.1f ps" $corner \
                [sta::time_sta_ui [sta::worst_slack_scene $corner min]] \
                [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $corner min]]]]
        foreach line $lines {
            puts $line
            puts $summary $line
        }
    }
    if {[lsearch $corners slow] >= 0} {
        lassign [sink_arrivals l2_clk] count low p5 median p95 high
        set line [format "slow   l2_clk late arrivals at %d sinks: %.1f, 5%% %.1f, median %.1f, 95%% %.1f, %.1f ps" \
            $count $low $p5 $median $p95 $high]
        puts $line
        puts $summary $line
    }
    lassign [cell_figures] cells slvt area hold_area hold_share
    foreach line [list \
        [format "cells %d, area %.1f um2, SLVT %.1f%%" $cells $area $slvt] \
        [format "hold buffers %.1f um2, %.2f%% of cell area" $hold_area $hold_share]] {
        puts $line
        puts $summary $line
    }
    close $summary
}
