# Data-net transition check

source [file join [file dirname [info script]] check_common.tcl]
set limit [expr {[info exists ::env(DATA_SLEW_LIMIT)] ? $::env(DATA_SLEW_LIMIT) : 100.0}]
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
set block [check_read_database check-data-slew data_slew]

# Read the constraints for the port drivers and loads
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)

# Load the extracted parasitics
# A routed database is extracted here unless CHECK_SPEF names its SPEF. Estimated wires do not count.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
file mkdir $::env(CHECK_OUT)
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    if {![file exists $::env(CHECK_SPEF)]} {
        check_result data_slew 0 "SPEF $::env(CHECK_SPEF) is missing"
        check_finish check-data-slew
    }
    puts "reading $::env(CHECK_SPEF)"
    read_spef $::env(CHECK_SPEF)
} elseif {$routed} {
    puts "extracting parasitics with $platform/rcx_patterns.rules"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(CHECK_OUT)/extracted.spef
    read_spef $::env(CHECK_OUT)/extracted.spef
} else {
    check_result data_slew 0 "the database has no routing, so there is nothing to extract"
    check_finish check-data-slew
}

# Find the clock nets
# A clock net runs from a clock port down through buffers, inverters and the clock pins of clock
# gates. Its pins, and the clock ports, keep the 150 ps limit and are reported apart.
set clock_pins [dict create]
set queue {}
foreach port {l2_clk cfg_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL"} {
        dict set clock_pins $port 1
        lappend queue [$bterm getNet]
    }
}
set clock_nets [dict create]
while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $clock_nets [$net getName]]} {
        continue
    }
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        dict set clock_pins [string map {\\ {}} [$inst getName]]/$pin 1
        if {![$iterm isInputSignal]} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            lappend queue [[$inst findITerm Y] getNet]
        } elseif {[regexp {^ICG} $master] && $pin eq "CLK"} {
            lappend queue [[$inst findITerm GCLK] getNet]
        }
    }
}
puts "[dict size $clock_nets] clock nets with [dict size $clock_pins] pins"
check_result data_slew [expr {[dict size $clock_nets] > 2}] "clock tree traced from the clock ports"

# List the pins over 100 ps or the limit, whichever is lower
# The bound is set on the design alone, so the report gives every pin whose slew exceeds it.
set listed [expr {min(100.0, $limit)}]
set_max_transition $listed [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1
set text [sta::redirect_string_end]
set data_pins {}
set clock_over {}
set unread 0
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+(-?[\d.]+)\s+([\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)} $line -> pin bound slew slack]} {
        if {[dict exists $clock_pins [string map {\\ {}} $pin]]} {
            lappend clock_over [list $slew $pin]
        } else {
            lappend data_pins [list $slew $pin]
        }
    } elseif {[regexp {VIOLATED} $line]} {
        incr unread
    }
}
check_result data_slew [expr {$unread == 0}] "$unread report lines could not be read"

# Write the list
set data_pins [lsort -real -decreasing -index 0 $data_pins]
set clock_over [lsort -real -decreasing -index 0 $clock_over]
set channel [open $::env(CHECK_OUT)/data_slew.tsv w]
puts $channel "net_kind\tpin\tslew_ps"
foreach entry $data_pins {
    puts $channel "data\t[lindex $entry 1]\t[lindex $entry 0]"
}
foreach entry $clock_over {
    puts $channel "clock\t[lindex $entry 1]\t[lindex $entry 0]"
}
close $channel
puts "pins over $listed ps written to $::env(CHECK_OUT)/data_slew.tsv"

# Count the pins
proc count_over {entries bound} {
    set count 0
    foreach entry $entries {
        if {[lindex $entry 0] > $bound} {
            incr count
        }
    }
    return $count
}
foreach bound [lsort -real -unique [list 100.0 150.0 $limit]] {
    puts [format "  data pins over %5.1f ps: %6d" $bound [count_over $data_pins $bound]]
}
puts [format "  clock pins over %5.1f ps: %6d" 150.0 [count_over $clock_over 150.0]]
foreach entry [lrange $data_pins 0 4] {
    puts [format "  %-60s %6.1f ps" [lindex $entry 1] [lindex $entry 0]]
}

# Find the worst data-net transition
# The violator list holds only the pins over the bound, so every other pin and port is read too. A pin
# without a slew (unconnected) is counted apart, and the worst must not fall below a listed violator.
set time_scale [expr {[sta::unit_scale time] / 1e-12}]
set worst 0.0
set worst_pin ""
set read_pins 0
set unknown 0
foreach pin [concat [get_pins -hierarchical *] [get_ports *]] {
    set name [get_full_name $pin]
    if {[dict exists $clock_pins [string map {\\ {}} $name]]} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || $slew > 1e6} {
        incr unknown
        continue
    }
    incr read_pins
    set slew [expr {$slew * $time_scale}]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
    }
}
puts [format "  worst data-net transition %.1f ps at %s, of %d pins and ports read (%d without a slew)" \
    $worst $worst_pin $read_pins $unknown]
set listed_worst [expr {[llength $data_pins] ? [lindex $data_pins 0 0] : 0.0}]
check_result data_slew [expr {$read_pins > 0 && $worst + 0.05 >= $listed_worst}] \
    [format "worst data-net transition read from %d pins and ports (%.1f ps, the worst violator %.1f ps)" \
        $read_pins $worst $listed_worst]

# Judge the data nets
set over [count_over $data_pins $limit]
check_result data_slew [expr {$over == 0}] \
    [format "%d data-net pins over %.0f ps at SS (worst %.1f ps at %s), clock nets left out" \
        $over $limit $worst $worst_pin]
check_finish check-data-slew
