# Detailed route of a repaired database, among the kept wires or of the whole block
#
# Shared by the flow's routed touch-up and the B0 stage. Reads $ROUTE_INPUT.odb (the legalized
# changes with their global routes) from the build folder and writes $ROUTE_OUTPUT.odb. Every
# unchanged net keeps its wire, and the router works on the nets that the repair changed. The
# router can stop with DRT-1231 on a pin that lost every access point among the kept wires, on nets
# that nothing changed (run F04's first try at keeping wires). The make rule (kept_route in
# flow/backend.mk) then lists that pin in ROUTE_RETRY_PINS and starts again; each listed pin's cell
# has the wires of all its nets taken off, so that the router builds them again with the changes.

source flow/platform.tcl
source flow/eco_common.tcl
set input $::env(ROUTE_INPUT)
set output $::env(ROUTE_OUTPUT)
read_db $build/$input.odb
set reports $build/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M5-M7
set block [ord::get_db_block]
set taken 0
if {[info exists ::env(ROUTE_RETRY_PINS)] && [file exists $::env(ROUTE_RETRY_PINS)]} {
    set channel [open $::env(ROUTE_RETRY_PINS)]
    set pins [split [string trim [read $channel]] \n]
    close $channel
    foreach pin $pins {
        # The database keeps the netlist's escapes in names (g_slot\[11\]), as the router prints them.
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} {
            error "kept_route: no instance for pin $pin"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr taken
            }
        }
    }
}
puts "kept_route: $taken wires taken off at pins without access"

# Join the pin guides of nets that the router found disconnected
# The incremental global route can give a net a pin guide on M1 in one global-routing cell and its
# M2 guide in the next, so that the router stops with DRT-0218 (B0 on runs F04 and F05, net
# _02701_: four pins within 3 um, two of them under an M1 guide whose M2 guide starts one cell to
# the east). The make rule lists such a net in ROUTE_RETRY_NETS; each M1 guide of a listed net gets
# an M2 guide over the same cell, which joins it to the M2 guides beside it.
set joined 0
if {[info exists ::env(ROUTE_RETRY_NETS)] && [file exists $::env(ROUTE_RETRY_NETS)]} {
    set channel [open $::env(ROUTE_RETRY_NETS)]
    set names [split [string trim [read $channel]] \n]
    close $channel
    set m2 [[ord::get_db_tech] findLayer M2]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "kept_route: no net $name"
        }
        foreach guide [$net getGuides] {
            if {[[$guide getLayer] getName] eq "M1"} {
                odb::dbGuide_create $net $m2 $m2 [$guide getBox] 0
                incr joined
            }
        }
    }
}
# With ROUTE_JOIN_PIN_GUIDES=1 every net's M1 pin guides that no M2 guide overlaps get one, before
# any stop (B0's route of the whole block).
if {[info exists ::env(ROUTE_JOIN_PIN_GUIDES)] && $::env(ROUTE_JOIN_PIN_GUIDES) eq "1"} {
    set m2 [[ord::get_db_tech] findLayer M2]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        set m1_boxes {}
        set m2_boxes {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set layer [[$guide getLayer] getName]
            if {$layer eq "M1"} {
                lappend m1_boxes $box
            } elseif {$layer eq "M2"} {
                lappend m2_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach box $m1_boxes {
            set covered 0
            foreach other $m2_boxes {
                lassign $other x0 y0 x1 y1
                if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                odb::dbGuide_create $net $m2 $m2 $box 0
                incr joined
            }
        }
    }
}
puts "kept_route: $joined M2 guides added over M1 pin guides"
set keep [expr {![info exists ::env(ROUTE_KEEP_WIRES)] || $::env(ROUTE_KEEP_WIRES) ne "0"}]
set violations [eco_detail_route kept_route 12 $reports/${output}_route_drc.rpt $keep]
puts "kept_route: $violations router violations"
write_stage $output
