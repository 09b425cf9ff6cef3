# Release 1.1 only, outside the build: runs at e7c94dc (eco/README.rst).
include = ["signoff/lzhc_top.limits.toml", "signoff/kit_update.toml"]
design = "build/metal_eco/design.json"

[vars]
layout = "build/lzhc_top_metal_eco/6_final"

[files]
synth = "build/metal_eco/synth/lzhc_top.v"
def = "$layout.def"
gds = "$layout.gds"

# The change is made in metal alone on the kit-update ECO's top, so every cell
# keeps its master and place, fill included. Logic and netlist differ where
# the spares are joined in.
[frozen]
start = "build/lzhc_top_eco/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

[[mode]]
name = "func"
sdc = ["constraints/lzhc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzhc_top_shift.sdc"]

# Each reset is data of its own clock and comes from the same neighbours as the stream or the register port.
[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_reg_n"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# The chains carry no data in func, and their ports get a fifth of their own clock's period.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Bumps stand 50 um apart for each net, VDD over the M9 straps at x = 36.7 + 50k
# and VSS over those at 11.7 + 50k, in five rows across the die. A bump's
# 16 um pad lands on its 4 um strap along its whole width, so each bump feeds
# its strap at the pad's centre and both edges.
[power]
macro_mw.fakeram7_256x256 = 3.0
macro_mw.fakeram_256x128 = 3.0
sources.VDD = [
  ["M9", 36.7, 27.0], ["M9", 36.7, 35.0], ["M9", 36.7, 43.0], ["M9", 36.7, 77.0], ["M9", 36.7, 85.0],
  ["M9", 36.7, 93.0], ["M9", 36.7, 127.0], ["M9", 36.7, 135.0], ["M9", 36.7, 143.0], ["M9", 36.7, 177.0],
  ["M9", 36.7, 185.0], ["M9", 36.7, 193.0], ["M9", 36.7, 227.0], ["M9", 36.7, 235.0], ["M9", 36.7, 243.0],
  ["M9", 86.7, 27.0], ["M9", 86.7, 35.0], ["M9", 86.7, 43.0], ["M9", 86.7, 77.0], ["M9", 86.7, 85.0],
  ["M9", 86.7, 93.0], ["M9", 86.7, 127.0], ["M9", 86.7, 135.0], ["M9", 86.7, 143.0], ["M9", 86.7, 177.0],
  ["M9", 86.7, 185.0], ["M9", 86.7, 193.0], ["M9", 86.7, 227.0], ["M9", 86.7, 235.0], ["M9", 86.7, 243.0],
  ["M9", 136.7, 27.0], ["M9", 136.7, 35.0], ["M9", 136.7, 43.0], ["M9", 136.7, 77.0], ["M9", 136.7, 85.0],
  ["M9", 136.7, 93.0], ["M9", 136.7, 127.0], ["M9", 136.7, 135.0], ["M9", 136.7, 143.0], ["M9", 136.7, 177.0],
  ["M9", 136.7, 185.0], ["M9", 136.7, 193.0], ["M9", 136.7, 227.0], ["M9", 136.7, 235.0], ["M9", 136.7, 243.0],
  ["M9", 186.7, 27.0], ["M9", 186.7, 35.0], ["M9", 186.7, 43.0], ["M9", 186.7, 77.0], ["M9", 186.7, 85.0],
  ["M9", 186.7, 93.0], ["M9", 186.7, 127.0], ["M9", 186.7, 135.0], ["M9", 186.7, 143.0], ["M9", 186.7, 177.0],
  ["M9", 186.7, 185.0], ["M9", 186.7, 193.0], ["M9", 186.7, 227.0], ["M9", 186.7, 235.0], ["M9", 186.7, 243.0],
  ["M9", 236.7, 27.0], ["M9", 236.7, 35.0], ["M9", 236.7, 43.0], ["M9", 236.7, 77.0], ["M9", 236.7, 85.0],
  ["M9", 236.7, 93.0], ["M9", 236.7, 127.0], ["M9", 236.7, 135.0], ["M9", 236.7, 143.0], ["M9", 236.7, 177.0],
  ["M9", 236.7, 185.0], ["M9", 236.7, 193.0], ["M9", 236.7, 227.0], ["M9", 236.7, 235.0], ["M9", 236.7, 243.0],
  ["M9", 286.7, 27.0], ["M9", 286.7, 35.0], ["M9", 286.7, 43.0], ["M9", 286.7, 77.0], ["M9", 286.7, 85.0],
  ["M9", 286.7, 93.0], ["M9", 286.7, 127.0], ["M9", 286.7, 135.0], ["M9", 286.7, 143.0], ["M9", 286.7, 177.0],
  ["M9", 286.7, 185.0], ["M9", 286.7, 193.0], ["M9", 286.7, 227.0], ["M9", 286.7, 235.0], ["M9", 286.7, 243.0],
  ["M9", 336.7, 27.0], ["M9", 336.7, 35.0], ["M9", 336.7, 43.0], ["M9", 336.7, 77.0], ["M9", 336.7, 85.0],
  ["M9", 336.7, 93.0], ["M9", 336.7, 127.0], ["M9", 336.7, 135.0], ["M9", 336.7, 143.0], ["M9", 336.7, 177.0],
  ["M9", 336.7, 185.0], ["M9", 336.7, 193.0], ["M9", 336.7, 227.0], ["M9", 336.7, 235.0], ["M9", 336.7, 243.0],
  ["M9", 386.7, 27.0], ["M9", 386.7, 35.0], ["M9", 386.7, 43.0], ["M9", 386.7, 77.0], ["M9", 386.7, 85.0],
  ["M9", 386.7, 93.0], ["M9", 386.7, 127.0], ["M9", 386.7, 135.0], ["M9", 386.7, 143.0], ["M9", 386.7, 177.0],
  ["M9", 386.7, 185.0], ["M9", 386.7, 193.0], ["M9", 386.7, 227.0], ["M9", 386.7, 235.0], ["M9", 386.7, 243.0],
  ["M9", 436.7, 27.0], ["M9", 436.7, 35.0], ["M9", 436.7, 43.0], ["M9", 436.7, 77.0], ["M9", 436.7, 85.0],
  ["M9", 436.7, 93.0], ["M9", 436.7, 127.0], ["M9", 436.7, 135.0], ["M9", 436.7, 143.0], ["M9", 436.7, 177.0],
  ["M9", 436.7, 185.0], ["M9", 436.7, 193.0], ["M9", 436.7, 227.0], ["M9", 436.7, 235.0], ["M9", 436.7, 243.0],
  ["M9", 486.7, 27.0], ["M9", 486.7, 35.0], ["M9", 486.7, 43.0], ["M9", 486.7, 77.0], ["M9", 486.7, 85.0],
  ["M9", 486.7, 93.0], ["M9", 486.7, 127.0], ["M9", 486.7, 135.0], ["M9", 486.7, 143.0], ["M9", 486.7, 177.0],
  ["M9", 486.7, 185.0], ["M9", 486.7, 193.0], ["M9", 486.7, 227.0], ["M9", 486.7, 235.0], ["M9", 486.7, 243.0],
  ["M9", 536.7, 27.0], ["M9", 536.7, 35.0], ["M9", 536.7, 43.0], ["M9", 536.7, 77.0], ["M9", 536.7, 85.0],
  ["M9", 536.7, 93.0], ["M9", 536.7, 127.0], ["M9", 536.7, 135.0], ["M9", 536.7, 143.0], ["M9", 536.7, 177.0],
  ["M9", 536.7, 185.0], ["M9", 536.7, 193.0], ["M9", 536.7, 227.0], ["M9", 536.7, 235.0], ["M9", 536.7, 243.0],
]
sources.VSS = [
  ["M9", 11.7, 27.0], ["M9", 11.7, 35.0], ["M9", 11.7, 43.0], ["M9", 11.7, 77.0], ["M9", 11.7, 85.0],
  ["M9", 11.7, 93.0], ["M9", 11.7, 127.0], ["M9", 11.7, 135.0], ["M9", 11.7, 143.0], ["M9", 11.7, 177.0],
  ["M9", 11.7, 185.0], ["M9", 11.7, 193.0], ["M9", 11.7, 227.0], ["M9", 11.7, 235.0], ["M9", 11.7, 243.0],
  ["M9", 61.7, 27.0], ["M9", 61.7, 35.0], ["M9", 61.7, 43.0], ["M9", 61.7, 77.0], ["M9", 61.7, 85.0],
  ["M9", 61.7, 93.0], ["M9", 61.7, 127.0], ["M9", 61.7, 135.0], ["M9", 61.7, 143.0], ["M9", 61.7, 177.0],
  ["M9", 61.7, 185.0], ["M9", 61.7, 193.0], ["M9", 61.7, 227.0], ["M9", 61.7, 235.0], ["M9", 61.7, 243.0],
  ["M9", 111.7, 27.0], ["M9", 111.7, 35.0], ["M9", 111.7, 43.0], ["M9", 111.7, 77.0], ["M9", 111.7, 85.0],
  ["M9", 111.7, 93.0], ["M9", 111.7, 127.0], ["M9", 111.7, 135.0], ["M9", 111.7, 143.0], ["M9", 111.7, 177.0],
  ["M9", 111.7, 185.0], ["M9", 111.7, 193.0], ["M9", 111.7, 227.0], ["M9", 111.7, 235.0], ["M9", 111.7, 243.0],
  ["M9", 161.7, 27.0], ["M9", 161.7, 35.0], ["M9", 161.7, 43.0], ["M9", 161.7, 77.0], ["M9", 161.7, 85.0],
  ["M9", 161.7, 93.0], ["M9", 161.7, 127.0], ["M9", 161.7, 135.0], ["M9", 161.7, 143.0], ["M9", 161.7, 177.0],
  ["M9", 161.7, 185.0], ["M9", 161.7, 193.0], ["M9", 161.7, 227.0], ["M9", 161.7, 235.0], ["M9", 161.7, 243.0],
  ["M9", 211.7, 27.0], ["M9", 211.7, 35.0], ["M9", 211.7, 43.0], ["M9", 211.7, 77.0], ["M9", 211.7, 85.0],
  ["M9", 211.7, 93.0], ["M9", 211.7, 127.0], ["M9", 211.7, 135.0], ["M9", 211.7, 143.0], ["M9", 211.7, 177.0],
  ["M9", 211.7, 185.0], ["M9", 211.7, 193.0], ["M9", 211.7, 227.0], ["M9", 211.7, 235.0], ["M9", 211.7, 243.0],
  ["M9", 261.7, 27.0], ["M9", 261.7, 35.0], ["M9", 261.7, 43.0], ["M9", 261.7, 77.0], ["M9", 261.7, 85.0],
  ["M9", 261.7, 93.0], ["M9", 261.7, 127.0], ["M9", 261.7, 135.0], ["M9", 261.7, 143.0], ["M9", 261.7, 177.0],
  ["M9", 261.7, 185.0], ["M9", 261.7, 193.0], ["M9", 261.7, 227.0], ["M9", 261.7, 235.0], ["M9", 261.7, 243.0],
  ["M9", 311.7, 27.0], ["M9", 311.7, 35.0], ["M9", 311.7, 43.0], ["M9", 311.7, 77.0], ["M9", 311.7, 85.0],
  ["M9", 311.7, 93.0], ["M9", 311.7, 127.0], ["M9", 311.7, 135.0], ["M9", 311.7, 143.0], ["M9", 311.7, 177.0],
  ["M9", 311.7, 185.0], ["M9", 311.7, 193.0], ["M9", 311.7, 227.0], ["M9", 311.7, 235.0], ["M9", 311.7, 243.0],
  ["M9", 361.7, 27.0], ["M9", 361.7, 35.0], ["M9", 361.7, 43.0], ["M9", 361.7, 77.0], ["M9", 361.7, 85.0],
  ["M9", 361.7, 93.0], ["M9", 361.7, 127.0], ["M9", 361.7, 135.0], ["M9", 361.7, 143.0], ["M9", 361.7, 177.0],
  ["M9", 361.7, 185.0], ["M9", 361.7, 193.0], ["M9", 361.7, 227.0], ["M9", 361.7, 235.0], ["M9", 361.7, 243.0],
  ["M9", 411.7, 27.0], ["M9", 411.7, 35.0], ["M9", 411.7, 43.0], ["M9", 411.7, 77.0], ["M9", 411.7, 85.0],
  ["M9", 411.7, 93.0], ["M9", 411.7, 127.0], ["M9", 411.7, 135.0], ["M9", 411.7, 143.0], ["M9", 411.7, 177.0],
  ["M9", 411.7, 185.0], ["M9", 411.7, 193.0], ["M9", 411.7, 227.0], ["M9", 411.7, 235.0], ["M9", 411.7, 243.0],
  ["M9", 461.7, 27.0], ["M9", 461.7, 35.0], ["M9", 461.7, 43.0], ["M9", 461.7, 77.0], ["M9", 461.7, 85.0],
  ["M9", 461.7, 93.0], ["M9", 461.7, 127.0], ["M9", 461.7, 135.0], ["M9", 461.7, 143.0], ["M9", 461.7, 177.0],
  ["M9", 461.7, 185.0], ["M9", 461.7, 193.0], ["M9", 461.7, 227.0], ["M9", 461.7, 235.0], ["M9", 461.7, 243.0],
  ["M9", 511.7, 27.0], ["M9", 511.7, 35.0], ["M9", 511.7, 43.0], ["M9", 511.7, 77.0], ["M9", 511.7, 85.0],
  ["M9", 511.7, 93.0], ["M9", 511.7, 127.0], ["M9", 511.7, 135.0], ["M9", 511.7, 143.0], ["M9", 511.7, 177.0],
  ["M9", 511.7, 185.0], ["M9", 511.7, 193.0], ["M9", 511.7, 227.0], ["M9", 511.7, 235.0], ["M9", 511.7, 243.0],
]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "lzhc_part"
lef = "build/lzhc_part_eco/abstract/lzhc_part.lef"
gds = "build/lzhc_part_eco/6_final.gds"
lib = { slow = "build/lzhc_part_eco/abstract/lzhc_part_slow.lib", typical = "build/lzhc_part_eco/abstract/lzhc_part_typical.lib", fast = "build/lzhc_part_eco/abstract/lzhc_part_fast.lib" }
report = "build/signoff/lzhc_part_eco/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in the scan flops, ties the clock gates' test pins to scan_en and joins the partitions' chains to the ports"

# The request, acknowledge and core-reset notice each cross through a two-flop synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.bridge_req*", "u_reg_bridge.bridge_ack*", "u_reset.hold_notice*"]
reason = "four-phase handshake bits and the pending notice of a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.held_write*", "u_reg_bridge.held_addr*", "u_reg_bridge.held_wdata*", "u_reg_bridge.reply_data*"]
reason = "the handshake holds the word from the request until the acknowledge has fallen, and it is taken only behind the synchronized request or acknowledge"

[[coverage.exclude]]
module = "lzhc_part"
text = ["depth <= depth_port > 4'd8"]
reason = "the register file stores only 1 to 8 and the top passes that value to every partition, so inside the top the partition's own clamp never sees a larger depth"

[[coverage.exclude]]
module = "lzhc_formatter"
text = ["phase <= literal_left != 13'd0 ? Literal"]
reason = "an end marker of zero literals comes only from an abandoned block, whose sequences the formatter drops, so no formatted end marker goes straight from its head to the flush"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "the register port takes byte addresses of 32-bit registers, so bits 1:0 are ignored, as the interface note states"


# Rerouted nets, recorded beside the count of nets that the change joins
[[goal]]
figure = "nets_rerouted"

# The metal ECO's own checks, each failing on the stage's outputs with a fault
# put in. The checks read the partition of the kit-update ECO.
[[fault]]
name = "metal_banned_clock_gate"
build = "python3 tests/faults/banned_netlist.py build/lzhc_top_metal_eco/6_final.v build/lzhc_top_metal_eco/6_final.v --master ICGx5_ASAP7_75t_L --banned ICGx5_ASAP7_75t_SL"
command = "make check-metal-eco-rerun METAL_ECO_CHECKS=check-banned-lzhc_top METAL_ECO_NETLIST=build/lzhc_top_metal_eco/6_final.v"
says = "FAIL lzhc_top banned instances 1"
needs = ["build/lzhc_top_metal_eco/6_final.v"]

[[fault]]
name = "metal_flat_timing_capacitance"
build = "python3 tests/faults/spef_scale.py build/lzhc_top_metal_eco/6_final.spef build/lzhc_top_metal_eco/6_final.spef --capacitance 4"
command = "make check-metal-eco-rerun METAL_ECO_CHECKS=check-flat-timing-func-slow METAL_ECO_NETLIST=build/lzhc_top_metal_eco/6_final.v METAL_ECO_SPEF_slow=build/lzhc_top_metal_eco/6_final.spef METAL_ECO_PART_NETLIST=build/lzhc_part_eco/6_final.v METAL_ECO_PART_SPEF_slow=build/lzhc_part_eco/6_final.spef"
says = "FAIL flat timing func_slow"
needs = ["build/lzhc_top_metal_eco/6_final.v", "build/lzhc_top_metal_eco/6_final.spef", "build/lzhc_part_eco/6_final.v", "build/lzhc_part_eco/6_final.spef"]

[[fault]]
name = "metal_scan_chain_cut"
build = "python3 tests/faults/netlist_cut.py build/lzhc_top_metal_eco/6_final.v build/lzhc_top_metal_eco/6_final.v --scan-input"
command = "make check-metal-eco-rerun METAL_ECO_CHECKS=check-scan-lzhc_top METAL_ECO_NETLIST=build/lzhc_top_metal_eco/6_final.v METAL_ECO_PART_NETLIST=build/lzhc_part_eco/6_final.v"
says = "FAIL lzhc_top scan shift"
needs = ["build/lzhc_top_metal_eco/6_final.v", "build/lzhc_part_eco/6_final.v"]

[[fault]]
name = "metal_output_unknown"
build = "python3 tests/faults/netlist_cut.py build/lzhc_top_metal_eco/6_final.v build/lzhc_top_metal_eco/6_final.v --float-driver out_valid"
command = "make check-metal-eco-rerun METAL_ECO_CHECKS=check-xprop-lzhc_top-final METAL_ECO_NETLIST=build/lzhc_top_metal_eco/6_final.v METAL_ECO_PART_NETLIST=build/lzhc_part_eco/6_final.v"
says = "FAIL lzhc_top control outputs unknown: out_valid"
needs = ["build/lzhc_top_metal_eco/6_final.v", "build/lzhc_part_eco/6_final.v"]
