kind = "block"
kit = "asap7"
cells = 125000                 # twice the estimate of 62,500 at LANES = 8

[limits]
ir_drop_pct = 0.75             # the partition's share of 3% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.0  # at full load
macro_mw.fakeram7_128x64 = 1.2

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833              # 1.2 GHz grade
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "bench_enc_lane_rate" # one symbol per lane per cycle
min = 0.99

[[goal]]
figure = "bench_dec_lane_rate"
min = 0.99

[[goal]]
figure = "die_area_um2"        # outline at the 66% starting utilization of the frozen RTL (about 196 x 131 um)
max = 26000
