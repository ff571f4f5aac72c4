# ROUTES
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose

# REPAIR ON ROUTED WIRES
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# The scan enable is constant in both modes, so the timer gives its tree no slew, and the
# repairs above may leave a weak cell on it. In R12 sign-off read 0.42 ns at SS on such a net
# (limit 0.32). Its tree is repaired again on the routed wires, with a margin.
repair_case_port_nets -slew_margin $case_net_slew_margin
detailed_placement -max_displacement $max_displacement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
report_summary
report_timing_summary
report_clock_skew >> [report_file]
report_checks -path_delay max -group_path_count 10 -format end >> [report_file]
report_checks -path_delay min -group_path_count 10 -format end >> [report_file]
