# Header error ECO sign-off

include = ["signoff/fantail_kva.limits.toml", "signoff/fantail_kva.bumps.toml"]
design = "eco/header_error/fantail_kva.json"
related_clocks = [["clk", "axi_clk"]]

# The top holds about 900,000 instances with its fill, so every tool gets four times its usual time
patience = 4

[files]
synth = "build/header_error/synth.v"
def = "build/header_error/final.def"
gds = "build/header_error/final.gds"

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

# The patched top keeps the release's ports, pins, outline, placement and clock tree, but for the new
# registers on the clock tree and the removed gates of the changed registers' old cones. Copy the
# removed gates from the line "removed:" of build/header_error/header_error_changes.txt after every
# run of the ECO, since its sweep names them. The new gates and fillers (header_error_*) and the
# fillers that the ECO takes out change nothing that this check keeps, so they are not listed.
[frozen]
start = "build/fantail_kva/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_regs.bad_length*", "u_regs.length_held*", "u_regs.error_flags*3*", "hold48015", "hold54899",
  "hold55067", "u_regs._0671_", "u_regs._0675_", "u_regs._0683_", "u_regs._0685_", "u_regs._0686_",
  "u_regs._0687_", "u_regs._0688_", "u_regs._0704_", "u_regs._0742_", "u_regs._0780_",
  "u_regs._0789_", "u_regs._0791_", "u_regs._0792_", "u_regs._0793_", "u_regs._0794_",
  "u_regs._0795_", "u_regs._0796_", "u_regs._0798_", "u_regs._0799_", "u_regs._0800_",
  "u_regs._0846_", "u_regs._0847_", "u_regs._0848_", "u_regs._0849_", "u_regs._0850_",
  "u_regs._0853_", "u_regs._0854_", "u_regs._0855_", "u_regs._0856_", "u_regs._0857_",
  "u_regs._0858_", "u_regs._0859_", "u_regs._0860_", "u_regs._0861_", "u_regs._0862_",
  "u_regs._0863_", "u_regs._0865_", "u_regs._0916_", "u_regs._0917_", "u_regs._0918_",
  "u_regs._0919_", "u_regs._0920_", "u_regs._0921_", "u_regs._0922_", "u_regs._0923_",
  "u_regs._0924_", "u_regs._0925_", "u_regs._0996_", "u_regs._1002_", "u_regs._1003_"
]
reason = "the ECO adds the registers of ERROR.OVER_LIMIT and BAD_LENGTH and the held length, hung on the clock nets of their nearest flops, and removes the gates of the changed registers' old cones that nothing reads any more, which it lists in build/header_error/header_error_changes.txt"

# Area, power and setup bounds of release 1.3, which hold on the ECO's top as on the release's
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

# Bounds on the size of the ECO, derived from the synthesized difference before the ECO is run,
# by the rule of the record of run R21, on the base of commit e2dd2d2 (run R28): 161 new gates and
# 33 new registers, with a hold buffer allowed on each of the 51 register inputs that change; the 56
# old gates that only the changed registers read, each with a buffer that the release's repair may
# have put on it; no cell of the release moved; and the 544 nets on the pins of the new and old
# cones and the new flops' clock and scan enable, times 2.5 for the neighbours whose wires the
# router takes up and lays again
[[goal]]
figure = "cells_added"
max = 245

[[goal]]
figure = "cells_removed"
max = 112

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1360
