# Detailed route and fill

source flow/platform.tcl
read_db $build/global_route.odb
set reports $build/reports

# Route on twelve threads
# Detailed routing is the one stage that takes more than the flow's four threads.
set_thread_count 12
set_routing_layers -signal M2-M7 -clock M5-M7
# The passes are capped at DETAIL_ROUTE_PASSES. A detailed route of the earlier, denser placement
# took 26, 32 and 17 minutes for its first three passes and still had 4,875 violations after them
# (run C03), so an uncapped route can outlast a session; what a capped route leaves is reported.
detailed_route -output_drc $reports/detail_route_drc.rpt -save_guide_updates -verbose 1 \
    -droute_end_iter $::env(DETAIL_ROUTE_PASSES)
write_stage route

# Check the routing
set violations 0
if {[file exists $reports/detail_route_drc.rpt]} {
    set channel [open $reports/detail_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
}
puts "route: $violations router violations"
check_antennas -report_file $reports/detail_route_antennas.rpt
