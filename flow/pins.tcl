# Pin placement

source flow/platform.tcl
read_db $build/macros.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

# Read the macro outlines
set slot_top 0
set slot_east 0
foreach inst [find_macros fakeregfile_128x64 *slot_table* 4] {
    lassign [core_box $inst] x1 y1 x2 y2
    set slot_top [expr {max($slot_top, $y2)}]
    set slot_east [expr {max($slot_east, $x2)}]
}
set index_west $core_width
foreach inst [find_macros fakeram_256x128 *index_list* 4] {
    set index_west [expr {min($index_west, [lindex [core_box $inst] 0])}]
}
set wave_east [lindex [core_box [find_macros fakeram7_64x256 *wave_buffer* 1]] 2]
lassign [find_macros fakeram7_64x256 *lane_map* 2] lane_low lane_high
set lane_low_top [lindex [core_box $lane_low] 3]
set lane_high_bottom [lindex [core_box $lane_high] 1]

# Constrain one group of pins to a stretch of an edge
proc pin_region {edge from to pins} {
    global core_x core_y
    set offset [expr {$edge in {left right} ? $core_y : $core_x}]
    set_io_pin_constraint -pin_names $pins \
        -region [format "%s:%.2f-%.2f" $edge [expr {$offset + $from}] [expr {$offset + $to}]]
}

# Put intake and wave-done on the west edge, above the slot tables
pin_region left [expr {$slot_top + 2}] [expr {$core_height - 2}] {vf_* wd_*}

# Put the wave beats on the north edge, east of the wave buffer over its output registers
set north_span [expr {min(60.0, $core_width - $wave_east)}]
pin_region top $wave_east [expr {$wave_east + $north_span}] {sl_*}

# Put the patch records on the east edge, between the lane-map banks
pin_region right [expr {$lane_low_top + 2}] [expr {$lane_high_bottom - 2}] {ts_*}

# Put the configuration port, then clock, reset and scan, on the south edge west of the index list
# l2_clk stays clear of the index list so that the tree's root does not cross it.
set south_split [expr {$slot_east + 0.7 * ($index_west - $slot_east)}]
pin_region bottom [expr {$slot_east + 1}] $south_split {ahb_* cfg_clk}
pin_region bottom $south_split [expr {$index_west - 1}] {l2_clk l2_rst_n scan_*}

# Place the pins on M4 to M7
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2

write_stage pins
