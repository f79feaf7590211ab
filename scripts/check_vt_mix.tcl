# SLVT share check

source [file join [file dirname [info script]] check_common.tcl]
set block [check_read_database check-vt slvt_share]
set limit 28.0

# Count standard cells by threshold flavour
# Fill, decap and tap cells are left out, and so are the macros, which have no flavour.
set counts [dict create LVT 0 RVT 0 SLVT 0]
set left_out [dict create fill_and_decap 0 taps 0 macros 0]
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr left_out macros
    } elseif {[check_is_spacer $master]} {
        dict incr left_out fill_and_decap
    } elseif {[check_is_tap $master]} {
        dict incr left_out taps
    } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
        dict incr counts [dict get {SL SLVT L LVT R RVT} $flavour]
    } else {
        lappend unknown $name
    }
}

# Report the mix
set total [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
dict for {flavour count} $counts {
    puts [format "  %-4s %6d  %5.1f%%" $flavour $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
puts "  left out: [dict get $left_out fill_and_decap] fill and decap, [dict get $left_out taps] taps, [dict get $left_out macros] macros"

# Judge the share
check_result slvt_share [expr {[llength $unknown] == 0}] \
    [string trim "[llength $unknown] standard cells of no known flavour [lrange [lsort -unique $unknown] 0 4]"]
set share [expr {$total ? 100.0 * [dict get $counts SLVT] / $total : 100.0}]
check_result slvt_share [expr {$total > 0 && $share <= $limit}] \
    [format "SLVT %.1f%% of %d standard-cell instances, at most %.0f%%" $share $total $limit]
check_finish check-vt
