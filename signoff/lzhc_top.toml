include = "signoff/lzhc_top.limits.toml"
design = "design.json"

[vars]
layout = "build/lzhc_top/6_final"

[files]
synth = "build/lzhc_top/synth/lzhc_top.v"
def = "$layout.def"
gds = "$layout.gds"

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
lef = "build/lzhc_part/abstract/lzhc_part.lef"
gds = "build/lzhc_part/6_final.gds"
lib = { slow = "build/lzhc_part/abstract/lzhc_part_slow.lib", typical = "build/lzhc_part/abstract/lzhc_part_typical.lib", fast = "build/lzhc_part/abstract/lzhc_part_fast.lib" }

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
