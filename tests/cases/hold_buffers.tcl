# Database with too much hold-buffer area for the hold-buffer check

read_db $::env(BASE_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set buffer [$db findMaster BUFx4_ASAP7_75t_L]

# Sum the standard-cell area as the check does
proc area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        set cell_area [expr {$cell_area + [area $master]}]
    }
}

# Add unconnected buffers under repair_timing's names until they exceed a tenth of the area
set count 0
set added 0.0
while {$added <= 0.1 * ($cell_area + $added)} {
    incr count
    odb::dbInst_create $block $buffer hold$count
    set added [expr {$added + [area $buffer]}]
}
puts [format "hold buffers: %d added, %.1f um2 against %.1f um2 of cells" $count $added $cell_area]

write_db $::env(BAD_DB)
