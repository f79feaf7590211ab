# Constraint, macro and supply checks for CI

source flow/platform.tcl
set mode $::env(CHECK_MODE)
set failures {}

# Read the placed design with the mode's constraints
# A constraint that names nothing stops the SDC with an error.
if {[catch {read_stage placed $mode} message]} {
    puts "FAIL sdc: [mode_sdc $mode]: $message"
    exit 1
}
puts "sdc: [mode_sdc $mode] read, every name found"

# Look for unconstrained endpoints and unclocked registers
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so in shift every gated
# register reads as unclocked. Endpoints are checked here in func only, and in both modes by
# the sign-off tool's early run, which times through the held gates.
set checks {-no_clock -no_input_delay -no_output_delay -loops -generated_clocks -multiple_clock}
if {$mode eq "func"} {
    lappend checks -unconstrained_endpoints
}
sta::redirect_string_begin
check_setup -verbose {*}$checks
set setup_report [string trim [sta::redirect_string_end]]
if {$setup_report ne ""} {
    lappend failures "check_setup in $mode:\n$setup_report"
} else {
    puts "timing: check_setup clean in $mode"
}

# Check macro legality
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend failures "macro $name is in [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
}
foreach first $macros {
    foreach second $macros {
        if {$first eq $second || [$first getName] > [$second getName]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}
puts "macros: [llength $macros] checked"

# Check every supply pin
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr floating
            if {$floating <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "grid $net: $message"
    }
}
puts "supplies: $floating unconnected supply pins"

# Check the standard-cell placement
if {[catch {check_placement -verbose} message]} {
    lappend failures "placement: $message"
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}
puts "ci checks passed in $mode"
