# The outline is sized from the netlist until the RTL is frozen: cells with their scan twins,
# taps and SRAMs fill this share of the core, at this width over height, in an even number of rows.
set target_utilization 0.66
set aspect_ratio 1.5
set outline {}
set signal_layers M2-M6
# Space between the core and the north and south die edges, two rows
set core_margin 0.54
