kind = "block"
kit = "asap7"
cells = 60000                  # twice the estimate of 30,000 for the spine

[limits]
ir_drop_pct = 2.25             # the top's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

[[timing.port]]
name = "host_*"                # host buffer across the die
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[timing.port]]
name = "chan_*"                # LDPC engines beyond the die edge
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[goal]]
figure = "bench_enc_lane_rate" # one symbol per lane per cycle, all instances
min = 0.99

[[goal]]
figure = "bench_dec_lane_rate"
min = 0.99

[[goal]]
figure = "die_area_um2"        # four 66% partitions, the spine, 12 um channels and edge strips (about 475 x 274 um)
max = 135000
