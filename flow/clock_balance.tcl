# Clock tree tails on routed wires

# Judge arrivals at SS without derates, as sign-off's skew does
# The SDC's late derate of 1.05 applies to every cell and wire of a clock path, so a derated
# arrival divided by it gives the nominal one.
set ::balance_derate 1.05

# Give a timer pin for an instance pin, with its brackets escaped once
proc balance_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[string first "\\\[" $name] < 0} {
        set name [string map {[ \\[ ] \\]} $name]
    }
    return [get_pins $name]
}

# Give a clock cell's output pin name for an input pin, or "" for a sink
proc balance_cell_output {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        return Y
    }
    if {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        return GCLK
    }
    return ""
}

# Give the sinks below an input pin of the tree (itself if it is a sink)
proc balance_sinks_below {iterm} {
    set output [balance_cell_output $iterm]
    if {$output eq ""} {
        return [list $iterm]
    }
    set net [[[$iterm getInst] findITerm $output] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set sinks {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            lappend sinks {*}[balance_sinks_below $load]
        }
    }
    return $sinks
}

# Give the nets of a clock's tree, from its port down, in order
proc balance_tree_nets {clock} {
    set queue [list [[[ord::get_db_block] findBTerm $clock] getNet]]
    set nets {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set output [balance_cell_output $load]
            if {$output ne ""} {
                set next [[[$load getInst] findITerm $output] getNet]
                if {$next ne "NULL"} {
                    lappend queue $next
                }
            }
        }
    }
    return $nets
}

# Give a pin's nominal late arrival and its slew at SS, in ps
proc balance_arrival {pin} {
    return [expr {[get_property $pin arrival_max_rise] / $::balance_derate}]
}
proc balance_slew {pin} {
    return [get_property $pin slew_max]
}

# Give the timer's instance for a database instance
proc balance_cell {inst} {
    set name [$inst getName]
    if {[string first "\\\[" $name] < 0} {
        set name [string map {[ \\[ ] \\]} $name]
    }
    return [get_cells $name]
}

# Give the clock's sinks as {arrival iterm} pairs, sorted
proc balance_sink_arrivals {clock {kinds {register macro}}} {
    set sinks {}
    foreach net [balance_tree_nets $clock] {
        foreach load [$net getITerms] {
            set kind [expr {[[[$load getInst] getMaster] getType] eq "BLOCK" ? "macro" : "register"}]
            if {[$load isInputSignal] && [balance_cell_output $load] eq "" && $kind in $kinds} {
                lappend sinks [list [balance_arrival [balance_pin $load]] $load]
            }
        }
    }
    return [lsort -real -index 0 $sinks]
}

# Give the start of the fullest window of a width over sorted {arrival iterm} pairs, and its count
proc balance_fullest_window {sinks width} {
    set best_start 0.0
    set best_count 0
    set end 0
    set count [llength $sinks]
    for {set start 0} {$start < $count} {incr start} {
        set low [lindex $sinks $start 0]
        while {$end < $count && [lindex $sinks $end 0] - $low <= $width} {
            incr end
        }
        if {$end - $start > $best_count} {
            set best_start $low
            set best_count [expr {$end - $start}]
        }
    }
    return [list $best_start $best_count]
}

# Report the spread and the sinks outside a window
proc balance_report {tag clock width summary {kinds {register macro}}} {
    set sinks [balance_sink_arrivals $clock]
    lassign [balance_fullest_window [balance_sink_arrivals $clock $kinds] $width] low count
    set high [expr {$low + $width}]
    set first [lindex $sinks 0 0]
    set last [lindex $sinks end 0]
    set line [format "%s: %s %d sinks from %.1f to %.1f ps (skew %.1f ps); fullest window of %s: %.1f to %.1f ps (%d)" \
        $tag $clock [llength $sinks] $first $last [expr {$last - $first}] [join $kinds " and "] $low $high $count]
    puts $line
    set channel [open $summary a]
    puts $channel $line
    foreach entry $sinks {
        lassign $entry arrival iterm
        if {$arrival < $low || $arrival > $high} {
            set text [format "%s:   %-70s %.1f ps" $tag [get_full_name [balance_pin $iterm]] $arrival]
            puts $text
            puts $channel $text
        }
    }
    close $channel
    return [list $low $high]
}

# Give the driver's output iterm of a net, or ""
proc balance_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Give the distance between two places in microns
proc balance_distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc balance_place {iterm} {
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# 1. Driver copies for slow clock-cell inputs with late sinks
# A buffer or clock-gate input over slew_bound ps at SS whose latest sink is after the window's end
# is a far load of a long tree wire. The far loads of a net, clustered within span um, get a copy
# of the driver at their centre, which drives the short stubs with a sharp edge; the net's driver
# then carries one wire to the copy instead of the far branch. A cluster within near um of the
# driver gets none, and one more than far um away gets its copy midway, as a repeater. The pins are listed for every net before any buffer goes in, since a buffer
# estimates the nets that it touches again. Gives the count of copies.
proc balance_copy_drivers {clock high slew_bound span near cell {far 1e9}} {
    set clusters {}
    foreach net [balance_tree_nets $clock] {
        set driver [balance_driver $net]
        if {$driver eq ""} {
            continue
        }
        set slow {}
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [balance_cell_output $load] eq ""} {
                continue
            }
            set pin [balance_pin $load]
            if {[balance_slew $pin] <= $slew_bound} {
                continue
            }
            set latest 0.0
            foreach sink [balance_sinks_below $load] {
                set latest [expr {max($latest, [balance_arrival [balance_pin $sink]])}]
            }
            if {$latest > $high} {
                lappend slow $pin
                puts [format "balance: %s at %.1f ps of slew, latest sink %.1f ps" [get_full_name $pin] \
                    [balance_slew $pin] $latest]
            }
        }
        if {![llength $slow]} {
            continue
        }
        foreach cluster [cluster_pins $slow $span] {
            set place [centroid $cluster]
            set distance [balance_distance $place [balance_place $driver]]
            if {$distance > $far} {
                lassign [balance_place $driver] dx dy
                set place [list [expr {([lindex $place 0] + $dx) / 2.0}] [expr {([lindex $place 1] + $dy) / 2.0}]]
            }
            if {$distance > $near} {
                lappend clusters [list $cluster $place [$net getName]]
            }
        }
    }
    foreach entry $clusters {
        lassign $entry pins place name
        insert_buffer -buffer_cell $cell -load_pins $pins -location $place \
            -buffer_name clock_copy -net_name clock_copy_net
        puts [format "balance: %d loads of %s take a %s at %.1f %.1f" [llength $pins] $name $cell {*}$place]
    }
    return [llength $clusters]
}

# 2. Stronger clock-pin buffers, midway, for late registers
# The routed repair puts a BUFx4 at the driver of a register's long clock stub (flow/eco.tcl). A late
# register behind one gets it one of the larger sizes, moved halfway along the stub, so that the
# gate drives the first half and the buffer the second: a wire's delay grows with the square of its
# length (run F07: 36 ps in the BUFx4 and 14.7 ps in the 26 um wire after it). The late registers
# are listed on the extracted wires before any change (balance_late_registers), since the driver
# copies' estimate misses their input wires. Gives the count.
proc balance_late_registers {clock high} {
    set late {}
    foreach entry [balance_sink_arrivals $clock register] {
        lassign $entry arrival iterm
        if {$arrival > $high} {
            lappend late [list $arrival $iterm]
        }
    }
    return $late
}
proc balance_resize_pin_buffers {late cell} {
    set resized {}
    foreach entry $late {
        lassign $entry arrival iterm
        set driver [balance_driver [$iterm getNet]]
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        if {![string match clock_pin_buffer* [$inst getName]] || [lsearch -exact $resized $inst] >= 0
                || [[$inst getMaster] getName] eq $cell} {
            continue
        }
        set source [balance_driver [[$inst findITerm A] getNet]]
        if {$source eq ""} {
            continue
        }
        lassign [balance_place $source] sx sy
        lassign [iterm_centroid [[$iterm getNet] getITerms]] lx ly
        set x [ord::microns_to_dbu [expr {($sx + $lx) / 2.0}]]
        set y [ord::microns_to_dbu [expr {($sy + $ly) / 2.0}]]
        replace_cell [balance_cell $inst] $cell
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend resized $inst
        puts [format "balance: %s at %.1f ps, %s to %s at %.1f %.1f" [get_full_name [balance_pin $iterm]] $arrival \
            [$inst getName] $cell [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    return [llength $resized]
}

# 3. Delay cells for early sinks
# A sink before the window's start gets a delay cell: a register at its clock pin, a macro at the
# input of its own clock buffer (whose net holds that macro alone). The cell's input reads as a pin
# without wire on the extracted net that it joins, so its arrival misses that net's wire delay to
# the pin that it takes over; the delay measured there before the insertion is added back. The
# candidate cells are tried in turn, shortest delay first, and the first that brings the sink to
# target stays; if none does, the slowest stays and another goes in ahead of it, three at most.
# Gives the count of delay cells.
proc balance_delay_early {clock low target cells} {
    set delayed 0
    foreach entry [balance_sink_arrivals $clock] {
        lassign $entry arrival iterm
        if {$arrival >= $low} {
            break
        }
        set load $iterm
        set driver [balance_driver [$iterm getNet]]
        if {[[[$iterm getInst] getMaster] getType] eq "BLOCK" && $driver ne ""} {
            set loads 0
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 1 && [balance_cell_output [[$driver getInst] findITerm A]] eq "Y"} {
                set load [[$driver getInst] findITerm A]
            }
        }
        for {set stage 0} {$stage < 3} {incr stage} {
            set source [balance_driver [$load getNet]]
            set wire [expr {[balance_arrival [balance_pin $load]] - [balance_arrival [balance_pin $source]]}]
            set pin [balance_pin $load]
            insert_buffer -buffer_cell [lindex $cells 0] -load_pins [list $pin] -location [balance_place $load] \
                -buffer_name clock_delay -net_name clock_delay_net
            set inst [[balance_driver [$load getNet]] getInst]
            foreach cell $cells {
                replace_cell [balance_cell $inst] $cell
                set now [expr {[balance_arrival [balance_pin $iterm]] + $wire}]
                if {$now >= $target} {
                    break
                }
            }
            puts [format "balance: %s at %.1f ps, %s (%s) before %s, now %.1f ps with %.1f ps of wire" \
                [get_full_name [balance_pin $iterm]] $arrival [$inst getName] $cell [get_full_name $pin] $now $wire]
            incr delayed
            if {$now >= $target} {
                break
            }
            set load [$inst findITerm A]
        }
    }
    return $delayed
}
