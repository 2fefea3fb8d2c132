# Fantail-KVA tile: limits from the specification
kind = "block"
kit = "asap7"
# Ceiling at twice the corrected tile plan of 18,000 cells with eight lanes
cells = 36000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "bench_chain_latency_cycles"
max = 5

# Outline at 52% starting utilization and 1.4:1, frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 6300
