set rail_width 0.018
set m5_strap {width 0.120 spacing 0.072 pitch 10.8 offset 2.7}
set m6_strap {width 0.288 spacing 0.096 pitch 10.8 offset 5.4}
set sram_m5_strap {width 0.120 spacing 0.072 pitch 4.32 offset 1.08}
set sram_grid_halo 1.0
