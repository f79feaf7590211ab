# Database with too many SLVT cells for the Vt-mix check

read_db $::env(BASE_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# Swap every third logic cell to its SLVT twin
set swapped 0
set index 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    if {[incr index] % 3 == 0 && [regexp {^(.*)_ASAP7_75t_[LR]$} [$master getName] -> base]} {
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin ne "NULL" && [$inst swapMaster $twin]} {
            incr swapped
        }
    }
}
puts "slvt swap: $swapped cells moved to SLVT"

write_db $::env(BAD_DB)
