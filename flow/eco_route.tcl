# Detailed route of a repaired database
#
# Shared by the flow's routed repair and the B0 stage: reads the legalized changes with their
# global routes and routes them in detail. With ECO_KEEP_WIRES=1 the unchanged nets keep their
# wires (B0's first try); otherwise the block is routed again from its global routes.

source flow/platform.tcl
source flow/eco_common.tcl
read_db $build/eco_placed.odb
set reports $build/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M5-M7
set keep [expr {[info exists ::env(ECO_KEEP_WIRES)] && $::env(ECO_KEEP_WIRES) eq "1"}]
set violations [eco_detail_route eco_route 12 $reports/eco_route_drc.rpt $keep]
puts "eco_route: $violations router violations"
write_stage eco
