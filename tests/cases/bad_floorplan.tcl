# Broken floorplan for the floorplan check

read_db $::env(FLOOR_DB)
set block [ord::get_db_block]

# Rotate the first slot-table bank, which the macros' one-edge pins forbid
foreach inst [$block getInsts] {
    if {[string match *slot_table* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        break
    }
}

# Move ts_valid to the west edge, away from the records it belongs with
set pin [lindex [[$block findBTerm ts_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set y [[lindex [$pin getBoxes] 0] yMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 0 $y $width [expr {$y + $height}]

write_db $::env(BAD_DB)
