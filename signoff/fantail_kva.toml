# Top sign-off

include = ["signoff/fantail_kva.limits.toml", "signoff/fantail_kva.bumps.toml"]
design = "designs/fantail_kva.json"
related_clocks = [["clk", "axi_clk"]]

# The top holds about 900,000 instances with its fill, so every tool gets four times its usual time
patience = 4

# Area, power and setup bounds of release 1.3 (run R23)
[[goal]]
figure = "cell_area_um2"
max = 18000

[[goal]]
figure = "power_mw"
max = 268

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.015

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.015

[files]
synth = "build/fantail_kva/synth.v"
def = "build/fantail_kva/final.def"
gds = "build/fantail_kva/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fantail_kva.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fantail_kva.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "kva_tile"
lef = "build/kva_tile/kva_tile.lef"
gds = "build/kva_tile/final.gds"
lib = { slow = "build/kva_tile/kva_tile_slow.lib", typical = "build/kva_tile/kva_tile_typical.lib", fast = "build/kva_tile/kva_tile_fast.lib" }

# Port budgets beside the specification's: scan at 40% of its clock's period while shifting and
# 10% in func, where the chains carry nothing, and the functional interfaces at their functional
# delays while shifting
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.3748]

[[timing.port]]
name = "scan_mode"
modes = ["func"]
input_ns = [0.0, 0.3748]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0937]
output_ns = [0.0, 0.0937]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ingress_*"
modes = ["shift"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "egress_*"
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.940]
output_ns = [0.0, 0.940]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Every register keeps its fields in the low 16 bits, and the interface specification's register
# map has writes to the upper bits ignored
[[allow]]
what = "unread_input"
names = ["s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "no register field lies in bits 16 to 31, so the AXI write data's upper half is read by nothing"

# Synthesis joins registers that hold equal values from reset on in the normalizer's valid pipeline
# and the sequencer's last value-wave valid, which the rtl check cannot pair by name. Only those are
# listed, with * in place of an index's brackets, which a name would read as a pattern.
# make signoff also proves the synthesized top equal to the RTL with its registers free
# (make equiv-fantail_kva).
[[retimed]]
registers = ["u_normalize.operand_valid", "u_normalize.divide_valid*", "u_normalize.word_valid", "u_sequencer.wave_value_valid*5*"]
reason = "synthesis joins the normalizer's valid registers and the sequencer's last value-wave valid, which hold equal values from reset on; what they feed rests on the rtl check's random runs"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each captured by its own synchronizer of two asynchronous and two plain stages, which alone drive the resets and port gates"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the pins reach the registers directly while shifting"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flops are swapped for scan flops after the floorplan and stitched into chains after global placement"
