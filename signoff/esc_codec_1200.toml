include = "signoff/esc_codec_1200.limits.toml"
design = "designs/esc_codec_1200.json"
patience = 3

[files]
synth = "build/g1200/esc_codec/synth.v"
def = "build/g1200/esc_codec/final/esc_codec.def"
gds = "build/g1200/esc_codec/final/esc_codec.gds"

[[mode]]
name = "func"
sdc = ["constraints/g1200/esc_codec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g1200/esc_codec_shift.sdc"]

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
# The functional budgets of the grade's partition SDC (constraints/g1200), set once from flat
# timing, each 5 ps wider on both sides: sign-off counts them from the mean clock arrival and
# the SDC from its named register, which must stay within 5 ps of that mean at every corner
# (make check-reference-offset). "*" holds the loosest minimum and maximum of all groups, and
# each named entry tightens it to its group's.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.039, 0.214]
output_ns = [-0.030, 0.131]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "ing_*"
modes = ["func"]
input_ns = [0.039, 0.214]

[[timing.port]]
name = "egr_ready"
modes = ["func"]
input_ns = [0.039, 0.214]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.039, 0.214]

[[timing.port]]
name = "ing_credit*"
modes = ["func"]
output_ns = [-0.068, 0.131]

[[timing.port]]
name = "egr_data"
modes = ["func"]
output_ns = [-0.068, 0.131]

[[timing.port]]
name = "egr_first"
modes = ["func"]
output_ns = [-0.068, 0.131]

[[timing.port]]
name = "egr_last"
modes = ["func"]
output_ns = [-0.068, 0.131]

[[timing.port]]
name = "ing_ready"
modes = ["func"]
output_ns = [-0.030, 0.446]

[[timing.port]]
name = "egr_valid"
modes = ["func"]
output_ns = [-0.030, 0.446]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.005, 0.609]
output_ns = [-0.043, 0.504]

[[timing.port]]
name = "chan_*"
modes = ["func"]
input_ns = [-0.006, 0.483]
output_ns = [-0.032, 0.451]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.005, 1.995]
output_ns = [-0.025, 1.995]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
