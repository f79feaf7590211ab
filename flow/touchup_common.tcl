# Local repairs on a routed database, shared by the flow's routed touch-up and the B0 stage

# Swap cells of the slowest paths to SLVT
# The three Vt flavours of a cell share one layout but for the implant layers, so a swap keeps
# every wire. Each round swaps the LVT and RVT cells of the data paths to the endpoints within the
# margin; cells of the clock tree keep their flavour, so that no clock arrival moves.
proc swap_slow_paths {margin rounds tree_cells} {
    set swapped 0
    for {set round 0} {$round < $rounds} {incr round} {
        set cells [dict create]
        foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $margin] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin direction] ne "output"} {
                    continue
                }
                if {[$pin is_top_level_port]} {
                    continue
                }
                set inst [$pin instance]
                set name [get_full_name $inst]
                if {[dict exists $tree_cells $name]} {
                    continue
                }
                set cell [get_name [get_lib_cells -of_objects $inst]]
                if {[regexp {^(.+)_ASAP7_75t_(L|R)$} $cell -> base]
                    && [llength [get_lib_cells -quiet */${base}_ASAP7_75t_SL]]} {
                    dict set cells $name [list $inst ${base}_ASAP7_75t_SL]
                }
            }
        }
        if {![dict size $cells]} {
            break
        }
        dict for {name entry} $cells {
            lassign $entry inst cell
            replace_cell $inst $cell
            incr swapped
        }
        puts [format "vt_swap: round %d, %d cells to SLVT, setup WNS %.1f ps" $round [dict size $cells] \
            [sta::time_sta_ui [sta::worst_slack_scene slow max]]]
    }
    return $swapped
}

# Split a list of pins into clusters whose bounding box spans at most span microns (half
# perimeter), by halving the longer side
proc pin_place {pin} {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc cluster_pins {pins span} {
    set places [lmap pin $pins {list $pin {*}[pin_place $pin]}]
    set xs [lmap entry $places {lindex $entry 1}]
    set ys [lmap entry $places {lindex $entry 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $pins] == 1 || [ord::dbu_to_microns [expr {$width + $height}]] <= $span} {
        return [list $pins]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $places]
    set half [expr {[llength $sorted] / 2}]
    set first [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}]
    set second [lmap entry [lrange $sorted $half end] {lindex $entry 0}]
    return [concat [cluster_pins $first $span] [cluster_pins $second $span]]
}
proc centroid {pins} {
    return [iterm_centroid [lmap pin $pins {sta::sta_to_db_pin $pin}]]
}
# Give the centre of a net's input pins in microns
proc iterm_centroid {iterms} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm $iterms {
        if {![$iterm isInputSignal]} {
            continue
        }
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
    }
    return [list [ord::dbu_to_microns [expr {round($x / $count)}]] [ord::dbu_to_microns [expr {round($y / $count)}]]]
}

# Buffer the load clusters of slow data nets
# A net whose extracted wire gives a pin over the bound (ps, at the slow corner) has its loads
# clustered within span microns; each cluster away from the driver gets a BUFx4f at its centre,
# and the cluster beside the driver stays on it. The driver then carries short stubs to the
# buffers' inputs instead of a wide tree. Run F04's routed repair instead split such nets once,
# midway to their slow loads, and its route gave the ten worst of those buffers 250 to 340 ps at
# their loads (46 fF of wire over nine register inputs on the worst). The nets are listed before any
# buffer goes in, since a buffer re-estimates its net, and clock nets (the keys of tree_nets) are
# left alone. A cluster more than far microns from the driver gets its buffer midway instead, as a
# repeater: run F05's first touch-up put one beside the only load of a BUFx24 80 um away, and the
# wire to it still read 153.3 ps at SS after routing. Gives {nets buffers}.
proc buffer_load_clusters {bound span far tree_nets name} {
    set_max_transition $bound [current_design]
    set slow {}
    dict for {net_name net} [eco_slow_nets] {
        if {[dict exists $tree_nets $net_name]} {
            continue
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} {
            continue
        }
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        lappend slow [list $net [lindex $drivers 0] $loads]
    }
    set buffers 0
    set near_span [expr {[ord::microns_to_dbu $span] / 2}]
    foreach entry $slow {
        lassign $entry net driver loads
        lassign [pin_place $driver] dx dy
        foreach cluster [cluster_pins $loads $span] {
            lassign [centroid $cluster] cx cy
            set distance [expr {abs([ord::microns_to_dbu $cx] - $dx) + abs([ord::microns_to_dbu $cy] - $dy)}]
            if {$distance <= $near_span} {
                continue
            }
            if {$distance > [ord::microns_to_dbu $far]} {
                set cx [ord::dbu_to_microns [expr {round(($dx + [ord::microns_to_dbu $cx]) / 2.0)}]]
                set cy [ord::dbu_to_microns [expr {round(($dy + [ord::microns_to_dbu $cy]) / 2.0)}]]
            }
            insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $net -load_pins $cluster -location [list $cx $cy] \
                -buffer_name $name -net_name ${name}_net
            incr buffers
        }
    }
    return [list [llength $slow] $buffers]
}

# Swap cells of failing hold paths to a slower flavour
# Each round takes the first cell of each path within margin of failing hold at FF whose flavour
# has a slower twin in slower (as {L R}) and whose output keeps setup_keep ps of setup slack at SS.
# Cells named in the dict skip (the clock tree's) keep their flavour. The flavours share one layout,
# so no wire changes. The paths' output pins are copied before any other query, which frees the
# paths. Gives the number of cells swapped.
proc swap_hold_paths {margin setup_keep rounds slower tag {skip {}}} {
    set swapped 0
    for {set round 0} {$round < $rounds} {incr round} {
        set cells [dict create]
        set paths {}
        foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
                -slack_max $margin] {
            set outputs {}
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
                    lappend outputs $pin
                }
            }
            lappend paths $outputs
        }
        foreach outputs $paths {
            foreach pin $outputs {
                set inst [$pin instance]
                set cell [get_name [get_lib_cells -of_objects $inst]]
                if {[dict exists $skip [get_full_name $inst]]
                    || ![regexp {^(.+)_ASAP7_75t_(L|R|SL)$} $cell -> base flavour]
                    || ![dict exists $slower $flavour]
                    || ![llength [get_lib_cells -quiet */${base}_ASAP7_75t_[dict get $slower $flavour]]]
                    || [get_property $pin slack_max] < $setup_keep} {
                    continue
                }
                dict set cells [get_full_name $inst] [list $inst ${base}_ASAP7_75t_[dict get $slower $flavour]]
                break
            }
        }
        if {![dict size $cells]} {
            break
        }
        dict for {name entry} $cells {
            lassign $entry inst cell
            puts "$tag: $name to $cell"
            replace_cell $inst $cell
            incr swapped
        }
    }
    return $swapped
}
