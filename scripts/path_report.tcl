# Named-path report of one flow stage
#
# Times at SS, as the stage's own script does, the path groups that the 16 Gb/s grade spends SLVT
# on, in order: the allocation loop, the slot-table reads and writes, the port paths, and the
# tightest north-edge path (sl_ready to the wave buffer's enables). The port groups are the L2 data
# ports; the AHB ports on cfg_clk and the reset, under its 1 ns bound, are left out. Each group gives its worst
# slack, its path's cell count and how many of those cells are SLVT; the stage's SLVT share of all
# instances closes the report. PATH_STAGE names the stage: placed, cts or global_route.

source flow/platform.tcl
source flow/backend.tcl
source scripts/stage_reading.tcl
set stage $::env(PATH_STAGE)
if {[lsearch {placed cts global_route} $stage] < 0} {
    error "PATH_STAGE must be placed, cts or global_route, not $stage"
}
read_corner_views slow
read_db $build/$stage.odb
restrict_cells
set_layer_parasitics
set block [ord::get_db_block]
if {$stage ne "placed"} {
    set ::clock_tree_built 1
}
read_sdc [mode_sdc func]

# Load the stage's parasitics
# The global route is read from the guides that the stage saved; without guides the report stops,
# since a new route would not be the stage's.
switch $stage {
    placed {
        estimate_parasitics -placement
    }
    cts {
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    global_route {
        if {![has_guides $block]} {
            error "$build/global_route.odb holds no routing guides"
        }
        estimate_parasitics -global_routing
    }
}

# Give the worst path of a group, or a line saying that it has none
proc group_line {name args} {
    set paths [find_timing_paths -path_delay max {*}$args]
    if {[llength $paths] == 0} {
        return [format "%-28s no path" $name]
    }
    set path [lindex $paths 0]
    set cells 0
    set slvt 0
    set seen {}
    foreach point [get_property $path points] {
        set iterm [sta::sta_to_db_pin [get_property $point pin]]
        if {$iterm eq "NULL" || $iterm eq ""} {
            continue
        }
        set inst [$iterm getInst]
        if {[lsearch -exact $seen $inst] >= 0} {
            continue
        }
        lappend seen $inst
        incr cells
        if {[string match *_SL [[$inst getMaster] getName]]} {
            incr slvt
        }
    }
    return [format "%-28s %8.1f ps  %3d cells, %3d SLVT  %s to %s" $name \
        [get_property $path slack] $cells $slvt \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set slot_tables [get_cells {u_core.u_lookup.g_bank*.u_slot_table.u_macro}]
set slot_inputs [get_pins -of_objects $slot_tables -filter "direction == input && lib_pin_name !~ *clk"]
set wave_buffer [get_cells u_wave_builder.u_wave_buffer.u_macro]
set loop_ends [get_pins {u_core.u_allocator.l3_lane_old*/D u_core.u_allocator.l3_hit_open*/D}]

set lines [list \
    [format "setup at SS, %s stage, %s" $stage [mode_sdc func]] \
    [format "%-28s %8.1f ps" "whole design" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    [group_line "allocation loop" -to $loop_ends] \
    [group_line "slot-table reads" -from $slot_tables] \
    [group_line "slot-table writes" -to $slot_inputs] \
    [group_line "L2 input ports" -from [get_ports {vf_valid vf_index[*] vf_header[*] wd_valid wd_wave[*] sl_ready}]] \
    [group_line "L2 output ports" -to [get_ports {vf_ready sl_valid sl_data[*] sl_wave[*] sl_beat[*] sl_lanes[*] ts_valid ts_record[*]}]] \
    [group_line "sl_ready to wave buffer" -from [get_ports sl_ready] \
        -to [get_pins -of_objects $wave_buffer -filter "lib_pin_name == ce_in || lib_pin_name == we_in"]]]

# Count the SLVT share of all standard cells (flow/backend.tcl)
lassign [cell_figures] cells slvt_share
lappend lines [format "SLVT %.1f%% of %d standard cells" $slvt_share $cells]

set channel [open $build/reports/paths_$stage.txt w]
foreach line $lines {
    puts $line
    puts $channel $line
}
close $channel
