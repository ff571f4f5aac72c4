# TREE
# The top holds no SRAMs. The partitions' clock pins are sinks with the clock tree delay of
# their views, so the tree reaches them early by that delay and their registers line up with
# the spine's.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -apply_ndr none
detailed_placement -max_displacement $max_displacement

# SCAN ENABLE
# The scan enable is held by case analysis in both modes, so the placement repair left it
# unbuffered. It gets its buffer tree here, with the other nets that break a limit.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_case_port_nets
detailed_placement -max_displacement $max_displacement
check_placement

# PARTITION LATENCY
# Launch clock paths into each partition's clock pin, with the partition's own tree added,
# beside the spine's registers that capture from it
estimate_parasitics -placement
report_summary
report_timing_summary
report_clock_latency -include_internal_latency >> [report_file]
report_clock_skew -include_internal_latency >> [report_file]
report_clock_skew -hold -include_internal_latency >> [report_file]
foreach inst [macros] {
    report_checks -path_delay min -through [get_pins [$inst getName]/egr_valid] -format full_clock_expanded >> [report_file]
}
