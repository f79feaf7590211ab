# Hold-buffer area check

source [file join [file dirname [info script]] check_common.tcl]
set block [check_read_database check-hold hold_buffer_area]
set limit 8.0

# Find the hold buffers
# repair_timing -hold names the buffers it inserts hold1, hold2 and so on, so a hold buffer is an
# instance of that name on a buffer or delay cell. Any other cell under such a name is reported,
# because it would make the count ambiguous.
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
set strays {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [check_is_spacer $master] || [check_is_tap $master]} {
        continue
    }
    set area [check_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
        continue
    }
    if {[regexp {^(BUF|HB)} [$master getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr hold_masters [$master getName]
    } else {
        lappend strays "[$inst getName] ([$master getName])"
    }
}

# Report the buffers by cell
dict for {name count} $hold_masters {
    puts [format "  %-24s %6d" $name $count]
}
puts [format "  %d hold buffers, %.2f um2 of %.2f um2 standard-cell area (fill, decap, taps and macros left out)" \
    $hold_count $hold_area $cell_area]

# Judge the share
check_result hold_buffer_area [expr {[llength $strays] == 0}] \
    [string trim "[llength $strays] instances named hold* that are not buffers [lrange $strays 0 4]"]
set share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
check_result hold_buffer_area [expr {$cell_area > 0 && $share < $limit}] \
    [format "hold buffers take %.2f%% of standard-cell area, under %.0f%%" $share $limit]
check_finish check-hold
