# Fantail-KVA

Fantail-KVA is the quantized KV-cache decode attention block of an LLM inference
accelerator, built in ASAP7 at 1.067 GHz (937 ps). For each sequence it takes four
BF16 query heads of dimension 128 and a stream of 32-token pages of 4-bit keys and
values, and returns the four attention outputs as 512 BF16 values. The top level,
`fantail_kva`, holds the page and scale buffers on five 256x64 SRAMs, the
dequantizer, the sequencer, the spine, the softmax and the normalizer, and sixteen
copies of the hardened tile `kva_tile` in two rows of eight.

![Routed top, run R29: the five SRAMs and the ingress logic in the west region, the two rows of eight tiles with the spine channel between them, and the softmax, normalizer and egress in the east region](doc/images/fantail_kva_routed.png)

The design is **not signed off**. The current build is release 1.3 with the
sequencer's write counts repaired (commit 51808ec, run R29). Release 1.3
recovered area and power from release 1.2's layout (records R23 to R27). The
repair keeps each sequence's page and scale writes apart from those still owed
to the sequence before it, so that a value wave never starts before its own
value scales are written; the `late_beats` bench run holds beats back over every
phase of the frame grid and fails on the sequencer of release 1.3 (18 of 96
messages wrong). The top was therefore laid out again from synthesis with
unchanged scripts, and the tile is unchanged. Register map revision A is in
`rtl/`, and revision B is the header error ECO, applied by make to the new
base. In R29, one `make signoff` from a clean checkout, the tile passes its full
sign-off (SIGNOFF PASS), the top ends `SIGNOFF OPEN fantail_kva (not signed
off): 28 passed; open: drc`, with every bound of release 1.3 met, and the ECO's
top ends `SIGNOFF OPEN fantail_kva_header_error (not signed off): 29 passed;
open: drc`, its `frozen` items, size goals and release 1.3's area, power and
setup goals passing. The one open item of both tops is the DRC deck's M4.S.2
rule, which marks the gap between the kit's SRAM abstract's signal pins and its
own supply straps (24 nm against 40 nm) and which no layout of the block can
change. It is pending with a reason that starts with `tool:`, and an own check
stands in for it. Every own check passes on both tops. The RTL last changed at
commit e2dd2d2.

## Targets and results

The R29 columns come from `make -j3 signoff SIGNOFF_FLAGS=--record` from a
clean checkout of commit 51808ec with an empty `build/`. The release 1.2 column
comes from run R22 at commit 4d6fcb5. Release 1.3's own figures (run R27, at
18e6465) are in its run record. Records are in
[runs/README.rst](runs/README.rst). "Sign-off" marks a figure of the sign-off
command; the others come from the own checks or the flow.

### Release 1.3 targets

| Figure | Bound | Release 1.2 (R22) | R29 |
|---|---|---|---|
| Hold-repair cells in each tile (own count) | at most 1,000 | 3,773 | 975 |
| Hold-repair cells at the top (own count) | at most 4,000 | 24,376 | 2,888 |
| `axi_clk` mean register latency against `clk`'s, top, SS (skew check) | within 30 ps | 236.2 ps early | 5.3 ps early |
| Latest register clock latency, flat, SS (skew check) | at most 580 ps | 684.2 ps | 520.9 ps |
| Top setup WNS at SS, both modes (sign-off) | at least +15 ps | +4.8 ps func (`egress_ready`) | +38.2 ps func (in the dequantizer), +5,506.8 ps shift |
| Flat port paths, setup at SS (flat timing check) | at least +10 ps | +1.7 ps (`egress_ready`) | +63.3 ps (`egress_ready`) |
| Tile cell area (sign-off) | at most 3,350 um2 | 3,531.1 um2 | 3,307.7 um2 |
| Top cell area (sign-off) | at most 18,000 um2 | 18,943.7 um2 | 17,530.5 um2 |
| Power at TT on the workload (sign-off) | tile 10.0 mW, top 268 mW | tile 10.28 mW, top 273.0 mW | tile 9.42 mW, top 259.3 mW |

On the ECO's top in R29 the count of hold-repair cells is 2,885, `axi_clk`'s mean
4.7 ps early, the latest register clock 520.9 ps and the flat port paths' setup
+60.7 ps (`egress_ready`); its sign-off setup at SS is +38.2 ps in `func` and
+5,507.0 ps in `shift`, its cell area 17,551.3 um2 and its power 259.3 mW, all
passing the goals of its sign-off.

### Specification targets

| Target | Specification | Release 1.2 (R22) | R29 | ECO, revision B on it (R29) |
|---|---|---|---|---|
| Tile clock, SS 0.63 V 100 C | 937 ps | setup +28.7 ps, hold +10.3 ps (sign-off) | setup +30.2 ps, hold +14.8 ps (sign-off) | - |
| Top clock, both modes, SS, TT and FF | 937 ps | setup +4.8 ps SS, hold +12.6 ps FF (sign-off) | setup +38.2 ps SS, hold +13.4 ps FF (sign-off, 42 of 42 slack items) | setup +38.2 ps SS, hold +13.4 ps FF (sign-off, 42 of 42) |
| Flat timing with all tiles (own check) | met | registers setup +18.1 ps SS, hold +12.6 ps FF; ports hold +12.7 ps FF | registers setup +33.6 ps SS, hold +36.8 ps SS and +13.4 ps FF; ports hold +8.6 ps (inputs) and +27.9 ps (outputs) FF, both modes; tile boundaries at FF at least +34.0 ps | registers setup +33.6 ps SS, hold +13.4 ps FF; ports setup +60.7 ps SS, hold +9.1 ps (inputs) and +28.4 ps (outputs) FF; tile boundaries at FF at least +34.0 ps |
| Skew across the hierarchy (own check) | 100 ps | 53.3 ps | 28.5 ps SS (48.1 ps FF, the same script on the same layout) | 28.5 ps SS |
| Neighbouring tile clock pins (own check) | at most 15 ps apart (30 ps up to release 1.2) | 11.2 ps | 5.2 ps SS (18.9 ps FF, listed below) | 5.2 ps SS |
| Clock-pin slew at TT | 60 ps | worst register clock pin 32.4 ps (sign-off) | worst register clock pin 35.3 ps (sign-off) | 36.3 ps (sign-off) |
| Throughput | `token_cycles_x100` at most 950 | 950 (top bench) | 950 | 950 |
| Sequence switch stall | at most 287 (specification, section Switch bound) | 287 | 287 | 287 |
| Tile chain latency | at most 5 cycles, every instance | 5 on RTL and both netlists | 5 | - |
| Tile cells | plan 18,000, ceiling 36,000 | 17,572 synthesized, 22,771 after routing | 17,572 synthesized, 20,001 after routing | - |
| Top cells (own logic) | plan 72,000, ceiling 144,000 | 70,441 synthesized, 117,290 after routing | 70,588 synthesized, 100,665 after routing | 70,897 synthesized, 100,808 after the ECO |
| ECO size (goals of the ECO's sign-off, derived from the synthesized difference on each base) | on R29's base: added at most 245, removed at most 112, moved 0, nets rerouted at most 1,360 | 210 added, 59 removed, 0 moved, 1,000 nets rerouted (on release 1.1) | | 196 added, 53 removed, 0 moved, 449 nets rerouted (sign-off, goals pass) |
| ECO frozen items | ports, pins, pin order, outline, placement and clock tree of the release kept | all 7 pass | | all 7 pass |
| Outlines | tile at most 6,300 um2, top at most 159,000 um2 | tile 93.15 x 67.5 um, top 972.2 x 163.1 um | tile the same, top 972.4 x 163.1 um | the same |
| Top logic regions | 52% starting | west 52.1%, east 56.4% after placement | west 52.0%, east 56.3% after placement | - |
| Channels between tiles | at most 12 um | 5.39 to 5.44 um, no cells | 5.39 to 5.44 um, no cells | - |
| Scan chains, at most 2,000 flops, one clock each | 3 a tile, 16 top chains | tile 3 x 1,489; top 14 x 1,910, 1,900 and 124; all 64 shift | tile 3 x 1,489; top 14 x 1,911, 1,904 and 124, ordered by leaf of the tree; all 64 shift | the 33 new flops in chains 63 and 52; all 64 shift |
| SLVT share | at most 32% at each level | 0% | 0% | 0% |
| Static IR drop (estimate: 6 mW per SRAM) | 1.0% tile, 2.0% top | tile 0.28%; top 1.20% | tile 0.24%; top VDD 1.20%, VSS 1.14% | 1.20% worst rail |
| Power on the workload (sign-off, TT; the SRAMs' part an estimate) | reported | tile 10.28 mW; top 273.0 mW | tile 9.42 mW; top 259.3 mW | 259.3 mW |
| DRC, LVS | clean | tile clean; top LVS clean, DRC open (216 M4.S.2 markers in the SRAM abstract, `tool:`) | tile clean; top LVS clean, DRC open (216 M4.S.2 markers in the SRAM abstract, `tool:`) | LVS clean, DRC open (216 M4.S.2 markers, `tool:`); equivalence, RTL check and gate simulation pass |
| Coverage | 90% lines and branches | top 99.3% lines, 99.0% branches | top 99.4% lines, 99.1% branches | 99.5% lines, 99.3% branches |
| Mutants | 85% of 30, 70% of 20 | tile 30 of 30 and 20 of 20; top 26 of 30 and 17 of 20 | tile 30 of 30 and 20 of 20; top 26 of 30 and 17 of 20 | 26 of 30 and 17 of 20 |

## What is closed and open

Signed off: the tile (`SIGNOFF PASS kva_tile`, R29, its lock check in the run).
At the top and at the ECO's top every check of R29 but `drc` passed its items:
the top's goals on area, power and setup, the ECO's `frozen` items, its size
goals and release 1.3's area, power and setup goals, and both tops' RTL check
with the `[[retimed]]` entry narrowed to the registers that synthesis joins.
Every own check passes on both tops in R29 and fails on its damaged input.

Open:

- `fantail_kva:drc` and `fantail_kva_header_error:drc` (`tool:`, in
  `signoff/pending`): the M4.S.2 markers in the sampled windows, all between
  the `fakeram_256x64` abstract's signal pins and its own M4 supply straps,
  which the kit's LEF draws 24 nm apart. In place of the deck, the own checks
  `make sram-pins-fantail_kva` and `make sram-pins-header_error` run the flow's
  deck on each top's M4 and fail on any M4.S.2 marker outside those gaps, and
  their twins catch a shape added 30 nm beside a wire.

Weaknesses found and left as they are:

- At FF the step between neighbouring tiles' clock pins is 18.9 ps (tiles 5
  and 6, 13 and 14), over the 15 ps on which the tile's input hold budget
  rests. The ECO stage pads the branch of tiles 4, 5, 12 and 13 with a buffer
  chosen at SS, and the skew check judges SS only (5.2 ps). The flat timing
  check keeps at least +99.2 ps of hold between neighbouring tiles at FF.
- The top's control mutant `u_sequencer.values_owed[2]` stuck at 0 survives.
  At most two value tokens can await their write at a header, so the bit is
  never set and no input can catch it (by reasoning; the check did not prove
  it equivalent).
- No own check looks at the clocking of the ECO's new registers. In run R25
  the ECO hung nine new registers on gated clocks, and only sign-off's
  equivalence, RTL and gate simulation checks saw it; the ECO's own scan shift,
  flat timing and skew checks passed on that layout.
- The tile's hold-repair count has 25 cells of margin (975 against 1,000).
- The hold margin of the flat input port paths at FF is +8.6 ps
  (`egress_ready`), against +11.8 ps in release 1.3.

The hand-off views were built by `make -j2 handoff` from a clean checkout of
commit c871c49, whose layout inputs are 51808ec's, beside runs R28 and R29, in
947 s, all 54 hand-off checks passing; its layouts are the same files as R29's
(same MD5 sums of the three final DEF files). The run records of the sequencer
repair are R28 and R29, those of release 1.3 R23 to R27 (R26 was cut off by a
machine shutdown in the ECO's sign-off), those of release 1.2 R21 and R22.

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
| `make own-checks` | flat timing, skew, layout targets, hold-repair cell counts, scan shift and reset checks of both levels, the top's bound testbench checks and its M4 spacing at the SRAMs' pins, each with its damaged input |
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
