# ROUTING
set_thread_count $route_threads
set drc_report $build_dir/reports/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter $route_iterations \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]

# VIOLATIONS LEFT
# The router writes one entry a marker left after its last pass, and an empty file for none.
set violations 0
set channel [open $drc_report]
foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr violations }
}
close $channel
report_line "router violations $violations"
report_summary
