# Procedures shared by the stage reports (scripts/loop_breakdown.tcl, scripts/path_report.tcl)

# Tell whether a database holds routing guides, which the global route stage saves
proc has_guides {block} {
    foreach net [$block getNets] {
        if {[llength [$net getGuides]] > 0} {
            return 1
        }
    }
    return 0
}
