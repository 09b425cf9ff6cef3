include = "signoff/lzhc_part.limits.toml"
design = "designs/lzhc_part.json"

[vars]
layout = "build/lzhc_part/6_final"

[files]
synth = "build/lzhc_part/synth/lzhc_part.v"
def = "$layout.def"
gds = "$layout.gds"

[[mode]]
name = "func"
sdc = ["constraints/lzhc_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzhc_part_shift.sdc"]

# Both sides register every partition port next to its pin, so each side gets 60% of the period in func.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in the scan flops, ties the clock gates' test pins to scan_en and stitches the chains"
