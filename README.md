# Fantail-KVA

Fantail-KVA is the quantized KV-cache decode attention block of an LLM inference
accelerator, built in ASAP7 at 1.067 GHz (937 ps). For each sequence it takes four
BF16 query heads of dimension 128 and a stream of 32-token pages of 4-bit keys and
values, and returns the four attention outputs as 512 BF16 values. The top level,
`fantail_kva`, holds the page and scale buffers on five 256x64 SRAMs, the
dequantizer, the sequencer, the spine, the softmax and the normalizer, and sixteen
copies of the hardened tile `kva_tile` in two rows of eight.

![Routed top, run R20: the five SRAMs and the ingress logic in the west region, the two rows of eight tiles with the spine channel between them, and the softmax, normalizer and egress in the east region](doc/images/fantail_kva_routed.png)

The design is **not signed off**. Release 1.2 (commit 4d6fcb5, run R22) holds
two tops: release 1.1's, which make rebuilds bit for bit, and its header error
ECO, which adds register map revision B (`ERROR.OVER_LIMIT` and `BAD_LENGTH`)
to release 1.1's finished layout with every other cell held in place. In R22
the tile passes its full sign-off (SIGNOFF PASS). The release's top ends
`SIGNOFF OPEN fantail_kva (not signed off): 28 passed; open: drc`, and the ECO's top ends `SIGNOFF OPEN fantail_kva_header_error (not signed off): 29 passed; open: drc`. The one open item of
both tops is the DRC deck's M4.S.2 rule, which marks the gap between the kit's
SRAM abstract's signal pins and its own supply straps (24 nm against 40 nm)
and which no layout of the block can change. It is pending with a reason that
starts with `tool:`, and an own check stands in for it. Every own check passes
on both tops. The RTL of release 1.1 is frozen at commit b949d20, and revision
B lives in `eco/header_error/` as a patch that make applies to a copy.

## Targets and results

The release 1.1 column comes from run R20 (`make -j3 signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit fed5a6c), and R22
rebuilt that top bit for bit with the same sign-off figures. The ECO column
comes from run R22: `make -j3 signoff SIGNOFF_FLAGS=--record` from a clean
checkout of commit 4d6fcb5 (release 1.2), with an empty `build/`. Records are
in [runs/README.rst](runs/README.rst). A dash means the ECO does not change the
figure.

| Target | Specification | Release 1.1 (R20) | ECO, revision B (R22) |
|---|---|---|---|
| Tile clock, SS 0.63 V 100 C | 937 ps | setup +28.7 ps, hold +10.3 ps (sign-off) | - |
| Top clock, both modes, SS, TT and FF | 937 ps | setup +4.8 ps (`egress_ready` port path, SS), hold +12.6 ps (FF) (sign-off, 42 of 42 slack items) | setup +11.0 ps (SS), hold +12.6 ps (FF) (sign-off, 42 of 42 slack items); the setup figure is no gain: the port budgets hang on the register nearest the mean clock arrival, which the 16 new `clk` flops moved, and the flat reference reads the same path at +3.4 ps against +1.7 ps |
| Flat timing with all tiles, registers (own check) | met | setup +18.1 ps SS, hold +30.4 ps SS and +12.6 ps FF; across tile boundaries at least +27.8 ps | setup +18.1 ps SS, hold +30.3 ps SS and +12.6 ps FF; across tile boundaries at least +28.1 ps |
| Flat timing with all tiles, ports (own check) | met | setup +1.7 ps (`egress_ready`) SS, hold +12.7 ps (inputs) and +29.3 ps (outputs) FF, both modes | setup +3.4 ps (`egress_ready`) SS, hold +13.4 ps (inputs) and +29.5 ps (outputs) FF, both modes |
| Skew across the hierarchy (own check) | 100 ps | 53.3 ps (top's registers 630.9 to 684.2 ps, tiles' 651.4 to 680.8 ps) | 53.5 ps |
| Neighbouring tile clock pins (own check) | at most 30 ps apart | 11.2 ps | 11.1 ps |
| Clock-pin slew at TT | 60 ps | worst register clock pin 32.4 ps (sign-off clock check); worst `clk` pin in the flow 45.2 ps (a tile's clock pin), `axi_clk` 15.7 ps | worst register clock pin 34.0 ps (sign-off clock check) |
| Throughput | `token_cycles_x100` at most 950 | 950 (top bench) | 950 |
| Sequence switch stall | at most 287 (specification, section Switch bound) | `switch_cycles` 287 (top bench) | 287 |
| Tile chain latency | at most 5 cycles, every instance | 5 on RTL and both netlists (gate simulation) | - |
| Tile cells | plan 18,000, ceiling 36,000 | 17,572 synthesized, 22,771 after routing | - |
| Top cells (own logic) | plan 72,000, ceiling 144,000 | 70,441 synthesized (70,359 without buffers and ties, sign-off count), 117,290 after routing | 70,450 synthesized (70,380 without buffers and ties), 117,441 after the ECO |
| ECO size (goals of the ECO's sign-off, bounds from the synthesized difference) | cells added at most 248, removed at most 130, moved 0, nets rerouted at most 1,390 | | 210 added, 59 removed, 5 resized, 0 moved, 1,000 nets rerouted (sign-off, goals pass) |
| ECO frozen items | ports, pins, pin order, outline, placement and clock tree of release 1.1 kept | | all 7 items pass; `except` lists the 33 new registers (clock-tree sinks) and the 59 removed gates |
| Outlines | tile at most 6,300 um2, top at most 159,000 um2 | tile 93.15 x 67.5 um (6,287.6 um2), top 972.2 x 163.1 um (158,549 um2) | - (LEF equal to the release's) |
| Tile utilization | 52% starting | 53.9% after placement, 59.8% routed | - |
| Top logic regions | 52% starting | west 52.1%, east 56.4% after placement; spine channel 21.2%, sized by its buses | west 62.0% routed (release 61.9%) |
| Channels between tiles | at most 12 um | 5.39 to 5.44 um, no cells | - |
| Scan chains, at most 2,000 flops, one clock each | 3 a tile, 16 top chains | tile 3 x 1,489; top 14 x 1,910, 1,900 and 124; all 64 shift | the 17 new `axi_clk` flops in chain 63 (141), the 16 new `clk` flops in one chain (1,926); all 64 shift |
| SLVT share | at most 32% at each level | 0% at both levels | 0% |
| Register file area, worst slack by port | reported | 808.5 um2; R0 +539.0, R1 +191.1, R2 +442.2, W0 +586.1, W1 +35.7, W2 +259.2 ps | - |
| Static IR drop (estimate: 6 mW per SRAM) | 1.0% tile, 2.0% top | tile 0.28%; top VDD 1.20%, VSS 1.14% (sign-off) | 1.21% worst rail (sign-off) |
| Power on the workload (estimate where it rests on the SRAMs' typical-only model) | reported | tile 10.28 mW, 16 tiles 164.4 mW; whole top 273.0 mW with the tiles counted at 10.28 mW each (sign-off power check, TT) | 273.0 mW (sign-off power check, TT) |
| DRC, LVS | clean | tile clean; top LVS clean, DRC **open**: 216 M4.S.2 markers, all inside the kit's SRAM abstract (pending, `tool:`); no other rule fails | LVS clean, DRC **open**: the same 216 M4.S.2 markers (pending, `tool:`); no other rule fails |
| Coverage | 90% lines and branches | pass at both levels (top 99.3% lines, 99.0% branches) | pass (99.4% lines, 99.1% branches, on the patched copy) |
| Mutants | 85% of 30, 70% of 20 | tile 30 of 30 and 20 of 20; top 26 of 30 and 17 of 20 | 26 of 30 and 17 of 20 on the patched copy; 999 of 1,018 mutants of the new logic killed in a targeted run (run R21) |

## What is closed and open

Signed off: the tile (`SIGNOFF PASS kva_tile: 28 passed`, R20 and R22). At
both tops, every check of R22 but `drc` passed its items: slack in both modes
at SS, TT and FF, clocks, electrical, IR drop, LVS, routing, levels, the
functional and logic checks, power and goals, and at the ECO's top also the
frozen items and the ECO's size goals. Every own check passes on both tops in
R22 and fails on its damaged input.

Open, in `signoff/pending`:

- `fantail_kva:drc` and `fantail_kva_header_error:drc` (`tool:`): 216 M4.S.2
  markers in the sampled windows, all between the `fakeram_256x64` abstract's
  signal pins and its own M4 supply straps, which the kit's LEF draws 24 nm
  apart. Run again with sign-off 1.6d, the deck marks the same gaps. In place
  of the deck, the own checks `make sram-pins-fantail_kva` and `make
  sram-pins-header_error` run the flow's deck on each top's M4 and fail on any
  M4.S.2 marker outside those gaps: each finds 350, all in the gaps, and its
  twin catches a shape added 30 nm beside a wire.

The top's setup margin at sign-off is thin (+4.8 ps, an input port path), and
the ECO keeps it. Release 1.2 adds the header error ECO (runs R21 and R22),
its sign-off configuration `signoff/fantail_kva_header_error.toml` with a
`[frozen]` table and goals on the cells and nets that it changes, its own
checks, and its hand-off views, whose LEF must equal the release's. The run
records of release 1.1 are R14 to R20.

## Using it

The sign-off command `signoff` is a tool the project needs; only its SIGNOFF PASS
signs a level off. The tools that synthesize, place and route, simulate and check
equivalence are named, with their versions and the step each one runs, in
[tools/README.rst](tools/README.rst).

The test command, which CI runs through `.ci/run`:

    make -j3 ci

It runs the lock, design, bench, mutant and coverage checks of both levels, the
tile's flow through placement with its equivalence proof, the floorplan and scan
check (and shows it failing on a damaged input), the early sign-off of both levels,
the tile's scan shift simulation, the four-state reset checks and the checks bound
inside the top's testbench, each also on its damaged input. It first copies the
sources with the header error ECO's patch applied, and runs the same sign-off checks
of the sources on that copy.

| Command | What it does |
|---|---|
| `make final-kva_tile` | the tile from RTL to GDS, with its views for the top |
| `make gds-fantail_kva` | the top from RTL to GDS (builds the tile first) |
| `make signoff` | both levels to GDS, the header error ECO of the top, the sign-off runs of both levels and of the ECO (each after the one it builds on), the top's equivalence proof and every own check of the release and of the ECO; `SIGNOFF_FLAGS=--record` records the runs in `runs/signoff.csv` |
| `make handoff` | the hand-off views of both levels into `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, and the top's SDC for each mode), and the same views of the ECO's top into `build/handoff/fantail_kva_header_error/`, whose LEF must equal the release's |
| `make commit-views-kva_tile` | copies the tile's built views into `views/` |
| `make own-checks` | flat timing, skew, layout targets, scan shift and reset checks of both levels, the top's bound testbench checks and its M4 spacing at the SRAMs' pins, each with its damaged input |
| `make own-checks-header_error` | the top's own checks on the header error ECO's layout and patched sources, each with its damaged input, in folders named `*_header_error` |
| `make equiv-fantail_kva` | proves the synthesized top equal to its RTL |
| `make gds-header_error` | applies the header error patch to a copy of the sources, synthesizes it, and runs the ECO script `eco/header_error/eco.tcl` on the release's finished top, into `build/header_error/` |
| `make picture-header_error` | draws the ECO's new cells in `doc/images/header_error_eco.png` |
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
