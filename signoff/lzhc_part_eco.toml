include = ["signoff/lzhc_part.limits.toml", "signoff/kit_update.toml"]
design = "designs/lzhc_part.json"

[vars]
layout = "build/lzhc_part_eco/6_final"

[files]
synth = "build/lzhc_part/synth/lzhc_part.v"
def = "$layout.def"
gds = "$layout.gds"

# The ECO starts from the frozen routed partition. No instance is excepted,
# because the frozen partition holds no banned cell. The kit update needs no
# change at this level, so the ECO's final DEF is the frozen DEF byte for
# byte, and the command does not take it as its own start. The start is the
# frozen partition's final netlist instead, against which the command holds
# ports, netlist (every cell and connection, stricter than logic) and
# clock_tree. Placement, pins, pin order and outline rest on the project's
# change check (make checks-eco: the DEFs are compared cell by cell, and no
# cell, macro or pin may move).
[frozen]
start = "build/lzhc_part/6_final.v"
keep = ["ports", "netlist", "clock_tree"]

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

# The ECO's own checks, each failing on the ECO outputs with a fault put in
[[fault]]
name = "partition_banned_flop"
build = "python3 tests/faults/banned_netlist.py build/lzhc_part_eco/6_final.v build/lzhc_part_eco/6_final.v"
command = "make check-banned-lzhc_part ECO_NETLIST_lzhc_part=build/lzhc_part_eco/6_final.v"
says = "FAIL lzhc_part banned instances 1"
needs = ["build/lzhc_part_eco/6_final.v"]

[[fault]]
name = "partition_cells_moved"
build = "python3 tests/faults/eco_def.py build/lzhc_part_eco/6_final.def build/lzhc_part_eco/6_final.def --move-cells 5"
command = "make check-eco-changes-lzhc_part"
says = "over 4%"
needs = ["build/lzhc_part/6_final.def", "build/lzhc_part_eco/6_final.def"]

[[fault]]
name = "partition_sram_moved"
build = "python3 tests/faults/eco_def.py build/lzhc_part_eco/6_final.def build/lzhc_part_eco/6_final.def --move-macro fakeram_256x64"
command = "make check-eco-changes-lzhc_part"
says = "u_chain.u_ram moved or removed"
needs = ["build/lzhc_part/6_final.def", "build/lzhc_part_eco/6_final.def"]
