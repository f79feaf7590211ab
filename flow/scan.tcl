# Scan flop swap

source flow/platform.tcl
read_db $build/taps.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# Replace a flop by its scan twin under the same name
# odb swaps only between masters with equal pins, so the flop is rebuilt with its connections.
# SI takes the flop's own output until the chains are stitched, and SE takes scan_en.
proc swap_to_scan {inst twin} {
    global block scan_enable
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    if {[dict exists $connections QN]} {
        [$scan findITerm SI] connect [dict get $connections QN]
    } else {
        [$scan findITerm SI] connect $scan_enable
    }
}

# Swap every flop that has a twin
# Synchronizer stages stay plain flops, so that no chain can end on a first stage.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master]} {
        continue
    }
    if {[string match $::env(SCAN_EXCLUDE) [$inst getName]]} {
        lappend kept "[$inst getName] ($master)"
    } elseif {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt]} {
        swap_to_scan $inst [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
        incr swapped
    } else {
        lappend kept "[$inst getName] ($master)"
    }
}
puts "scan swap: $swapped flops replaced, [llength $kept] sequential cells kept"
foreach entry $kept {
    puts "  kept $entry"
}

write_stage scan
