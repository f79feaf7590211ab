# ASAP7 views for the OpenROAD stages

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set_thread_count 4

# Read the layout views
proc read_layout_views {} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_64x256} {
        read_lef $platform/lef/$macro.lef
    }
}

# Read the slow-corner timing views
# The SRAM views are typical only, and the SDC derates them.
proc read_timing_views {} {
    global platform
    source $platform/liberty_suppressions.tcl
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz] 0]
        }
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    }
    foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_64x256} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}

# Keep repair on LVT
# Vt is traded against slack only after the clock tree.
proc restrict_cells {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* *_ASAP7_75t_R *_ASAP7_75t_SL}
}

# Load the layer parasitics
proc set_layer_parasitics {} {
    global platform
    source $platform/setRC.tcl
}

# Give the constraints of a mode
# A configuration names its own in FUNC_SDC and SHIFT_SDC; A0's are the default.
proc mode_sdc {{mode func}} {
    set name [string toupper $mode]_SDC
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return constraints/$mode.sdc
}

# Read a checkpoint and its constraints
proc read_stage {name {mode func}} {
    global build
    read_timing_views
    read_db $build/$name.odb
    restrict_cells
    set_layer_parasitics
    read_sdc [mode_sdc $mode]
}

# Write a checkpoint
proc write_stage {name} {
    global build
    write_db $build/$name.odb.part
    file rename -force $build/$name.odb.part $build/$name.odb
}

# Find macros by master and instance path
proc find_macros {master pattern count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {[llength $found] != $count} {
        error "expected $count $master instances matching $pattern, found [llength $found]"
    }
    set insts {}
    foreach entry [lsort -dictionary -index 0 $found] {
        lappend insts [lindex $entry 1]
    }
    return $insts
}

# Give an instance's box in core coordinates (um)
proc core_box {inst} {
    set core [[ord::get_db_block] getCoreArea]
    set box [$inst getBBox]
    return [list \
        [ord::dbu_to_microns [expr {[$box xMin] - [$core xMin]}]] \
        [ord::dbu_to_microns [expr {[$box yMin] - [$core yMin]}]] \
        [ord::dbu_to_microns [expr {[$box xMax] - [$core xMin]}]] \
        [ord::dbu_to_microns [expr {[$box yMax] - [$core yMin]}]]]
}
