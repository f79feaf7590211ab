# Repairs on a routed database, shared by the flow's routed repair and the B0 stage
#
# A round reads the routed database and its extracted wires, opens an incremental global route,
# edits, legalizes the new and resized cells alone and routes the changed nets again globally; the
# block is then routed in detail from the global routes, which untouched nets keep. No cell but a
# new or resized one moves.

# Open the incremental global route
# The global router follows every net that the repairs change, with the flow's layers and
# adjustments. It is opened before the first edit.
proc eco_start_route {} {
    set_routing_layers -signal M2-M7 -clock M5-M7
    set_global_routing_layer_adjustment M2 0.45
    set_global_routing_layer_adjustment M3 0.3
    set_global_routing_layer_adjustment M4-M7 0.25
    global_route -start_incremental
}

# Read a SPEF at both corners
# The platform's extraction rules have a single corner, so both corners read the same file.
proc eco_read_spef {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Estimate the nets that the repairs change
# The repairs estimate every net that they change from its Steiner tree. The global routes read back
# from the guides miss pins, which stops repair_design (RSZ-0074). The estimate is made for all nets
# first, because repair_design also stops on nets changed since the last one (EST-0104), and the
# extracted wires are then read over it again.
proc eco_estimate_changes {spef} {
    estimate_parasitics -placement
    eco_read_spef $spef
}

# Record each instance's master, place and orientation
proc eco_record_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Find the clock tree
# Every net from the clock ports down through buffers, inverters and the clock pins of clock gates
# belongs to the tree, with the cells that drive those nets. Gives {net name: sorted sinks} and
# {cell name: master}.
proc eco_clock_tree {} {
    set block [ord::get_db_block]
    set queue [list [[$block findBTerm l2_clk] getNet] [[$block findBTerm cfg_clk] getNet]]
    set nets [dict create]
    set cells [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
            continue
        }
        set sinks {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$inst getMaster] getName]
            set output ""
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set output Y
            } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output GCLK
            }
            if {$output ne ""} {
                dict set cells [$inst getName] $master
                lappend queue [[$inst findITerm $output] getNet]
            }
        }
        dict set nets [$net getName] [lsort $sinks]
    }
    return [list $nets $cells]
}

# Report setup at SS, hold at FF and the pins over a transition bound
# Each line goes to the log with the tag and to the summary file.
proc eco_report_state {tag stage summary bound} {
    set_max_transition $bound [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set slew_pins [regexp -all -line {\(VIOLATED\)} $text]
    set lines [list \
        [format "%-8s slow setup WNS %.1f ps, TNS %.1f ps" $stage \
            [sta::time_sta_ui [sta::worst_slack_scene slow max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd slow max]]] \
        [format "%-8s fast hold WNS %.1f ps, TNS %.1f ps, %d endpoints failing" $stage \
            [sta::time_sta_ui [sta::worst_slack_scene fast min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd fast min]] \
            [sta::endpoint_violation_count min]] \
        [format "%-8s %d pins over %g ps, clock pins included" $stage $slew_pins $bound]]
    set channel [open $summary a]
    foreach line $lines {
        puts "$tag: $line"
        puts $channel $line
    }
    close $channel
}

# Give a timer pattern for a pin or port name from a report
# Brackets in an instance name are escaped, and a bus bit after the last slash is left as it is.
proc eco_name_pattern {name} {
    set name [string map {\\ {}} $name]
    set cut [string last / $name]
    if {$cut < 0} {
        return [string map {[ \\[ ] \\]} $name]
    }
    set instance [string range $name 0 [expr {$cut - 1}]]
    set pin [string range $name [expr {$cut + 1}] end]
    return "[string map {[ \\[ ] \\]} $instance]/$pin"
}

# Give the slowest transition on a net
proc eco_net_slew {net} {
    set worst 0.0
    foreach pin [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# List the nets with a pin over the design's transition limit, as {name: net}
proc eco_slow_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set nets [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-?[\d.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        if {[string first / $name] < 0} {
            set net [get_nets -quiet -of_objects [get_ports -quiet [eco_name_pattern $name]]]
        } else {
            set net [get_nets -quiet -of_objects [get_pins -quiet [eco_name_pattern $name]]]
        }
        if {[llength $net] == 1} {
            dict set nets [get_full_name $net] $net
        }
    }
    return $nets
}

# Upsize the drivers of slow data nets
# One size up mends most slow nets without a new cell, and the net keeps its extracted wire, so
# each size is judged on the routed parasitics. A size is taken only if the nets into the cell stay
# within the target too. Cells on a clock net (the keys of tree_nets) keep their size, so that no
# clock pin changes. Nets that even the largest size cannot mend are left to the later steps.
# Gives {upsized left}.
proc eco_upsize_drivers {slew_target tree_nets} {
    set upsized 0
    set left 0
    dict for {name net} [eco_slow_nets] {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1 || [dict exists $tree_nets $name]} {
            incr left
            continue
        }
        set inst [get_cells -of_objects [lindex $drivers 0]]
        set cell [get_name [get_lib_cells -of_objects $inst]]
        set clocked 0
        foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
            if {[$iterm getNet] ne "NULL" && [dict exists $tree_nets [[$iterm getNet] getName]]} {
                set clocked 1
            }
        }
        if {$clocked || ![regexp {^(.+?)x(\d+)f?_ASAP7_75t_L$} $cell -> base size]} {
            incr left
            continue
        }
        set inputs [get_nets -quiet -of_objects [get_pins -quiet -of_objects $inst -filter "direction == input"]]
        set input_bounds [lmap input $inputs {expr {max($slew_target, [eco_net_slew $input])}}]
        set sizes {}
        foreach candidate [lsort -unique [lmap one [get_lib_cells -quiet */${base}x*_ASAP7_75t_L] {get_name $one}]] {
            if {[regexp "^${base}x(\\d+)f?_ASAP7_75t_L\$" $candidate -> candidate_size]
                && $candidate_size >= $size && $candidate ne $cell} {
                lappend sizes [list $candidate_size $candidate]
            }
        }
        set mended 0
        foreach entry [lsort -integer -index 0 $sizes] {
            replace_cell $inst [lindex $entry 1]
            set mended [expr {[eco_net_slew $net] <= $slew_target}]
            foreach input $inputs bound $input_bounds {
                if {[eco_net_slew $input] > $bound} {
                    set mended 0
                }
            }
            if {$mended} {
                break
            }
        }
        if {$mended} {
            incr upsized
        } else {
            replace_cell $inst $cell
            incr left
        }
    }
    return [list $upsized $left]
}

# Split the slow wires that a larger driver cannot mend
# Their resistance sets the edge at the far loads, and repair_design judges them by a Steiner
# estimate that knows nothing of their detours (routed wires of two to three times their span).
# A buffer halfway between the driver and the slow loads takes those loads over, and both halves
# are routed again. Clock nets (the keys of tree_nets) are left alone. Gives the count split.
proc eco_split_wires {slew_target tree_nets} {
    set split_master [get_lib_cells */BUFx6f_ASAP7_75t_L]
    set split 0
    dict for {name net} [eco_slow_nets] {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1 || [dict exists $tree_nets $name]} {
            continue
        }
        set slow_loads {}
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {[get_property $pin slew_max] > $slew_target
                && ![[[sta::sta_to_db_pin $pin] getInst] isDoNotTouch]} {
                lappend slow_loads $pin
            }
        }
        if {![llength $slow_loads]} {
            continue
        }
        set box [[sta::sta_to_db_pin [lindex $drivers 0]] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set load_x 0.0
        set load_y 0.0
        foreach pin $slow_loads {
            set box [[sta::sta_to_db_pin $pin] getBBox]
            set load_x [expr {$load_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $slow_loads]}]
            set load_y [expr {$load_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $slow_loads]}]
        }
        set location [list [ord::dbu_to_microns [expr {round(($x + $load_x) / 2)}]] \
            [ord::dbu_to_microns [expr {round(($y + $load_y) / 2)}]]]
        set one_net [expr {[llength $slow_loads] > 1 ? [list -net $net] : {}}]
        insert_buffer -buffer_cell [lindex $split_master 0] {*}$one_net -load_pins $slow_loads \
            -location $location -buffer_name slew_split -net_name slew_split_net
        incr split
    }
    return $split
}

# Sort the cells against a record into added, resized and kept
# Gives {moving kept added resized}, where moving holds the added and resized cells.
proc eco_sort_changes {before} {
    set moving {}
    set kept {}
    set added 0
    set resized 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            lappend moving $inst
            incr added
        } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            lappend moving $inst
            incr resized
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            lappend kept $inst
        }
    }
    return [list $moving $kept $added $resized]
}

# Legalize the new and resized cells alone
# Every other cell is locked, so that legalization moves none of them, and placed again after.
proc eco_legalize {kept} {
    foreach inst $kept {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $kept {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Record each signal net's pins
# Gives {net name: sorted instance pins and ports}, against which the routed nets are compared.
proc eco_record_nets {} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        dict set nets [$net getName] [eco_net_pins $net]
    }
    return $nets
}

# Give a net's instance pins and ports, sorted
proc eco_net_pins {net} {
    set pins [lmap iterm [$net getITerms] {
        string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Take the wires off the changed nets and close the incremental global route
# A net is changed where its pins differ from the record made before the edits (a new net, a net
# split by a buffer, a net that took over a removed buffer's loads, or one whose pins a repair
# swapped on a cell that keeps its master), or where it reaches a new or resized cell. Only those
# nets get new global routes; every other net keeps its global route. Gives the count of changed
# nets.
proc eco_unroute {moving before_nets congestion_report} {
    set changed [dict create]
    foreach inst $moving {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] 1
            }
        }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [eco_net_pins $net]} {
            dict set changed $name 1
        }
    }
    set destroyed 0
    foreach name [dict keys $changed] {
        set net [[ord::get_db_block] findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    puts "eco: $destroyed routed wires taken off changed nets"
    global_connect
    global_route -end_incremental -congestion_report_file $congestion_report
    return [dict size $changed]
}

# Route the block in detail and give the count of router violations
# With keep set to 0, every signal wire is taken off first and the block is routed again from its
# global routes, which the unchanged nets keep. With keep set to 1, the unchanged nets keep their
# wires and the router works on the changes: fast for a few changes, but on this block it cannot
# finish among many. Run F04's routed repair (740 cells added, 2,237 nets changed) kept the wires:
# the router's first three passes took 19 minutes each over the whole block (16,281 and 1,069
# violations after the first two), and the third stopped with DRT-1231, an access point missing on
# the scan input of a register whose cell, neighbours and nets the repair had not touched. Run
# F03's try, which had also extracted in the session that routed and so lost the router's patches,
# ended its first pass at 2.3 million violations and crashed. The router stops after
# ECO_ROUTE_PASSES passes, or earlier once clean.
proc eco_detail_route {tag threads drc_report keep} {
    set taken 0
    foreach net [[ord::get_db_block] getNets] {
        if {!$keep && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr taken
        }
    }
    puts "$tag: $taken signal wires taken off"
    if {[info exists ::env(ROUTE_MEMORY_GB)]} {
        while 1 {
            set channel [open /proc/meminfo]
            regexp {MemAvailable:\s+(\d+)} [read $channel] -> available
            close $channel
            if {$available >= $::env(ROUTE_MEMORY_GB) * 1048576} {
                break
            }
            puts "$tag: [expr {$available / 1048576}] GB free, waiting for $::env(ROUTE_MEMORY_GB)"
            after 60000
        }
    }
    file delete $drc_report
    set_thread_count $threads
    detailed_route -output_drc $drc_report -save_guide_updates -verbose 1 \
        -droute_end_iter $::env(ECO_ROUTE_PASSES)
    set_thread_count 4
    set violations 0
    if {[file exists $drc_report]} {
        set channel [open $drc_report]
        set violations [regexp -all -line {^\s*violation type} [read $channel]]
        close $channel
    }
    return $violations
}
