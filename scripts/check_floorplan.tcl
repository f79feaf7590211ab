# Floorplan and scan check

read_db $::env(FLOOR_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set failures 0

proc result {ok message} {
    global failures
    if {$ok} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}
proc um {value} { ord::dbu_to_microns $value }
proc corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}
puts "checking $::env(FLOOR_DB)"

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$core dx]]
set height [um [$core dy]]
set ratio [expr {$width / $height}]
result [expr {abs($ratio - 1.6) <= 0.016}] [format "core %.1f x %.1f um, aspect %.3f (1.6 wide, long edges north and south)" $width $height $ratio]

# Utilisation
set macros {}
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    }
    if {![string match CORE_SPACER [$master getType]]} {
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set utilisation [expr {100.0 * $used / ($width * $height)}]
result [expr {$utilisation <= 54.0}] [format "utilisation %.1f%% of the core, at most 54%%" $utilisation]

# Macro orientation and halos
set index_west [$core xMax]
foreach inst $macros {
    set name [$inst getName]
    result [expr {[$inst getOrient] in {R0 MY}}] "macro $name in [$inst getOrient]"
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        result 0 "macro $name has no halo"
        continue
    }
    set smallest [um [tcl::mathfunc::min [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]]
    result [expr {$smallest >= 2.0}] [format "macro %s halo %.2f um, at least 2 um" $name $smallest]
    if {[string match *index_list* $name]} {
        set index_west [expr {min($index_west, [[$inst getBBox] xMin])}]
    }
}

# Keep-outs
set intruders 0
set keep_outs {}
foreach inst $macros {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        lappend keep_outs [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [corners [$inst getBBox]]
    foreach keep_out $keep_outs {
        if {[overlaps $box $keep_out]} {
            incr intruders
            if {$intruders <= 5} {
                puts "      [$inst getName] lies in a macro keep-out"
            }
            break
        }
    }
}
result [expr {$intruders == 0}] "$intruders standard cells inside macro keep-outs"
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
result [expr {$soft > 0}] "$soft soft blockages over channel mouths"

# Pin sides
set sides {vf_ west wd_ west sl_ north ts_ east ahb_ south cfg_clk south l2_clk south l2_rst_n south scan_ south}
set misplaced 0
set signal_layers [split $::env(SIGNAL_LAYERS) -]
set top_signal [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set top_supply [lindex [split $::env(SUPPLY_LAYERS) -] 1]
set high_pins 0
set supply_pins 0
set supply_off 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$bterm getSigType] in {POWER GROUND}} {
                incr supply_pins
                if {[$layer getName] ne $top_supply} {
                    incr supply_off
                    puts "      supply pin $name on [$layer getName]"
                }
                continue
            }
            if {[$layer getRoutingLevel] > $top_signal} {
                incr high_pins
            }
            set edge ""
            if {[$box xMin] <= [$die xMin]} { set edge west }
            if {[$box xMax] >= [$die xMax]} { set edge east }
            if {[$box yMin] <= [$die yMin]} { set edge south }
            if {[$box yMax] >= [$die yMax]} { set edge north }
            set expected ""
            foreach {prefix side} $sides {
                if {[string match $prefix* $name]} {
                    set expected $side
                    break
                }
            }
            if {$expected eq "" || $edge ne $expected} {
                incr misplaced
                puts "      $name on the [expr {$edge eq {} ? {inside} : $edge}] edge, expected [expr {$expected eq {} ? {no pin} : $expected}]"
            }
            if {$name eq "l2_clk"} {
                result [expr {[$box xMax] < $index_west}] "l2_clk enters west of the index list"
            }
        }
    }
}
result [expr {$misplaced == 0}] "$misplaced signal pins off their edge"
result [expr {$high_pins == 0}] "$high_pins signal pins above [lindex $signal_layers 1]"
result [expr {$supply_pins > 0 && $supply_off == 0}] "$supply_pins supply pin shapes, $supply_off off $top_supply"

# Routing layers
result [expr {$top_signal <= [[$tech findLayer M7] getRoutingLevel]}] "signal routing ends at [lindex $signal_layers 1]"
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                dict set supply_layers [[$wire getTechLayer] getName] 1
            }
        }
    }
}
foreach layer {M8 M9} {
    result [dict exists $supply_layers $layer] "supply grid on $layer"
}

# Scan swap
set scan_flops 0
set plain_flops {}
set unconnected 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
        incr scan_flops
        foreach pin {SE SI} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                incr unconnected
            }
        }
    } elseif {[string match DFF* $master] && ![string match $::env(SCAN_EXCLUDE) [$inst getName]]} {
        lappend plain_flops [$inst getName]
    }
}
result [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] \
    "$scan_flops scan flops, [llength $plain_flops] flops left without scan (synchronizers aside)"
foreach name [lrange $plain_flops 0 4] {
    puts "      $name"
}
result [expr {$unconnected == 0}] "$unconnected scan pins unconnected"

# Scan chains
# A chain is followed from its scan_in port through buffers and SI pins to scan_out.
proc chain_length {port} {
    set net [[ord::get_db_block] findNet $port]
    set length 0
    set visited {}
    while {$net ne "NULL" && ![dict exists $visited [$net getName]]} {
        dict set visited [$net getName] 1
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq "SI"} {
                incr length
                set next [[$inst findITerm QN] getNet]
                break
            }
            if {[regexp {^(BUF|INV|HB)} $master] || [string match DLL* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        set next [$output getNet]
                    }
                }
            }
        }
        set net $next
    }
    return $length
}
set chains {}
foreach bterm [$block getBTerms] {
    if {[string match scan_in* [$bterm getName]]} {
        set length [chain_length [$bterm getName]]
        if {$length > 0} {
            lappend chains $length
        }
    }
}
set expected_chains $::env(SCAN_CHAINS)
if {$expected_chains == 0} {
    result [expr {[llength $chains] == 0}] "scan chains not stitched yet, none found"
} else {
    result [expr {[llength $chains] == $expected_chains}] "[llength $chains] scan chains, $expected_chains expected"
    if {[llength $chains]} {
        set spread [expr {[tcl::mathfunc::max {*}$chains] - [tcl::mathfunc::min {*}$chains]}]
        result [expr {$spread <= 1}] "chain lengths differ by $spread flops"
    }
}

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check passed"
