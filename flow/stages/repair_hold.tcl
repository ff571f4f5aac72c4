# HOLD
# Every scene is repaired at once, so fast-corner hold and slow-corner setup are weighed
# together. SRAM inputs take most of the buffers, at the mouths of the pin channels.
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement -max_displacement $max_displacement
check_placement

estimate_parasitics -placement
report_summary
report_timing_summary
report_checks -path_delay min -group_path_count 20 -format end >> [report_file]
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} >> [report_file]
