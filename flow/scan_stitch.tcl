# Scan chain stitching

source flow/platform.tcl
read_stage placed

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count 16
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

# Collect the scan flops and their clock domains
# Synchronizer first stages are never stitched, because a chain through them would give the first
# stage a second load and break the synchronizer.
set cfg_flops {}
foreach cell [all_registers -clock cfg_clk] {
    dict set cfg_flops [sta::sta_to_db_inst $cell] 1
}
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    if {[regexp {_sync.*stage\\?\[0\\?\]} [$inst getName]]} {
        puts "scan: left out synchronizer first stage [$inst getName]"
        continue
    }
    lassign [$inst getLocation] x y
    set domain [expr {[dict exists $cfg_flops $inst] ? "cfg_clk" : "l2_clk"}]
    lappend flops [list $inst $x $y $domain]
}
puts "scan: [llength $flops] flops, [llength [lsearch -all -index 3 $flops cfg_clk]] on cfg_clk"

# Split the flops into regions of equal count
# Each cut halves the longer side of the group, so the regions stay compact.
proc bisect {group depth} {
    if {$depth == 0} {
        return [list $group]
    }
    set xs [lsort -integer [lmap entry $group {lindex $entry 1}]]
    set ys [lsort -integer [lmap entry $group {lindex $entry 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $group]
    set half [expr {[llength $sorted] / 2}]
    return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] [expr {$depth - 1}]] \
        [bisect [lrange $sorted $half end] [expr {$depth - 1}]]]
}
set regions [bisect $flops [expr {int(log($chain_count) / log(2))}]]

# Order a group by nearest neighbour from a start point
proc nearest_order {group x y} {
    set order {}
    while {[llength $group] > 0} {
        set best 0
        set best_distance inf
        set index 0
        foreach entry $group {
            set distance [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set entry [lindex $group $best]
        lappend order $entry
        set group [lreplace $group $best $best]
        lassign $entry -> x y
    }
    return $order
}

# Find a port's centre
proc port_centre {name} {
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Give a net to an output pin that has none
proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Move an input pin to another net
proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
}

# Add a cell at a location
proc add_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Stitch each region into one chain
# cfg_clk flops come first, so a chain changes domain at most once. A low-transparent latch on
# the launching clock holds the data for half a cycle where it does.
set record [open $build/scan_chains.txt.part w]
puts $record "# chain position flop clock inversions_from_scan_in"
set lockups 0
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
    lassign [port_centre "scan_in\[$k\]"] x y
    set region [lindex $regions $k]
    set cfg_part [nearest_order [lsearch -all -inline -index 3 $region cfg_clk] $x $y]
    if {[llength $cfg_part] > 0} {
        lassign [lindex $cfg_part end] -> x y
    }
    set chain [concat $cfg_part [nearest_order [lsearch -all -inline -index 3 $region l2_clk] $x $y]]

    # Buffer the scan input
    set in_net [[$block findBTerm "scan_in\[$k\]"] getNet]
    lassign [port_centre "scan_in\[$k\]"] x y
    set in_buffer [add_cell $buffer_master scan_in_buffer_$k $x $y]
    [$in_buffer findITerm A] connect $in_net
    set net [output_net $in_buffer Y]

    # Chain the flops
    set previous ""
    set position 0
    foreach entry $chain {
        lassign $entry inst x y domain
        if {$previous ne "" && [lindex $previous 3] ne $domain} {
            set source [lindex $previous 0]
            set lockup [add_cell $lockup_master scan_lockup_$k [lindex $previous 1] [lindex $previous 2]]
            [$lockup findITerm D] connect $net
            [$lockup findITerm CLK] connect [[$source findITerm CLK] getNet]
            set net [output_net $lockup Q]
            puts $record "# lockup latch scan_lockup_$k after position [expr {$position - 1}], transparent low"
            incr lockups
        }
        reconnect $inst SI $net
        puts $record "$k $position [$inst getName] $domain [expr {$position % 2}]"
        set net [output_net $inst QN]
        set previous $entry
        incr position
    }
    lappend lengths $position

    # Drive the scan output from the last flop
    # The RTL ties the port low, so its tie cell goes.
    set out_net [[$block findBTerm "scan_out\[$k\]"] getNet]
    foreach iterm [$out_net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    lassign [port_centre "scan_out\[$k\]"] x y
    set out_buffer [add_cell $buffer_master scan_out_buffer_$k $x $y]
    [$out_buffer findITerm A] connect $net
    [$out_buffer findITerm Y] connect $out_net
    puts $record "chain $k scan_in\[$k\] scan_out\[$k\] flops $position inversions [expr {$position % 2}]"
}
close $record
file rename -force $build/scan_chains.txt.part $build/scan_chains.txt
puts "scan: chain lengths [lsort -integer -unique $lengths], $lockups lockup latches"

# Stop on unbalanced chains
if {[lindex [lsort -integer $lengths] end] - [lindex [lsort -integer $lengths] 0] > 1} {
    error "scan chains differ by more than one flop: $lengths"
}

# Connect supplies of the new cells
global_connect

# Repair the port nets to 100 ps
# The enable is freed so that the chain nets are repaired like any data net.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
set_max_transition 100 [current_design]
repair_design -slew_margin 10

# Legalize the new cells
detailed_placement
check_placement -verbose
report_design_area

write_stage scan_stitch
