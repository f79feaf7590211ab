# Macro placement

source flow/platform.tcl
read_db $build/floorplan.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

# Find the macros
set slot_tables [find_macros fakeregfile_128x64 *slot_table* 4]
set index_banks [find_macros fakeram_256x128 *index_list* 4]
set wave_buffer [find_macros fakeram7_64x256 *wave_buffer* 1]
set lane_banks [find_macros fakeram7_64x256 *lane_map* 2]

# Size a channel to the pins that face it
# Pins leave the macros on M4 and climb to M5 in the channel, while M5 to M7 also pass over the
# macros, so a channel needs room for its registers and hold buffers rather than for every wire.
set pins_per_um 24.0
set minimum_channel 10.0
proc signal_pins {inst} {
    set count 0
    foreach term [[$inst getMaster] getMTerms] {
        if {[$term getSigType] eq "SIGNAL"} {
            incr count
        }
    }
    return $count
}
proc channel_width {insts} {
    global pins_per_um minimum_channel
    set pins 0
    foreach inst $insts {
        incr pins [signal_pins $inst]
    }
    return [expr {max($minimum_channel, $pins / $pins_per_um)}]
}
proc width_of {inst} { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc height_of {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }

# Place a macro at core coordinates
# Pins are on the left edge in R0, so MY faces them east. Neither is ever rotated.
set row_grid 2.16
proc place {inst x y orientation} {
    global core_x core_y row_grid
    set y [expr {$row_grid * round($y / $row_grid)}]
    place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
        -orientation $orientation
    puts [format "%-48s %-20s %8.2f %8.2f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

# Place the lane map against the east edge
# Both banks face west to the release logic, one in each east corner, with the ts_ pins between.
set lane_width [width_of [lindex $lane_banks 0]]
set lane_height [height_of [lindex $lane_banks 0]]
set lane_x [expr {$core_width - $lane_width}]
set lane_channel [channel_width [lindex $lane_banks 0]]
place [lindex $lane_banks 0] $lane_x 0 R0
place [lindex $lane_banks 1] $lane_x [expr {$row_grid * floor(($core_height - $lane_height) / $row_grid)}] R0

# Place the index list along the south edge, centre to east
# Two facing pairs, west of the lower lane-map bank and its channel.
set index_width [width_of [lindex $index_banks 0]]
set index_height [height_of [lindex $index_banks 0]]
set index_channel [channel_width [lrange $index_banks 0 1]]
set index_east [expr {$lane_x - $lane_channel}]
set index_west [expr {$index_east - 4 * $index_width - 2 * $index_channel}]
set x $index_west
foreach {west east} $index_banks {
    place $west $x 0 MY
    place $east [expr {$x + $index_width + $index_channel}] 0 R0
    set x [expr {$x + 2 * $index_width + $index_channel}]
}

# Place the slot table in the southwest corner
# Two facing pairs stacked against the west edge, with the crossbar in the channel between them.
set slot_width [width_of [lindex $slot_tables 0]]
set slot_height [height_of [lindex $slot_tables 0]]
set slot_channel [channel_width [lrange $slot_tables 0 1]]
set y 0
foreach {west east} $slot_tables {
    place $west 0 $y MY
    place $east [expr {$slot_width + $slot_channel}] $y R0
    set y [expr {$row_grid * ceil(($y + $slot_height) / $row_grid)}]
}
set slot_top $y
set slot_east [expr {2 * $slot_width + $slot_channel}]

# Place the wave buffer against the north edge
# It faces east to the output registers under the sl_ pins and ends where the index list begins,
# because together they are nearly as tall as the core.
set wave_width [width_of $wave_buffer]
set wave_height [height_of $wave_buffer]
set wave_x [expr {$index_west - $wave_width}]
place $wave_buffer $wave_x [expr {$row_grid * floor(($core_height - $wave_height) / $row_grid)}] MY

# Stop if the columns overlap
if {$wave_x < 0 || $index_west < $slot_east} {
    error [format "macros do not fit the core: slot tables end at %.1f, wave buffer starts at %.1f, index list at %.1f" \
        $slot_east $wave_x $index_west]
}

# Set halos and fix the macros
set halo 2.16
foreach inst [concat $slot_tables $index_banks $wave_buffer $lane_banks] {
    set margin [ord::microns_to_dbu $halo]
    $inst setHalo $margin $margin $margin $margin 0
    $inst setPlacementStatus FIRM
}

# Cover the channel mouths with soft blockages
# The placer would fill a channel's open end with unrelated logic and choke the routes out of it.
set mouth 5.0
proc soft_blockage {x1 y1 x2 y2} {
    global core_x core_y
    create_blockage -soft -region [list [expr {$core_x + $x1}] [expr {$core_y + $y1}] \
        [expr {$core_x + $x2}] [expr {$core_y + $y2}]]
}
soft_blockage $slot_width [expr {$slot_top - $mouth}] [expr {$slot_width + $slot_channel}] $slot_top
set x $index_west
foreach {west east} $index_banks {
    soft_blockage [expr {$x + $index_width}] [expr {$index_height - $mouth}] \
        [expr {$x + $index_width + $index_channel}] $index_height
    set x [expr {$x + 2 * $index_width + $index_channel}]
}
soft_blockage $index_east [expr {$lane_height - $mouth}] $lane_x $lane_height

write_stage macros
