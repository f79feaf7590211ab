# Placed timing and area report

source flow/platform.tcl
read_stage placed
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports

# Count cells and area
set block [ord::get_db_block]
set cell_count 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cell_count
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set utilisation [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# Find the worst transition
proc worst_slew {} {
    sta::redirect_string_begin
    report_check_types -max_slew -digits 1
    set text [sta::redirect_string_end]
    if {[regexp {\n\S+\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $text -> limit slew slack]} {
        return $slew
    }
    return 0.0
}
set worst_slew [worst_slew]
set_max_transition 100 [current_design]
set data_violations [sta::max_slew_violation_count]
set_max_transition 150 [current_design]

# Write the summary
set summary [open $reports/placed_summary.txt w]
foreach line [list \
    [format "placed cells        %d (no taps, no macros)" $cell_count] \
    [format "cell area           %.1f um2" $cell_area] \
    [format "macro area          %.1f um2" $macro_area] \
    [format "core area           %.1f um2" $core_area] \
    [format "utilisation         %.1f %%" $utilisation] \
    [format "setup WNS           %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
    [format "setup TNS           %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
    [format "worst transition    %.1f ps" $worst_slew] \
    [format "slew violations     %d over 150 ps, %d over 100 ps" [sta::max_slew_violation_count] $data_violations]] {
    puts $line
    puts $summary $line
}
close $summary

# Report the worst paths
report_tns
report_wns
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end > $reports/placed_worst_ends.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
    > $reports/placed_worst_paths.txt

# Group the failing paths by module
# Counting start and end modules of the worst paths shows which loop holds the design back.
set groups {}
foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set key "[file rootname [regsub {/[^/]*$} $start {}]] -> [file rootname [regsub {/[^/]*$} $end {}]]"
    dict incr groups $key
}
set grouped [open $reports/placed_path_groups.txt w]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $groups] {
    puts $grouped [format "%5d  %s" $count $key]
}
close $grouped
puts "failing paths grouped by module: $reports/placed_path_groups.txt"

# Report the allocator loop
# The allocator's state closes through the window within one cycle, and the lookup feeds it.
set allocator [get_cells -quiet -filter {ref_name =~ SDF*} {u_core.u_allocator.*}]
set window [get_cells -quiet -filter {ref_name =~ SDF*} {u_core.u_window.*}]
if {[llength $allocator] == 0 || [llength $window] == 0} {
    error "no allocator or window registers found"
}
report_checks -path_delay max -from $allocator -to [concat $allocator $window] -fields {fanout cap slew net} \
    -digits 1 > $reports/placed_allocator_loop.txt
report_checks -path_delay max -to $allocator -fields {fanout cap slew net} -digits 1 > $reports/placed_allocator_in.txt
proc report_slack {file} {
    set text [read [set channel [open $file]]]
    close $channel
    if {[regexp {([-\d.]+)\s+slack \(} $text -> slack]} {
        return $slack
    }
    return "none"
}
set summary [open $reports/placed_summary.txt a]
foreach line [list \
    "allocator loop      [report_slack $reports/placed_allocator_loop.txt] ps slack" \
    "into the allocator  [report_slack $reports/placed_allocator_in.txt] ps slack"] {
    puts $line
    puts $summary $line
}
close $summary
