set rail_width 0.018
# The top feeds the block over its M6 pins, so the drop builds up along the M5 straps between
# them. At 0.12 um every 10.8 um the first routed partition dropped 5 to 6 mV in the lane
# regions against 5.25 mV (0.75%). Nearly twice the width (the next one that the layer allows)
# at half the pitch cuts that part by about four.
set m5_strap {width 0.216 spacing 0.072 pitch 5.4 offset 2.7}
set m6_strap {width 0.288 spacing 0.096 pitch 10.8 offset 5.4}
set sram_m5_strap {width 0.120 spacing 0.072 pitch 4.32 offset 1.08}
set sram_grid_halo 1.0
