# SCAN FLOPS
swap_scan_flops $scan_enable
global_connect

report_summary
