include = "signoff/chiffchaff_esc.limits.toml"
design = "designs/chiffchaff_esc.json"
patience = 4

[files]
synth = "build/chiffchaff_esc/synth.v"
def = "build/chiffchaff_esc/final/chiffchaff_esc.def"
gds = "build/chiffchaff_esc/final/chiffchaff_esc.gds"

[[mode]]
name = "func"
sdc = ["constraints/chiffchaff_esc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/chiffchaff_esc_shift.sdc"]

[[macro]]
name = "esc_codec"
lef = "build/esc_codec/views/esc_codec.lef"
gds = "build/esc_codec/final/esc_codec.gds"
lib = { slow = "build/esc_codec/views/esc_codec_slow.lib", typical = "build/esc_codec/views/esc_codec_typical.lib", fast = "build/esc_codec/views/esc_codec_fast.lib" }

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
reason = "scan chains and lockup latches are stitched after placement"

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.475]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
