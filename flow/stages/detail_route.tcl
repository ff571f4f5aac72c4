# ROUTING
set_thread_count $route_threads
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]

detailed_route -check_only
report_summary
