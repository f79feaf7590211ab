# Procedures shared by B0's ECO stages

# Hold the clock tree: its nets and buffers are dont_touch. The clock gates stay free, because their
# test enables are data pins that a repair may have to buffer, and no repair resizes a cell that
# drives a clock net.
proc b0_hold_tree {tree_nets tree_cells} {
    set block [ord::get_db_block]
    foreach name [dict keys $tree_nets] {
        [$block findNet $name] setDoNotTouch 1
    }
    dict for {name master} $tree_cells {
        if {![string match ICG* $master]} {
            [$block findInst $name] setDoNotTouch 1
        }
    }
}

# Keep the registers, latches and clock gates at their sizes
# A resized register moves its clock pin, which takes the clock net's wire off with the changes, and
# the route then lays that net anew (run F07: 10 gated clock nets rerouted for SDFHx1 to SDFHx2).
# Call after every set_dont_use, since an unset of a Vt flavour frees these cells again.
proc b0_hold_sequential {} {
    set_dont_use {DFF* SDF* DHL* DLL* ICG* ASYNC*}
}

# List the nets that lost their wire or are new since a record of the routed nets, clock nets first
# Gives the count of clock nets among them.
proc b0_list_rerouted {before_unrouted net_list} {
    set clocks 0
    set lines {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"
            || [dict exists $before_unrouted [$net getName]]} {
            continue
        }
        if {[$net getSigType] eq "CLOCK"} {
            incr clocks
            set lines [linsert $lines 0 "CLOCK\t[$net getName]"]
        } else {
            lappend lines "[$net getSigType]\t[$net getName]"
        }
    }
    set channel [open $net_list w]
    puts $channel "# [llength $lines] nets to route, $clocks clock nets"
    puts $channel [join $lines \n]
    close $channel
    return $clocks
}

# Record the signal nets without a wire
proc b0_unrouted_nets {} {
    set names [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] eq "NULL"} {
            dict set names [$net getName] 1
        }
    }
    return $names
}

# Check that the clock tree is the one recorded before the repairs, and free it again
proc b0_check_tree {tag tree_nets tree_cells} {
    set block [ord::get_db_block]
    lassign [eco_clock_tree] after_nets after_cells
    set tree_changes 0
    dict for {name sinks} $tree_nets {
        if {![dict exists $after_nets $name] || [dict get $after_nets $name] ne $sinks} {
            puts "$tag: clock net $name changed"
            incr tree_changes
        }
    }
    dict for {name master} $tree_cells {
        if {![dict exists $after_cells $name] || [dict get $after_cells $name] ne $master} {
            puts "$tag: clock cell $name changed"
            incr tree_changes
        }
    }
    if {$tree_changes || [dict size $after_nets] != [dict size $tree_nets]} {
        error "$tag: the clock tree changed in $tree_changes places"
    }
    foreach name [dict keys $tree_nets] {
        [$block findNet $name] setDoNotTouch 0
    }
    dict for {name master} $tree_cells {
        [$block findInst $name] setDoNotTouch 0
    }
}

# Split load pins into groups of at most max_loads, in order along the longer side of their box
# Gives {x y pins} for each group, with the group's centre in database units.
proc b0_load_groups {loads max_loads} {
    set placed {}
    foreach pin $loads {
        lassign [pin_place $pin] x y
        lappend placed [list $x $y $pin]
    }
    set xs [lsort -integer [lmap entry $placed {lindex $entry 0}]]
    set ys [lsort -integer [lmap entry $placed {lindex $entry 1}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set placed [lsort -integer -index $axis $placed]
    set count [expr {([llength $placed] + $max_loads - 1) / $max_loads}]
    set size [expr {([llength $placed] + $count - 1) / $count}]
    set groups {}
    for {set first 0} {$first < [llength $placed]} {incr first $size} {
        set members [lrange $placed $first [expr {$first + $size - 1}]]
        set sum_x 0
        set sum_y 0
        set pins {}
        foreach member $members {
            lassign $member x y pin
            incr sum_x $x
            incr sum_y $y
            lappend pins $pin
        }
        set n [llength $members]
        lappend groups [list [expr {$sum_x / $n}] [expr {$sum_y / $n}] $pins]
    }
    return $groups
}

# Buffer slow data nets at their driver
# A net still over the bound (ps, at the slow corner) after larger drivers and cluster buffers is
# most often driven by a register, which keeps its size under the frozen tree, with its loads
# close by: a BUFx4f beside the driver takes all its loads, and the register then drives a short
# stub. A net of more than max_loads loads gets a buffer for each group of at most max_loads,
# taken in order along the longer side of the loads' box and placed at the group's centre: on run
# F06, two nets of 56 and 82 loads within 13 um came out of their route at up to 138.8 ps behind
# one BUFx8 each, where the estimate had put them under 95 ps, since their load alone was some
# 50 fF. Clock nets (the keys of tree_nets) are left alone. Gives the number of nets buffered.
proc b0_buffer_at_drivers {bound tree_nets name {max_loads 24}} {
    set_max_transition $bound [current_design]
    set slow {}
    dict for {net_name net} [eco_slow_nets] {
        if {[dict exists $tree_nets $net_name]} {
            continue
        }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $drivers] != 1 || ![llength $loads]} {
            continue
        }
        lappend slow [list $net [lindex $drivers 0] $loads]
    }
    foreach entry $slow {
        lassign $entry net driver loads
        if {[llength $loads] <= $max_loads} {
            lassign [pin_place $driver] dx dy
            insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $net -load_pins $loads \
                -location [list [ord::dbu_to_microns $dx] [ord::dbu_to_microns $dy]] \
                -buffer_name $name -net_name ${name}_net
            continue
        }
        foreach group [b0_load_groups $loads $max_loads] {
            lassign $group x y pins
            insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net $net -load_pins $pins \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name $name -net_name ${name}_net
        }
    }
    return [llength $slow]
}
