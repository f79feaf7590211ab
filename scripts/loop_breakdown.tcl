# Allocation-loop path breakdown

source flow/platform.tcl
source flow/backend.tcl
source scripts/stage_reading.tcl
set stage $::env(LOOP_STAGE)
set scratch [expr {[info exists ::env(LOOP_SCRATCH)] ? $::env(LOOP_SCRATCH) : "build/loop"}]
set run [expr {[info exists ::env(LOOP_RUN)] ? $::env(LOOP_RUN) : "F01"}]
set record_file [expr {[info exists ::env(LOOP_RECORD)] ? $::env(LOOP_RECORD) : "runs/loop_breakdown.txt"}]
set stages {placed cts global_route routed}
file mkdir $scratch

# Give a net's half-perimeter over its pins in um
proc net_hpwl {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        return 0.0
    }
    return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Give a routed net's wire length by layer and its vias by lower layer
# The router writes every segment as a path of its own, so a segment runs between two
# consecutive points of one path, and a via keeps the point where it sits.
proc routed_lengths {net} {
    global dbu
    array set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $previous] == 2} {
                set layer [[$decoder getLayer] getName]
                set length [expr {(abs([lindex $point 0] - [lindex $previous 0])
                    + abs([lindex $point 1] - [lindex $previous 1])) / double($dbu)}]
                set lengths($layer) [expr {[info exists lengths($layer)] ? $lengths($layer) + $length : $length}]
            }
            set previous $point
        } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
            set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set cut "V[[$via getBottomLayer] getName]"
            set lengths($cut) [expr {[info exists lengths($cut)] ? $lengths($cut) + 1 : 1}]
        } elseif {$op != $odb::dbWireDecoder_RECT && $op != $odb::dbWireDecoder_ITERM
                  && $op != $odb::dbWireDecoder_BTERM && $op != $odb::dbWireDecoder_RULE} {
            set previous {}
        }
    }
    return [array get lengths]
}

# Sum the metal of a length dictionary
proc metal_length {lengths} {
    set total 0.0
    dict for {layer length} $lengths {
        if {[string match M* $layer]} {
            set total [expr {$total + $length}]
        }
    }
    return $total
}

# Give a net's global-route length by layer
proc guide_lengths {name} {
    utl::redirectStringBegin
    report_wire_length -net $name -global_route -verbose
    set text [utl::redirectStringEnd]
    set lengths {}
    foreach {match layer length} [regexp -all -inline {Layer (M\d+)\s*:\s*([\d.]+)um} $text] {
        dict set lengths $layer $length
    }
    return $lengths
}

# Give a net's wire and total capacitance in fF
proc net_caps {name} {
    sta::redirect_string_begin
    report_net -digits 3 $name
    set text [sta::redirect_string_end]
    regexp {Wire capacitance: ([\d.]+)} $text -> wire
    regexp {Total capacitance: [\d.]+-?([\d.]*)} $text -> total
    return [list $wire $total]
}

# Give the length of a net at this stage: routed, global-routed or none
proc stage_length {net} {
    global stage
    if {$stage eq "routed"} {
        return [routed_lengths $net]
    } elseif {$stage eq "global_route"} {
        return [guide_lengths [$net getName]]
    }
    return {}
}

# Break a path into clock, cell and wire figures
proc path_figures {path} {
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set start [$start_pin instance]
    set slack [get_property $path slack]

    # Copy the points before the timer reports again, which frees the path
    set points {}
    foreach point [get_property $path points] {
        lappend points [list [get_property $point pin] [get_property $point arrival] [$point edge]]
    }

    # Take the clock figures from the timer's own report
    sta::redirect_string_begin
    report_checks -path_delay max -from $start -to $end_pin -digits 2
    set text [sta::redirect_string_end]
    set clocks [regexp -all -inline {([-\d.]+)\s+[-\d.]+\s+clock network delay} $text]
    set launch [lindex $clocks 1]
    set capture [lindex $clocks 3]
    regexp {([-\d.]+)\s+[-\d.]+\s+clock reconvergence pessimism} $text -> crpr
    regexp {([-\d.]+)\s+[-\d.]+\s+clock uncertainty} $text -> uncertainty
    regexp {([-\d.]+)\s+[-\d.]+\s+library setup time} $text -> setup

    # Split the data path into cell arcs and wire arcs
    set cell_delay 0.0
    set wire_delay 0.0
    set macro_delay 0.0
    set cells 0
    set buffers 0
    set nets {}
    set previous ""
    set previous_arrival $launch
    foreach point $points {
        lassign $point pin arrival edge
        set delay [expr {$arrival - $previous_arrival}]
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[get_property $pin direction] eq "output"} {
            set cell_delay [expr {$cell_delay + $delay}]
            if {[$master isBlock]} {
                set macro_delay [expr {$macro_delay + $delay}]
            }
            if {$previous ne ""} {
                incr cells
                if {[string match BUF* [$master getName]]} {
                    incr buffers
                }
            }
        } elseif {$previous ne ""} {
            set wire_delay [expr {$wire_delay + $delay}]
            set net [get_nets -of_objects $pin]
            lappend nets [list [get_full_name $net] [[sta::sta_to_db_net $net] getName] \
                [get_full_name $previous] [get_full_name $pin] $edge $delay]
        }
        set previous $pin
        set previous_arrival $arrival
    }

    # Find the longest wire by half-perimeter and the slowest by delay
    set longest {"" 0.0 ""}
    set slowest {"" 0.0 0.0 ""}
    foreach entry $nets {
        set net [[ord::get_db_block] findNet [lindex $entry 1]]
        set hpwl [net_hpwl $net]
        if {$hpwl > [lindex $longest 1]} {
            set length [stage_length $net]
            set longest [list [lindex $entry 0] $hpwl [expr {[dict size $length] ? [metal_length $length] : ""}]]
        }
        if {[lindex $entry 5] > [lindex $slowest 1]} {
            set length [stage_length $net]
            set slowest [list [lindex $entry 0] [lindex $entry 5] $hpwl \
                [expr {[dict size $length] ? [metal_length $length] : ""}]]
        }
    }

    return [dict create \
        start [get_full_name $start] end [get_full_name [$end_pin instance]] \
        slack $slack launch $launch capture $capture crpr $crpr \
        uncertainty $uncertainty setup $setup cell_delay $cell_delay wire_delay $wire_delay \
        macro_delay $macro_delay cells $cells buffers $buffers nets $nets \
        longest_net [lindex $longest 0] longest_hpwl [lindex $longest 1] longest_length [lindex $longest 2] \
        slowest_net [lindex $slowest 0] slowest_delay [lindex $slowest 1] slowest_hpwl [lindex $slowest 2] \
        slowest_length [lindex $slowest 3]]
}

# Fit extracted capacitance and resistance per layer over every routed signal net
# Each net's totals come from the SPEF, and the unknowns are one value per um of each metal and
# one per via of each cut, solved by least squares through the normal equations.
proc layer_fit {spef_file} {
    global dbu
    puts "loop: reading net totals from $spef_file"
    set channel [open $spef_file]
    set names {}
    set section ""
    while {[gets $channel line] >= 0} {
        if {[string match {\*NAME_MAP*} $line]} {
            set section names
        } elseif {[string match {\*D_NET *} $line]} {
            lassign $line keyword key cap
            set current [string map {\\ ""} [dict get $names $key]]
            set caps($current) [expr {$cap * 1000.0}]
            set resistances($current) 0.0
            set section ""
        } elseif {[string match {\*RES*} $line]} {
            set section res
        } elseif {[string match {\*[A-Z]*} $line]} {
            set section ""
        } elseif {$section eq "res" && [llength $line] == 4} {
            set resistances($current) [expr {$resistances($current) + [lindex $line 3]}]
        } elseif {$section eq "names" && [llength $line] == 2} {
            dict set names [lindex $line 0] [lindex $line 1]
        }
    }
    close $channel

    puts "loop: decoding routed wires"
    set metals {M1 M2 M3 M4 M5 M6 M7}
    set cuts {VM1 VM2 VM3 VM4 VM5 VM6}
    set columns [concat $metals $cuts]
    set size [llength $columns]
    foreach kind {cap res} {
        for {set i 0} {$i < $size} {incr i} {
            set right($kind,$i) 0.0
            for {set j 0} {$j < $size} {incr j} {
                set normal($kind,$i,$j) 0.0
            }
        }
    }
    set fitted 0
    foreach net [[ord::get_db_block] getNets] {
        set name [string map {\\ ""} [$net getName]]
        if {[$net getSigType] ne "SIGNAL" || ![info exists caps($name)]} {
            continue
        }
        set lengths [routed_lengths $net]
        if {[dict size $lengths] == 0} {
            continue
        }
        set row {}
        foreach column $columns {
            lappend row [expr {[dict exists $lengths $column] ? double([dict get $lengths $column]) : 0.0}]
            if {[dict exists $lengths $column]} {
                set total($column) [expr {[info exists total($column)] ? $total($column) : 0.0}]
                set total($column) [expr {$total($column) + [dict get $lengths $column]}]
            }
        }
        foreach kind {cap res} value [list $caps($name) $resistances($name)] {
            for {set i 0} {$i < $size} {incr i} {
                set xi [lindex $row $i]
                if {$xi == 0.0} {
                    continue
                }
                set right($kind,$i) [expr {$right($kind,$i) + $xi * $value}]
                for {set j 0} {$j < $size} {incr j} {
                    set normal($kind,$i,$j) [expr {$normal($kind,$i,$j) + $xi * [lindex $row $j]}]
                }
            }
        }
        incr fitted
    }
    puts "loop: fitted $fitted nets"

    # Solve both systems by elimination with partial pivoting
    set fit [dict create nets $fitted]
    foreach kind {cap res} {
        set used {}
        for {set i 0} {$i < $size} {incr i} {
            if {$normal($kind,$i,$i) > 0.0} {
                lappend used $i
            }
        }
        set count [llength $used]
        for {set r 0} {$r < $count} {incr r} {
            for {set c 0} {$c < $count} {incr c} {
                set a($r,$c) $normal($kind,[lindex $used $r],[lindex $used $c])
            }
            set b($r) $right($kind,[lindex $used $r])
        }
        for {set k 0} {$k < $count} {incr k} {
            set pivot $k
            for {set r [expr {$k + 1}]} {$r < $count} {incr r} {
                if {abs($a($r,$k)) > abs($a($pivot,$k))} {
                    set pivot $r
                }
            }
            for {set c 0} {$c < $count} {incr c} {
                lassign [list $a($k,$c) $a($pivot,$c)] a($pivot,$c) a($k,$c)
            }
            lassign [list $b($k) $b($pivot)] b($pivot) b($k)
            for {set r [expr {$k + 1}]} {$r < $count} {incr r} {
                set factor [expr {$a($r,$k) / $a($k,$k)}]
                for {set c $k} {$c < $count} {incr c} {
                    set a($r,$c) [expr {$a($r,$c) - $factor * $a($k,$c)}]
                }
                set b($r) [expr {$b($r) - $factor * $b($k)}]
            }
        }
        for {set r [expr {$count - 1}]} {$r >= 0} {incr r -1} {
            set sum $b($r)
            for {set c [expr {$r + 1}]} {$c < $count} {incr c} {
                set sum [expr {$sum - $a($r,$c) * $solution($c)}]
            }
            set solution($r) [expr {$sum / $a($r,$r)}]
        }
        for {set r 0} {$r < $count} {incr r} {
            set column [lindex $columns [lindex $used $r]]
            dict set fit $column $kind $solution($r)
            dict set fit $column total $total($column)
        }
    }
    return $fit
}

# Write the run record once every stage has its figures
proc write_record {scratch stages} {
    global build run
    foreach name $stages {
        if {![file exists $scratch/$name.tcl]} {
            puts "loop: $name not timed yet, so no record is written"
            return
        }
        source $scratch/$name.tcl
    }
    set heads {placement "clock tree" "global route" routed}
    global record_file
    set record [open $record_file w]
    puts $record "Generated by scripts/loop_breakdown.tcl from run $run's databases ($build)."
    puts $record "Setup at SS with 5% derate, times in ps, lengths in um, capacitance in fF."
    puts $record "Each stage is timed as its own flow script reports it: placement with the placement"
    puts $record "estimate and ideal clocks, clock tree with propagated clocks on the placement estimate,"
    puts $record "global route on its guides, routed with the extracted SPEF. Route lengths are the guides'"
    puts $record "at global route and the wires once routed. Path delays include the derate, the net table's do not."
    puts $record ""

    foreach section {worst pair} heading {
        "Worst path into l3_lane_old* and l3_hit_open* at each stage"
        "The routed worst pair at every stage"} {
        puts $record $heading
        puts $record [format "%-26s %14s %14s %14s %14s" "" {*}$heads]
        foreach name $stages {
            set row($name) [dict get $figures($name) $section]
        }
        foreach name $stages head $heads {
            puts $record [format "  %-14s %s to %s" "$head:" [string map {{$_DFF_P_} ""} [dict get $row($name) start]] \
                [string map {{$_DFF_P_} ""} [dict get $row($name) end]]]
        }
        foreach {key label format} {
            slack "slack" %.1f
            launch "launch clock" %.1f
            capture "capture clock" %.1f
            skew "capture - launch" %.1f
            crpr "CRPR" %.1f
            nominal_launch "launch, no derate" %.1f
            nominal_capture "capture, no derate" %.1f
            setup "setup time" %.1f
            cell_delay "cell delay (with clk-q)" %.1f
            wire_delay "wire delay" %.1f
            macro_delay "macro access" %.1f
            cells "cells" %d
            buffers "of them buffers" %d
            longest_net "longest wire" %s
            longest_hpwl "  half-perimeter" %.1f
            longest_length "  route length" %s
            slowest_net "slowest wire" %s
            slowest_delay "  delay" %.1f
            slowest_hpwl "  half-perimeter" %.1f
            slowest_length "  route length" %s} {
            set values {}
            foreach name $stages {
                if {$key eq "skew"} {
                    set value [expr {[dict get $row($name) capture] - [dict get $row($name) launch]}]
                } else {
                    set value [dict get $row($name) $key]
                }
                if {$value eq "" || ($key eq "macro_delay" && $value == 0.0)} {
                    lappend values [expr {$key eq "macro_delay" ? "none" : "-"}]
                } elseif {$format eq "%s" && [string is double -strict $value]} {
                    lappend values [format %.1f $value]
                } else {
                    lappend values [format $format $value]
                }
            }
            puts $record [format "%-26s %14s %14s %14s %14s" $label {*}$values]
        }
        puts $record ""
    }

    set values {}
    foreach name $stages {
        lappend values [format %.1f [dict get $figures($name) own_loop]]
    }
    puts $record "Allocator's own loop (allocator registers to allocator and window registers)"
    puts $record [format "%-26s %14s %14s %14s %14s" "slack" {*}$values]
    puts $record ""

    puts $record "Change of the routed pair's slack against placement"
    puts $record [format "%-26s %14s %14s %14s %14s" "" {*}$heads]
    set placed [dict get $figures(placed) pair]
    foreach {label formula} {
        "clock (skew and CRPR)" {[dict get $pair capture] - [dict get $pair launch] + [dict get $pair crpr]}
        "setup time" {[dict get $pair setup]}
        "cell delay" {-[dict get $pair cell_delay]}
        "wire delay" {-[dict get $pair wire_delay]}
        "slack" {[dict get $pair slack]}} {
        set values {}
        foreach name $stages {
            set pair $placed
            set before [expr $formula]
            set pair [dict get $figures($name) pair]
            lappend values [format %+.1f [expr [expr $formula] - $before]]
        }
        puts $record [format "%-26s %14s %14s %14s %14s" $label {*}$values]
    }
    puts $record ""

    puts $record "Nets of the routed worst path: wire capacitance and wire delay (driver to load, no derate)"
    puts $record "as each stage estimated them, the route's length by layer, and its length over half-perimeter"
    puts $record [format "%-18s %6s %6s %5s | %6s %6s %6s %6s | %5s %5s %5s %5s | %s" \
        net hpwl route ratio "C pl" "C cts" "C gr" "C spef" "d pl" "d cts" "d gr" "d rt" "layers (um)"]
    foreach entry [dict get $figures(routed) net_table] {
        set name [dict get $entry net]
        set caps {}
        set delays {}
        foreach stage_name $stages {
            set found [lsearch -exact -inline -index 0 [dict get $figures($stage_name) net_figures] $name]
            if {$found eq ""} {
                lappend caps "-"
                lappend delays "-"
            } else {
                lappend caps [format %.1f [lindex $found 1]]
                lappend delays [format %.1f [lindex $found 2]]
            }
        }
        set layers {}
        dict for {layer length} [dict get $entry lengths] {
            if {[string match M* $layer] && $length >= 0.5} {
                lappend layers "$layer [format %.0f $length]"
            }
        }
        set route [metal_length [dict get $entry lengths]]
        set hpwl [dict get $entry hpwl]
        puts $record [format "%-18s %6.1f %6.1f %5s | %6s %6s %6s %6s | %5s %5s %5s %5s | %s" \
            $name $hpwl $route [expr {$hpwl > 0.5 ? [format %.1f [expr {$route / $hpwl}]] : "-"}] \
            {*}$caps {*}$delays [expr {[llength $layers] ? [join $layers ", "] : "-"}]]
    }
    puts $record ""

    puts $record "Extracted capacitance and resistance per layer, fitted over [dict get $figures(routed) fit nets] routed signal nets,"
    puts $record "against the values that the estimates use (set_layer_rc for global route, set_wire_rc for placement)"
    puts $record [format "%-6s %10s %10s %10s %10s %10s" layer "routed um" "C fF/um" "est fF/um" "R ohm/um" "est ohm/um"]
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        if {![dict exists $figures(routed) fit $layer]} {
            continue
        }
        set fit [dict get $figures(routed) fit $layer]
        lassign [dict get $figures(routed) layer_rc $layer] resistance capacitance
        puts $record [format "%-6s %10.0f %10.3f %10.3f %10.1f %10.1f" $layer [dict get $fit total] \
            [dict get $fit cap] $capacitance [dict get $fit res] $resistance]
    }
    lassign [dict get $figures(routed) wire_rc] resistance capacitance
    puts $record [format "%-6s %10s %10s %10.3f %10s %10.1f" average "" "" $capacitance "" $resistance]
    puts $record "Vias are counted per cut, with the lower metal named, and their resistance is per via in ohm."
    foreach cut {VM1 VM2 VM3 VM4 VM5 VM6} {
        if {[dict exists $figures(routed) fit $cut]} {
            set fit [dict get $figures(routed) fit $cut]
            puts $record [format "%-6s %10.0f %10s %10s %10.1f %10.1f" $cut [dict get $fit total] "" "" [dict get $fit res] \
                [lindex [dict get $figures(routed) layer_rc $cut] 0]]
        }
    }
    close $record
    puts "loop: wrote $record_file"
}

if {$stage eq "record"} {
    write_record $scratch $stages
    exit
}

# Read the stage as its own script timed it
puts "loop: reading the $stage database from $build"
if {$stage eq "placed"} {
    read_stage placed
} else {
    read_corner_views slow
    read_db $build/[dict get {cts cts global_route global_route routed final} $stage].odb
    restrict_cells
    set_layer_parasitics
    set ::clock_tree_built 1
    read_sdc [mode_sdc func]
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Load the stage's parasitics
switch $stage {
    placed {
        estimate_parasitics -placement
    }
    cts {
        set_wire_rc -clock -layer M5
        unset_case_analysis [get_ports scan_en]
        estimate_parasitics -placement
    }
    global_route {
        unset_case_analysis [get_ports scan_en]
        set guided [has_guides $block]
        # Route again with the stage's own layers when the database holds no guides
        if {!$guided} {
            puts "loop: no guides in the database, routing again"
            set_routing_layers -signal M2-M7 -clock M5-M7
            set_global_routing_layer_adjustment M2 0.45
            set_global_routing_layer_adjustment M3 0.3
            set_global_routing_layer_adjustment M4-M7 0.25
            global_route -congestion_iterations 50
        }
        estimate_parasitics -global_routing
    }
    routed {
        read_spef $build/final_slow.spef
    }
}
puts [format "loop: %s setup WNS %.1f ps" $stage [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Time the worst path into the loop endpoints
set loop_ends [get_pins {u_core.u_allocator.l3_lane_old*/D u_core.u_allocator.l3_hit_open*/D}]
set worst [path_figures [lindex [find_timing_paths -path_delay max -to $loop_ends] 0]]
puts [format "loop: worst into the loop %.1f ps, %s to %s" [dict get $worst slack] [dict get $worst start] [dict get $worst end]]

# Time the allocator's own loop as the placed report defines it
set allocator [get_cells -filter {ref_name =~ SDF*} {u_core.u_allocator.*}]
set window [get_cells -filter {ref_name =~ SDF*} {u_core.u_window.*}]
set own_loop [get_property [lindex [find_timing_paths -path_delay max -from $allocator \
    -to [concat $allocator $window]] 0] slack]
puts [format "loop: allocator's own loop %.1f ps" $own_loop]

# Time the routed worst pair
if {$stage eq "routed"} {
    set pair $worst
} else {
    if {![file exists $scratch/routed.tcl]} {
        error "time the routed stage first, since it names the pair"
    }
    source $scratch/routed.tcl
    set routed_pair [dict get $figures(routed) pair]
    set path [lindex [find_timing_paths -path_delay max -from [get_cells [dict get $routed_pair start]] \
        -to [get_pins "[dict get $routed_pair end]/D"]] 0]
    set pair [path_figures $path]
}
puts [format "loop: routed pair %.1f ps, cells %.1f ps, wires %.1f ps" \
    [dict get $pair slack] [dict get $pair cell_delay] [dict get $pair wire_delay]]

# Estimate each net of the routed path at this stage
set net_figures {}
set routed_nets [expr {$stage eq "routed" ? [dict get $pair nets] : [dict get $routed_pair nets]}]
foreach entry $routed_nets {
    lassign $entry name db_name driver load edge
    if {[$block findNet $db_name] eq "NULL" || [get_pins -quiet $driver] eq "" || [get_pins -quiet $load] eq ""} {
        continue
    }
    set arc [get_timing_edges -from [get_pins $driver] -to [get_pins $load]]
    if {$arc eq ""} {
        continue
    }
    set delay [get_property $arc [expr {$edge eq "^" ? "delay_max_rise" : "delay_max_fall"}]]
    lappend net_figures [list $name [lindex [net_caps $name] 0] $delay]
}

# Time both paths again without derates
# The late and early derates alone set launch and capture apart by 5% of each clock path, so the
# nominal arrivals show how much of the difference the tree itself makes.
unset_timing_derate
foreach key {worst pair} {
    set timed [set $key]
    set path [lindex [find_timing_paths -path_delay max -from [get_cells [dict get $timed start]] \
        -to [get_pins "[dict get $timed end]/D"]] 0]
    set nominal [path_figures $path]
    dict set $key nominal_launch [dict get $nominal launch]
    dict set $key nominal_capture [dict get $nominal capture]
}

# Save the stage's figures
set figures($stage) [dict create worst $worst pair $pair net_figures $net_figures own_loop $own_loop]
if {$stage eq "routed"} {
    set net_table {}
    foreach entry [dict get $pair nets] {
        set net [$block findNet [lindex $entry 1]]
        lappend net_table [dict create net [lindex $entry 0] hpwl [net_hpwl $net] lengths [routed_lengths $net]]
    }
    dict set figures(routed) net_table $net_table
    dict set figures(routed) fit [layer_fit $build/final_slow.spef]
    set layer_rc {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        dict set layer_rc $layer [list [expr {[est::layer_resistance $tech_layer [sta::cmd_scene]] * 1e-6}] \
            [expr {[est::layer_capacitance $tech_layer [sta::cmd_scene]] * 1e9}]]
    }
    set channel [open $platform/setRC.tcl]
    foreach {match cut resistance} [regexp -all -inline {set_layer_rc -via V(\d) -resistance ([0-9.Ee+-]+)} [read $channel]] {
        dict set layer_rc "VM$cut" [list [expr {$resistance * 1000.0}] ""]
    }
    close $channel
    dict set figures(routed) layer_rc $layer_rc
    dict set figures(routed) wire_rc [list [expr {[est::wire_signal_resistance [sta::cmd_scene]] * 1e-6}] \
        [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e9}]]
}
set channel [open $scratch/$stage.tcl w]
puts $channel [list set figures($stage) $figures($stage)]
close $channel
puts "loop: wrote $scratch/$stage.tcl"

write_record $scratch $stages
