# Hand-off sessions: one corner's timing views

# Read the cell and macro views of one corner (slow SS, typical TT, fast FF) without naming it
# A hand-off session loads a single corner, because with several loaded a timing model takes the
# slow corner's clock-to-output. The SRAM views exist at the typical corner only.
proc read_one_corner {corner} {
    global platform
    set process [dict get {slow SS typical TT fast FF} $corner]
    source $platform/liberty_suppressions.tcl
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib.gz]] 0]
        }
        read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    }
    foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_64x256} {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
}
