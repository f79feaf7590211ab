# Floorplan

source flow/platform.tcl
read_timing_views
read_layout_views
read_verilog $build/synth.v
link_design bergelmir_wp
restrict_cells

# Drop synthesis buffers
# Placement-aware repair buffers the long nets again where they need it.
set synthesized [llength [get_cells *]]
remove_buffers
puts "cells: $synthesized synthesized, [llength [get_cells *]] after buffer removal"

# Size the core
# The core is 1.6:1 with its long edges north and south. The pin margin is a multiple of the row
# height and of the M4 pitch, so that macros snapped to the die grid keep their pins on track.
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin 2.16
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]

# Make routing tracks
source $platform/openRoad/make_tracks.tcl

# Report the outline
set core [[ord::get_db_block] getCoreArea]
puts [format "core %.2f x %.2f um, %d rows" \
    [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] [llength [[ord::get_db_block] getRows]]]

write_stage floorplan
