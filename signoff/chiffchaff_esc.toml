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

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the partition boundaries of each scan chain, transparent while the clock is low, so that a chain crossing into a partition's later clock branch holds its bit for half a cycle"

[[macro]]
name = "esc_codec"
lef = "build/esc_codec/views/esc_codec.lef"
gds = "build/esc_codec/final/esc_codec.gds"
lib = { slow = "build/esc_codec/views/esc_codec_slow.lib", typical = "build/esc_codec/views/esc_codec_typical.lib", fast = "build/esc_codec/views/esc_codec_fast.lib" }
model = ["rtl/esc_codec.sv"]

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

# SUPPLY BUMPS
# A staggered VDD and VSS bump array at 40 um pitch, each bump over one M9 strap of its net,
# fed at three points along the strap under its 16 um pad
[power]
# Each partition's workload power from its own sign-off run (R14), which the top's run took
# as 0 while no partition run had judged the streamed GDS
macro_mw.esc_codec = 74.6
sources.VDD = [
  ["M9", 14.0, 9.0], ["M9", 14.0, 15.0], ["M9", 14.0, 21.0],
  ["M9", 94.0, 9.0], ["M9", 94.0, 15.0], ["M9", 94.0, 21.0],
  ["M9", 174.0, 9.0], ["M9", 174.0, 15.0], ["M9", 174.0, 21.0],
  ["M9", 254.0, 9.0], ["M9", 254.0, 15.0], ["M9", 254.0, 21.0],
  ["M9", 334.0, 9.0], ["M9", 334.0, 15.0], ["M9", 334.0, 21.0],
  ["M9", 414.0, 9.0], ["M9", 414.0, 15.0], ["M9", 414.0, 21.0],
  ["M9", 54.0, 49.0], ["M9", 54.0, 55.0], ["M9", 54.0, 61.0],
  ["M9", 134.0, 49.0], ["M9", 134.0, 55.0], ["M9", 134.0, 61.0],
  ["M9", 214.0, 49.0], ["M9", 214.0, 55.0], ["M9", 214.0, 61.0],
  ["M9", 294.0, 49.0], ["M9", 294.0, 55.0], ["M9", 294.0, 61.0],
  ["M9", 374.0, 49.0], ["M9", 374.0, 55.0], ["M9", 374.0, 61.0],
  ["M9", 14.0, 89.0], ["M9", 14.0, 95.0], ["M9", 14.0, 101.0],
  ["M9", 94.0, 89.0], ["M9", 94.0, 95.0], ["M9", 94.0, 101.0],
  ["M9", 174.0, 89.0], ["M9", 174.0, 95.0], ["M9", 174.0, 101.0],
  ["M9", 254.0, 89.0], ["M9", 254.0, 95.0], ["M9", 254.0, 101.0],
  ["M9", 334.0, 89.0], ["M9", 334.0, 95.0], ["M9", 334.0, 101.0],
  ["M9", 414.0, 89.0], ["M9", 414.0, 95.0], ["M9", 414.0, 101.0],
  ["M9", 54.0, 129.0], ["M9", 54.0, 135.0], ["M9", 54.0, 141.0],
  ["M9", 134.0, 129.0], ["M9", 134.0, 135.0], ["M9", 134.0, 141.0],
  ["M9", 214.0, 129.0], ["M9", 214.0, 135.0], ["M9", 214.0, 141.0],
  ["M9", 294.0, 129.0], ["M9", 294.0, 135.0], ["M9", 294.0, 141.0],
  ["M9", 374.0, 129.0], ["M9", 374.0, 135.0], ["M9", 374.0, 141.0],
  ["M9", 14.0, 169.0], ["M9", 14.0, 175.0], ["M9", 14.0, 181.0],
  ["M9", 94.0, 169.0], ["M9", 94.0, 175.0], ["M9", 94.0, 181.0],
  ["M9", 174.0, 169.0], ["M9", 174.0, 175.0], ["M9", 174.0, 181.0],
  ["M9", 254.0, 169.0], ["M9", 254.0, 175.0], ["M9", 254.0, 181.0],
  ["M9", 334.0, 169.0], ["M9", 334.0, 175.0], ["M9", 334.0, 181.0],
  ["M9", 414.0, 169.0], ["M9", 414.0, 175.0], ["M9", 414.0, 181.0],
  ["M9", 54.0, 209.0], ["M9", 54.0, 215.0], ["M9", 54.0, 221.0],
  ["M9", 134.0, 209.0], ["M9", 134.0, 215.0], ["M9", 134.0, 221.0],
  ["M9", 214.0, 209.0], ["M9", 214.0, 215.0], ["M9", 214.0, 221.0],
  ["M9", 294.0, 209.0], ["M9", 294.0, 215.0], ["M9", 294.0, 221.0],
  ["M9", 374.0, 209.0], ["M9", 374.0, 215.0], ["M9", 374.0, 221.0],
  ["M9", 14.0, 249.0], ["M9", 14.0, 255.0], ["M9", 14.0, 261.0],
  ["M9", 94.0, 249.0], ["M9", 94.0, 255.0], ["M9", 94.0, 261.0],
  ["M9", 174.0, 249.0], ["M9", 174.0, 255.0], ["M9", 174.0, 261.0],
  ["M9", 254.0, 249.0], ["M9", 254.0, 255.0], ["M9", 254.0, 261.0],
  ["M9", 334.0, 249.0], ["M9", 334.0, 255.0], ["M9", 334.0, 261.0],
  ["M9", 414.0, 249.0], ["M9", 414.0, 255.0], ["M9", 414.0, 261.0],
  ["M9", 54.0, 289.0], ["M9", 54.0, 295.0], ["M9", 54.0, 301.0],
  ["M9", 134.0, 289.0], ["M9", 134.0, 295.0], ["M9", 134.0, 301.0],
  ["M9", 214.0, 289.0], ["M9", 214.0, 295.0], ["M9", 214.0, 301.0],
  ["M9", 294.0, 289.0], ["M9", 294.0, 295.0], ["M9", 294.0, 301.0],
  ["M9", 374.0, 289.0], ["M9", 374.0, 295.0], ["M9", 374.0, 301.0],
  ["M9", 14.0, 329.0], ["M9", 14.0, 335.0], ["M9", 14.0, 341.0],
  ["M9", 94.0, 329.0], ["M9", 94.0, 335.0], ["M9", 94.0, 341.0],
  ["M9", 174.0, 329.0], ["M9", 174.0, 335.0], ["M9", 174.0, 341.0],
  ["M9", 254.0, 329.0], ["M9", 254.0, 335.0], ["M9", 254.0, 341.0],
  ["M9", 334.0, 329.0], ["M9", 334.0, 335.0], ["M9", 334.0, 341.0],
  ["M9", 414.0, 329.0], ["M9", 414.0, 335.0], ["M9", 414.0, 341.0],
  ["M9", 54.0, 369.0], ["M9", 54.0, 375.0], ["M9", 54.0, 381.0],
  ["M9", 134.0, 369.0], ["M9", 134.0, 375.0], ["M9", 134.0, 381.0],
  ["M9", 214.0, 369.0], ["M9", 214.0, 375.0], ["M9", 214.0, 381.0],
  ["M9", 294.0, 369.0], ["M9", 294.0, 375.0], ["M9", 294.0, 381.0],
  ["M9", 374.0, 369.0], ["M9", 374.0, 375.0], ["M9", 374.0, 381.0],
  ["M9", 14.0, 409.0], ["M9", 14.0, 415.0], ["M9", 14.0, 421.0],
  ["M9", 94.0, 409.0], ["M9", 94.0, 415.0], ["M9", 94.0, 421.0],
  ["M9", 174.0, 409.0], ["M9", 174.0, 415.0], ["M9", 174.0, 421.0],
  ["M9", 254.0, 409.0], ["M9", 254.0, 415.0], ["M9", 254.0, 421.0],
  ["M9", 334.0, 409.0], ["M9", 334.0, 415.0], ["M9", 334.0, 421.0],
  ["M9", 414.0, 409.0], ["M9", 414.0, 415.0], ["M9", 414.0, 421.0],
]
sources.VSS = [
  ["M9", 50.0, 9.0], ["M9", 50.0, 15.0], ["M9", 50.0, 21.0],
  ["M9", 130.0, 9.0], ["M9", 130.0, 15.0], ["M9", 130.0, 21.0],
  ["M9", 210.0, 9.0], ["M9", 210.0, 15.0], ["M9", 210.0, 21.0],
  ["M9", 290.0, 9.0], ["M9", 290.0, 15.0], ["M9", 290.0, 21.0],
  ["M9", 370.0, 9.0], ["M9", 370.0, 15.0], ["M9", 370.0, 21.0],
  ["M9", 10.0, 49.0], ["M9", 10.0, 55.0], ["M9", 10.0, 61.0],
  ["M9", 90.0, 49.0], ["M9", 90.0, 55.0], ["M9", 90.0, 61.0],
  ["M9", 170.0, 49.0], ["M9", 170.0, 55.0], ["M9", 170.0, 61.0],
  ["M9", 250.0, 49.0], ["M9", 250.0, 55.0], ["M9", 250.0, 61.0],
  ["M9", 330.0, 49.0], ["M9", 330.0, 55.0], ["M9", 330.0, 61.0],
  ["M9", 410.0, 49.0], ["M9", 410.0, 55.0], ["M9", 410.0, 61.0],
  ["M9", 50.0, 89.0], ["M9", 50.0, 95.0], ["M9", 50.0, 101.0],
  ["M9", 130.0, 89.0], ["M9", 130.0, 95.0], ["M9", 130.0, 101.0],
  ["M9", 210.0, 89.0], ["M9", 210.0, 95.0], ["M9", 210.0, 101.0],
  ["M9", 290.0, 89.0], ["M9", 290.0, 95.0], ["M9", 290.0, 101.0],
  ["M9", 370.0, 89.0], ["M9", 370.0, 95.0], ["M9", 370.0, 101.0],
  ["M9", 10.0, 129.0], ["M9", 10.0, 135.0], ["M9", 10.0, 141.0],
  ["M9", 90.0, 129.0], ["M9", 90.0, 135.0], ["M9", 90.0, 141.0],
  ["M9", 170.0, 129.0], ["M9", 170.0, 135.0], ["M9", 170.0, 141.0],
  ["M9", 250.0, 129.0], ["M9", 250.0, 135.0], ["M9", 250.0, 141.0],
  ["M9", 330.0, 129.0], ["M9", 330.0, 135.0], ["M9", 330.0, 141.0],
  ["M9", 410.0, 129.0], ["M9", 410.0, 135.0], ["M9", 410.0, 141.0],
  ["M9", 50.0, 169.0], ["M9", 50.0, 175.0], ["M9", 50.0, 181.0],
  ["M9", 130.0, 169.0], ["M9", 130.0, 175.0], ["M9", 130.0, 181.0],
  ["M9", 210.0, 169.0], ["M9", 210.0, 175.0], ["M9", 210.0, 181.0],
  ["M9", 290.0, 169.0], ["M9", 290.0, 175.0], ["M9", 290.0, 181.0],
  ["M9", 370.0, 169.0], ["M9", 370.0, 175.0], ["M9", 370.0, 181.0],
  ["M9", 10.0, 209.0], ["M9", 10.0, 215.0], ["M9", 10.0, 221.0],
  ["M9", 90.0, 209.0], ["M9", 90.0, 215.0], ["M9", 90.0, 221.0],
  ["M9", 170.0, 209.0], ["M9", 170.0, 215.0], ["M9", 170.0, 221.0],
  ["M9", 250.0, 209.0], ["M9", 250.0, 215.0], ["M9", 250.0, 221.0],
  ["M9", 330.0, 209.0], ["M9", 330.0, 215.0], ["M9", 330.0, 221.0],
  ["M9", 410.0, 209.0], ["M9", 410.0, 215.0], ["M9", 410.0, 221.0],
  ["M9", 50.0, 249.0], ["M9", 50.0, 255.0], ["M9", 50.0, 261.0],
  ["M9", 130.0, 249.0], ["M9", 130.0, 255.0], ["M9", 130.0, 261.0],
  ["M9", 210.0, 249.0], ["M9", 210.0, 255.0], ["M9", 210.0, 261.0],
  ["M9", 290.0, 249.0], ["M9", 290.0, 255.0], ["M9", 290.0, 261.0],
  ["M9", 370.0, 249.0], ["M9", 370.0, 255.0], ["M9", 370.0, 261.0],
  ["M9", 10.0, 289.0], ["M9", 10.0, 295.0], ["M9", 10.0, 301.0],
  ["M9", 90.0, 289.0], ["M9", 90.0, 295.0], ["M9", 90.0, 301.0],
  ["M9", 170.0, 289.0], ["M9", 170.0, 295.0], ["M9", 170.0, 301.0],
  ["M9", 250.0, 289.0], ["M9", 250.0, 295.0], ["M9", 250.0, 301.0],
  ["M9", 330.0, 289.0], ["M9", 330.0, 295.0], ["M9", 330.0, 301.0],
  ["M9", 410.0, 289.0], ["M9", 410.0, 295.0], ["M9", 410.0, 301.0],
  ["M9", 50.0, 329.0], ["M9", 50.0, 335.0], ["M9", 50.0, 341.0],
  ["M9", 130.0, 329.0], ["M9", 130.0, 335.0], ["M9", 130.0, 341.0],
  ["M9", 210.0, 329.0], ["M9", 210.0, 335.0], ["M9", 210.0, 341.0],
  ["M9", 290.0, 329.0], ["M9", 290.0, 335.0], ["M9", 290.0, 341.0],
  ["M9", 370.0, 329.0], ["M9", 370.0, 335.0], ["M9", 370.0, 341.0],
  ["M9", 10.0, 369.0], ["M9", 10.0, 375.0], ["M9", 10.0, 381.0],
  ["M9", 90.0, 369.0], ["M9", 90.0, 375.0], ["M9", 90.0, 381.0],
  ["M9", 170.0, 369.0], ["M9", 170.0, 375.0], ["M9", 170.0, 381.0],
  ["M9", 250.0, 369.0], ["M9", 250.0, 375.0], ["M9", 250.0, 381.0],
  ["M9", 330.0, 369.0], ["M9", 330.0, 375.0], ["M9", 330.0, 381.0],
  ["M9", 410.0, 369.0], ["M9", 410.0, 375.0], ["M9", 410.0, 381.0],
  ["M9", 50.0, 409.0], ["M9", 50.0, 415.0], ["M9", 50.0, 421.0],
  ["M9", 130.0, 409.0], ["M9", 130.0, 415.0], ["M9", 130.0, 421.0],
  ["M9", 210.0, 409.0], ["M9", 210.0, 415.0], ["M9", 210.0, 421.0],
  ["M9", 290.0, 409.0], ["M9", 290.0, 415.0], ["M9", 290.0, 421.0],
  ["M9", 370.0, 409.0], ["M9", 370.0, 415.0], ["M9", 370.0, 421.0],
]
