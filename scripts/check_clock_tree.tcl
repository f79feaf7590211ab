# Clock tree insertion and skew check

source [file join [file dirname [info script]] check_common.tcl]
set insertion_limit 350.0
set skew_limit 80.0
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the slow-corner views
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz] 0]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_64x256} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
set block [check_read_database check-clock {clock_insertion clock_skew}]

# Read the functional constraints with propagated clocks
# The derates are taken off again, so that the figures are the nominal slow-corner arrivals.
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
unset_timing_derate

# Load the parasitics
# A SPEF named in CLOCK_SPEF is read. Otherwise a routed database is extracted with the
# platform's rules, and an unrouted one gets the placement estimate, which can never pass.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {![file exists $::env(CLOCK_SPEF)]} {
        foreach key {clock_insertion clock_skew} {
            check_result $key 0 "SPEF $::env(CLOCK_SPEF) is missing"
        }
        check_finish check-clock
    }
    puts "reading $::env(CLOCK_SPEF)"
    read_spef $::env(CLOCK_SPEF)
    set extracted 1
    set parasitics "read from $::env(CLOCK_SPEF)"
} elseif {$routed} {
    puts "extracting parasitics with $platform/rcx_patterns.rules"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    # The extraction reaches the timer only through a SPEF: without this, every wire read as
    # zero and the routed tree of run F01 measured 187 ps instead of about 320.
    file mkdir $::env(CHECK_OUT)
    write_spef $::env(CHECK_OUT)/extracted.spef
    read_spef $::env(CHECK_OUT)/extracted.spef
    set extracted 1
    set parasitics "extracted from the routing"
} else {
    puts "the database has no routing, so parasitics are only estimated from placement"
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set extracted 0
    set parasitics "estimated from placement, not extracted"
}
foreach key {clock_insertion clock_skew} {
    check_result $key $extracted "parasitics $parasitics"
}

# Count the buffers above a clock net
# A net driven by a buffer or inverter is one level below that cell's input net. Clock gates
# pass the level on unchanged, and anything else, the clock port included, is level zero.
set levels [dict create]
proc tree_level {net} {
    global levels
    if {$net eq "NULL"} {
        return 0
    }
    set name [$net getName]
    if {[dict exists $levels $name]} {
        return [dict get $levels $name]
    }
    set level 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set level [expr {1 + [tree_level [[$inst findITerm A] getNet]]}]
        } elseif {[regexp {^ICG} $master]} {
            set level [tree_level [[$inst findITerm CLK] getNet]]
        }
    }
    dict set levels $name $level
    return $level
}

# Collect the sinks
# Register clock pins come from all_registers, which gives one clock pin of a two-port macro,
# so every clock pin of every macro is added by hand.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
set macro_insts [list]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_insts [$inst getName]
    }
}
set macro_sinks [dict create]
set clockless {}
foreach name $macro_insts {
    set found 0
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
        if {[get_property $pin is_clock]} {
            dict set sinks [get_full_name $pin] $pin
            dict set macro_sinks [get_full_name $pin] 1
            incr found
        }
    }
    if {$found == 0} {
        lappend clockless $name
    }
}
check_result clock_skew [expr {[llength $clockless] == 0}] \
    [string trim "[llength $clockless] of [llength $macro_insts] macros without a clock pin on a clock $clockless"]
puts "[dict size $sinks] sinks, [dict size $macro_sinks] of them macro clock pins on [llength $macro_insts] macros"

# Measure the latency to every sink
set time_scale [expr {[sta::unit_scale time] / 1e-12}]
file mkdir $::env(CHECK_OUT)
set table [open $::env(CHECK_OUT)/clock_latency.tsv w]
puts $table "clock\tsink\tkind\tlatency_ps\tbuffers_above\tnet\tdriver"
set arrivals [dict create]
set unclocked {}
set unbuffered 0
dict for {name pin} $sinks {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        lappend unclocked $name
        continue
    }
    set clock [get_name $clocks]
    set latency [expr {[get_property $pin arrival_max_rise] * $time_scale}]
    set net [[sta::sta_to_db_pin $pin] getNet]
    set buffers [tree_level $net]
    set driver "-"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [[$iterm getInst] getName]
        }
    }
    if {$buffers == 0} {
        incr unbuffered
    }
    set kind [expr {[dict exists $macro_sinks $name] ? "macro" : "register"}]
    dict lappend arrivals $clock [list $latency $name $kind]
    puts $table [format "%s\t%s\t%s\t%.1f\t%d\t%s\t%s" $clock $name $kind $latency $buffers [$net getName] $driver]
}
close $table
puts "latency to every sink written to $::env(CHECK_OUT)/clock_latency.tsv"
check_result clock_skew [expr {[llength $unclocked] == 0}] \
    [string trim "[llength $unclocked] sinks without exactly one clock [lrange $unclocked 0 4]"]

# Judge the tree itself
# A sink that hangs on its clock port with no buffer above it means that no tree was built.
foreach key {clock_insertion clock_skew} {
    check_result $key [expr {$unbuffered == 0}] \
        "clock tree built: $unbuffered of [dict size $sinks] sinks have no buffer between them and the clock port"
}

# Judge the routing of the clock nets
# Extraction leaves an unrouted net without wire parasitics, which would make its sinks look early.
if {$parasitics eq "extracted from the routing"} {
    set unrouted 0
    foreach name [dict keys $levels] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
            incr unrouted
        }
    }
    foreach key {clock_insertion clock_skew} {
        check_result $key [expr {$unrouted == 0}] "$unrouted of [dict size $levels] clock nets without routing"
    }
}

# Judge insertion and skew for each clock
dict for {clock entries} $arrivals {
    set sorted [lsort -real -index 0 $entries]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    puts [format "%s: %d sinks, latency %.1f ps (%s) to %.1f ps (%s)" \
        $clock [llength $entries] $earliest $earliest_pin $latest $latest_pin]
    foreach entry $sorted {
        lassign $entry latency name kind
        if {$kind eq "macro"} {
            puts [format "  macro clock pin %-55s %7.1f ps" $name $latency]
        }
    }
    check_result clock_insertion [expr {$latest <= $insertion_limit}] \
        [format "%s insertion delay %.1f ps, at most %.0f ps" $clock $latest $insertion_limit]
    check_result clock_skew [expr {$latest - $earliest <= $skew_limit}] \
        [format "%s skew %.1f ps over %d sinks, at most %.0f ps" $clock [expr {$latest - $earliest}] [llength $entries] $skew_limit]
}
if {[dict size $arrivals] == 0} {
    check_result clock_skew 0 "no clocked sink found"
}
check_finish check-clock
