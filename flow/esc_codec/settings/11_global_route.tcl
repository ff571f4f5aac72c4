set clock_layers M4-M6
set route_adjustment 0.20
set case_net_slew_margin 20
