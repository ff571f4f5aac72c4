# The SDC was read with the tree built, so the port budgets count from the registers' mean
# clock arrival from here on.

# LIMITS
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $max_displacement

# SETUP
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement -max_displacement $max_displacement
check_placement

estimate_parasitics -placement
report_summary
report_timing_summary
report_checks -path_delay max -group_path_count 20 -format end >> [report_file]
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> [report_file]
