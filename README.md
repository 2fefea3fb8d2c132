# Fantail-KVA

Fantail-KVA is the quantized KV-cache decode attention block of an LLM inference
accelerator, built in ASAP7 at 1.067 GHz (937 ps). For each sequence it takes four
BF16 query heads of dimension 128 and a stream of 32-token pages of 4-bit keys and
values, and returns the four attention outputs as 512 BF16 values. The top level,
`fantail_kva`, holds the page and scale buffers on five 256x64 SRAMs, the
dequantizer, the sequencer, the spine, the softmax and the normalizer, and sixteen
copies of the hardened tile `kva_tile` in two rows of eight.

![Routed top, run R18: the five SRAMs and the ingress logic in the west region, the two rows of eight tiles with the spine channel between them, and the softmax, normalizer and egress in the east region](doc/images/fantail_kva_routed.png)

The design is **not signed off**. The tile passes its full sign-off (SIGNOFF
PASS, run R18). The top's run R18 ends `SIGNOFF FAIL fantail_kva (not signed
off): 27 passed; failed: clocks, record; open: drc`. Both failures are pending
rows that the run found stale: every clock item and the recording passed, and
sign-off fails a pending row under which nothing fails. The rows are removed
after the run. The one open item is the DRC deck's M4.S.2 rule, which marks
the gap between the kit's SRAM abstract's signal pins and its own supply straps
(24 nm against 40 nm) and which no layout of the block can change. Two own
checks fail (see below). The RTL is frozen at commit b949d20.

## Targets and results

All figures come from run R18: `make -j3 signoff SIGNOFF_FLAGS=--record` from a
clean checkout of commit e45fdc7, with an empty `build/` (records in
[runs/README.rst](runs/README.rst)). Release 1.0 is the commit that lands these
records and documents. Beside them it differs from e45fdc7 only in the pending
list, whose stale clock and record rows it removes, and in a path fix of the SRAM
pin-spacing check (5110393), which was then run by hand on R18's GDS.

| Target | Specification | Measured in R18 |
|---|---|---|
| Tile clock, SS 0.63 V 100 C | 937 ps | setup +28.7 ps, hold +10.3 ps (sign-off) |
| Top clock, both modes, SS, TT and FF | 937 ps | setup +16.8 ps, hold +11.4 ps (sign-off, 42 of 42 slack items) |
| Flat timing with all tiles, registers (own check) | met | setup +16.8 ps SS, hold +28.0 ps SS and +11.4 ps FF; across tile boundaries at least +29.9 ps |
| Flat timing with all tiles, ports (own check) | met | **fails**: `egress_ready` -29.0 ps setup SS, `scan_out[52]` -20.6 ps hold FF, `scan_out[49]` -12.3 ps hold SS (pending) |
| Skew across the hierarchy (own check) | 100 ps | 90.8 ps (top's registers 592.7 to 643.3 ps, tiles' 663.6 to 683.5 ps) |
| Neighbouring tile clock pins (own check) | at most 30 ps apart | 3.9 ps |
| Clock-pin slew at TT | 60 ps | within 60 ps at both levels (sign-off clock check); worst `clk` pin in the flow 39.1 ps at TT, `axi_clk` 15.8 ps |
| Throughput | `token_cycles_x100` at most 950 | 950 (top bench) |
| Sequence switch stall | at most 287 (specification, section Switch bound) | `switch_cycles` 287 (top bench) |
| Tile chain latency | at most 5 cycles, every instance | 5 on RTL and both netlists (gate simulation) |
| Tile cells | plan 18,000, ceiling 36,000 | 17,572 synthesized, 22,771 after routing |
| Top cells (own logic) | plan 72,000, ceiling 144,000 | 70,441 synthesized (sign-off count), 119,103 after routing |
| Outlines | tile at most 6,300 um2, top at most 159,000 um2 | tile 93.15 x 67.5 um (6,287.6 um2), top 972.2 x 163.1 um (158,549 um2) |
| Tile utilization | 52% starting | 53.9% after placement, 59.8% routed |
| Top logic regions | 52% starting | west 52.1%, spine channel 21.2%, east 56.4% after placement |
| Channels between tiles | at most 12 um | 5.39 to 5.44 um, no cells |
| Scan chains, at most 2,000 flops, one clock each | 3 a tile, 16 top chains | tile 3 x 1,489; top 14 x 1,910, 1,900 and 124; all 64 shift |
| SLVT share | at most 32% at each level | 0% at both levels |
| Register file area, worst slack by port | reported | 808.5 um2; R0 +539.0, R1 +191.1, R2 +442.2, W0 +586.1, W1 +35.7, W2 +259.2 ps |
| Static IR drop (estimate: 6 mW per SRAM) | 1.0% tile, 2.0% top | tile 0.28%; top VDD 1.21%, VSS 1.14% (sign-off) |
| Power on the workload (estimate where it rests on the SRAMs' typical-only model) | reported | tile 10.28 mW, 16 tiles 164.4 mW; whole top 273.8 mW with the tiles counted at 10.28 mW each (sign-off power check, TT) |
| DRC, LVS | clean | tile clean; top LVS clean, DRC **open**: 216 M4.S.2 markers, all inside the kit's SRAM abstract (pending, `tool:`); no other rule fails |
| Coverage | 90% lines and branches | pass at both levels |
| Mutants | 85% of 30, 70% of 20 | tile 30 of 30 and 20 of 20; top 26 of 30 and 17 of 20 |

## What is closed and open

Signed off: the tile (`SIGNOFF PASS kva_tile: 28 passed`, R18). At the top,
every check of R18 but `drc` passed its items: slack in both modes at SS, TT and
FF, clocks, electrical, IR drop, LVS, routing, levels, the functional and logic
checks, power and goals.

Open, in `signoff/pending`:

- `fantail_kva:drc` (`tool:`): 216 M4.S.2 markers in the sampled windows, all
  between the `fakeram_256x64` abstract's signal pins and its own M4 supply
  straps, which the kit's LEF draws 24 nm apart. In place of the deck, the own
  check `make sram-pins-fantail_kva` runs the flow's deck on the top's M4 and
  fails on any M4.S.2 marker outside those gaps: on R18's GDS it finds 350, all
  in the gaps, and its twin catches a shape added 30 nm beside a wire. This
  check failed inside `make signoff` on a path fault of its own script
  (fixed at 5110393) and was run by hand on the same GDS.
- `flat_port_timing` (own check): on the flat reference, whose mean clock
  arrival takes in the tiles' registers, `egress_ready` misses setup by
  29.0 ps at SS and `scan_out[52]` hold by 20.6 ps at FF. The tiles' registers
  come 52 ps after the top's on average; sign-off, which counts the port
  budgets from the top's own registers, passes both. Moving the tiles' clock
  root earlier by ECO was tried and widened the spread (run R14).
- `top_floorplan_utilization` (own check): the floorplan check of the top
  takes every row, the spine channel's too, and reads 39.7% against 48 to 60%;
  the logic regions measure 52.1%, 21.2% and 56.4%.

The clock skew across the hierarchy passes at 90.8 ps, close to its 100 ps, and
the top's record row in `runs/signoff.csv` comes from R18. The run records of
this release are R14 (skew), R15 (clock slew), R16 (grid and DRC), R17
(mutants) and R18 (the release run).

## Using it

The sign-off command `signoff` is a tool the project needs; only its SIGNOFF PASS
signs a level off. The tools that synthesize, place and route, simulate and check
equivalence are named, with their versions and the step each one runs, in
[tools/README.rst](tools/README.rst).

The test command, which CI runs through `.ci/run`:

    make ci

It runs the lock, design, bench, mutant and coverage checks of both levels, the
tile's flow through placement with its equivalence proof, the floorplan and scan
check (and shows it failing on a damaged input), the early sign-off of both levels,
the tile's scan shift simulation, the four-state reset checks and the checks bound
inside the top's testbench, each also on its damaged input.

| Command | What it does |
|---|---|
| `make final-kva_tile` | the tile from RTL to GDS, with its views for the top |
| `make gds-fantail_kva` | the top from RTL to GDS (builds the tile first) |
| `make signoff` | both levels to GDS, both sign-off runs (the top's after the tile's), the top's equivalence proof and every own check; `SIGNOFF_FLAGS=--record` records both runs in `runs/signoff.csv` |
| `make handoff` | the hand-off views of both levels into `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, and the top's SDC for each mode) |
| `make commit-views-kva_tile` | copies the tile's built views into `views/` |
| `make own-checks` | flat timing, skew, layout targets, scan shift and reset checks of both levels, the top's bound testbench checks and its M4 spacing at the SRAMs' pins, each with its damaged input |
| `make equiv-fantail_kva` | proves the synthesized top equal to its RTL |
| `python3 scripts/power_sources.py --def build/fantail_kva/final.def --out signoff/fantail_kva.bumps.toml` | rewrites the bump feed points after a change of the grid |
| `python3 -m unittest discover -s model` | the reference model's unit tests |
| `python3 model/gen_vectors.py` | rewrites the bench vectors in tests/cases |

`build/` is where every result goes; make it a link to a folder outside the checkout
if you want builds to survive a fresh clone.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with numerics, timing, floorplan, power grid and budgets
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and same-cycle outcomes
- [doc/integration.rst](doc/integration.rst): what the chip receives and how to place the block
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them
- [runs/README.rst](runs/README.rst): the table of runs and their records
