set clock_layers M4-M6
set route_adjustment 0.20
set scan_enable_strength 4
