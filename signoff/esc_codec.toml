include = "signoff/esc_codec.limits.toml"
design = "designs/esc_codec.json"
patience = 3

[files]
synth = "build/esc_codec/synth.v"
def = "build/esc_codec/final/esc_codec.def"
gds = "build/esc_codec/final/esc_codec.gds"

[[mode]]
name = "func"
sdc = ["constraints/esc_codec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/esc_codec_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained after placement"

[[allow]]
what = "unread_input"
names = ["chan_rx0_last", "chan_rx1_last", "chan_rx2_last", "chan_rx3_last"]
reason = "a channel frame is exactly 4,995 words from its _first word, so the ports carry _last for the channel's framing and the frame is never ended by it"

# PORT BUDGETS
# The functional budgets of the partition's SDC, set once from flat timing. "*" holds the
# loosest of them and each named entry tightens it to its group's.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.155]
output_ns = [0.018, 0.323]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [-0.040, 0.155]

[[timing.port]]
name = "egr_ready"
modes = ["func"]
input_ns = [-0.040, 0.155]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [-0.040, 0.155]

[[timing.port]]
name = "ing_ready"
modes = ["func"]
output_ns = [0.018, 0.695]

[[timing.port]]
name = "egr_valid"
modes = ["func"]
output_ns = [0.018, 0.695]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.573]
output_ns = [-0.030, 0.585]

[[timing.port]]
name = "chan_*"
modes = ["func"]
input_ns = [-0.030, 0.534]
output_ns = [-0.026, 0.594]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [-0.030, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
