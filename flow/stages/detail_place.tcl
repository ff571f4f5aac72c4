# PORTS AND LIMITS
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design

# LEGAL PLACEMENT
detailed_placement -max_displacement $max_displacement

# SETUP
estimate_parasitics -placement
repair_timing -setup
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_summary
report_units $unit_seeds
report_timing_summary
report_checks -path_delay max -group_path_count 20 -format end >> [report_file]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} >> [report_file]
