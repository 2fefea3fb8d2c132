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

# Synthesis joins registers that hold equal values from reset on, here the normalizer's valid
# pipeline and the sequencer's last value-wave valid, which the rtl check cannot pair by name.
# make equiv-fantail_kva proves the synthesized top equal to the RTL with its registers free.
[[retimed]]
registers = ["u_normalize.*", "u_sequencer.wave_value_valid*"]
reason = "synthesis joins equal registers of the normalizer's valid pipeline and the sequencer's value waves; the synthesized top is proved equal to the RTL with registers free (make equiv-fantail_kva)"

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
  "u_regs.bad_length*", "u_regs.length_held*", "u_regs.error_flags*3*", "hold117224", "hold117671",
  "hold47164", "hold47224", "hold78821", "load_slew116752", "u_regs._0684_", "u_regs._0685_",
  "u_regs._0689_", "u_regs._0695_", "u_regs._0696_", "u_regs._0697_", "u_regs._0698_",
  "u_regs._0699_", "u_regs._0700_", "u_regs._0701_", "u_regs._0752_", "u_regs._0753_",
  "u_regs._0755_", "u_regs._0756_", "u_regs._0758_", "u_regs._0759_", "u_regs._0760_",
  "u_regs._0761_", "u_regs._0762_", "u_regs._0763_", "u_regs._0764_", "u_regs._0765_",
  "u_regs._0766_", "u_regs._0767_", "u_regs._0935_", "u_regs._0936_", "u_regs._0937_",
  "u_regs._0938_", "u_regs._0939_", "u_regs._0940_", "u_regs._0943_", "u_regs._0944_",
  "u_regs._0972_", "u_regs._0973_", "u_regs._0983_", "u_regs._0984_", "u_regs._0985_",
  "u_regs._0986_", "u_regs._0987_", "u_regs._0988_", "u_regs._0989_", "u_regs._0990_",
  "u_regs._0991_", "u_regs._0992_", "u_regs._0993_", "u_regs._0994_", "u_regs._0995_",
  "u_regs._0996_", "u_regs._0997_", "u_regs._0998_", "u_regs._0999_", "u_regs._1000_",
  "u_regs._1001_", "u_regs._1002_", "u_regs._1025_", "u_regs._1026_"
]
reason = "the ECO adds the registers of ERROR.OVER_LIMIT and BAD_LENGTH and the held length, hung on the clock nets of their nearest flops, and removes the gates of the changed registers' old cones that nothing reads any more, which it lists in build/header_error/header_error_changes.txt"

# Bounds on the size of the ECO, derived from the synthesized difference before the ECO is run,
# by the rule of the record of run R21, on the base of release 1.3 (run R24): 166 new gates and 33
# new registers, with a hold buffer allowed on each of the 51 register inputs that change; the 65
# old gates that only the changed registers read, each with a buffer that the release's repair may
# have put on it; no cell of the release moved; and the 563 nets on the pins of the new and old
# cones and the new flops' clock and scan enable, times 2.5 for the neighbours whose wires the
# router takes up and lays again
[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_removed"
max = 130

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1407
