# Fantail-KVA

Fantail-KVA is the quantized KV-cache decode attention block of an LLM inference
accelerator, built in ASAP7 at 1.067 GHz (937 ps). For each sequence it takes four
BF16 query heads of dimension 128 and a stream of 32-token pages of 4-bit keys and
values, and returns the four attention outputs as 512 BF16 values. The top level,
`fantail_kva`, holds the page and scale buffers on five 256x64 SRAMs, the
dequantizer, the sequencer, the spine, the softmax and the normalizer, and sixteen
copies of the hardened tile `kva_tile` in two rows of eight.

![Top level after placement with its standard cells, run R6: SRAMs and ingress logic in the west, the spine channel between the two tile rows, softmax, normalizer and egress in the east](doc/images/fantail_kva_cells.png)

The design is **not signed off**. The tile `kva_tile` passes its full sign-off
(SIGNOFF PASS, run R5). The top meets setup at SS after placement (run R6) and
after its clock tree (run R7); its routing and sign-off are still open.

## Targets and results

Figures come from the runs in [runs/README.rst](runs/README.rst), at the commit named.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Tile clock, SS 0.63 V 100 C, setup | 937 ps | WNS +30.2 ps after routing (sign-off) | R5, 8a7d782 |
| Tile hold at SS and FF | met | +30.6 ps SS, +9.6 ps FF (sign-off) | R5, 8a7d782 |
| Top clock, SS, setup | 937 ps | WNS +7.8 ps, TNS 0 after placement | R6, 0e0644e |
| Top after its clock tree, setup and hold | met | setup WNS 0.0 ps, hold +19.3 ps SS and +9.7 ps FF (flow estimate, no routing) | R7, f5a69fd |
| Neighbouring tile clock pins | at most 30 ps apart | 0.4 ps at SS (flow estimate) | R7, f5a69fd |
| Skew across the hierarchy, flat timing | 100 ps | not yet measured | |
| Throughput | `token_cycles_x100` at most 950 | 950 | top bench workload, 0e0644e |
| Sequence switch stall | at most 287 (specification, section Switch bound) | `switch_cycles` 287 | top bench workload, 0e0644e |
| Tile chain latency | at most 5 cycles, every instance | `chain_latency_cycles` 5 on RTL and both netlists (gate simulation) | R5 |
| Tile cells | about 24,000 | 17,593 synthesized, 22,213 placed and routed | R5 |
| Top cells (own logic) | 36,000 planned, at most 54,000 | 71,279 synthesized (pending) | R6 |
| Tile utilization | 52% starting | 54.0% after placement, 58.8% after routing | R4, R5 |
| Top utilization | 52% starting | 53.5% of the rows after placement | R6 |
| Scan chains, at most 2,000 flops, one clock each | 3 a tile, 16 top chains | tile 3 x 1,489; top 15 x at most 1,915 and 124 | R4, R6 |
| SLVT share | at most 32% at each level | 0% at both levels | R5, R6 |
| Static IR drop | 1.0% tile, 2.0% top | tile 0.24% (sign-off); top not yet measured | R5 |
| DRC, LVS | clean | tile clean (sign-off); top not yet routed | R5 |

## What is closed and open

Closed: the specification, interface and integration documents and the design
review table; the bit-exact reference model; the RTL of both levels at full size;
both testbenches (every run passes on the RTL); constraints for the `func` and
`shift` modes; the tile from RTL to GDS with its views for the top and a passing
sign-off (`runs/signoff.csv`); the top through global placement with setup met;
the floorplan and scan checks of both levels, the tile's scan shift simulation
and the four-state reset checks of both levels, each seen to fail on a damaged
input.

Open (`signoff/pending` lists the sign-off items): the top's cell count (71,279
against at most 54,000); the top's mutant score (24 of 30 in the first draw,
against 26); the locked tile plan of 48,000 cells, which differs from the
requirements' 24,000; the top's routing (global routing still overflows against its reserve in the
spine channel and misses setup by 29.9 ps, run R8), GDS and every layout, power, timing and deck check at the top; flat timing and skew across the hierarchy; the
top's scan shift simulation; RTL freeze.

## Using it

The sign-off command `signoff` is a tool the project needs; only its SIGNOFF PASS
signs a level off. The tools that synthesize, place and route, simulate and check
equivalence are named, with their versions and the step each one runs, in
[tools/README.rst](tools/README.rst).

The test command, which CI runs through `.ci/run`:

    make ci

It runs the lock, design, bench and mutant checks of both levels, the tile's flow
with its equivalence proof, the floorplan and scan check (and shows it failing on a
damaged input), the early sign-off of both levels, the tile's scan shift simulation
and the four-state reset checks, each also on its damaged input.

| Command | What it does |
|---|---|
| `make place-kva_tile`, `make place-fantail_kva` | synthesis, floorplan, power grid, scan and global placement |
| `make cts-fantail_kva` | the top's clock tree with setup and hold repair |
| `make views-kva_tile` | the tile's abstract LEF and timing views for the top |
| `make final-kva_tile` | the tile's clock tree, routing, fill, GDS and views |
| `make signoff-kva_tile` | the tile's full sign-off run |
| `make check-floorplan-kva_tile`, `make check-floorplan-fantail_kva` | floorplan and scan targets on the placed level |
| `make scan-flush-kva_tile`, `make xcheck-kva_tile`, `make xcheck-fantail_kva` | scan shift simulation and four-state reset checks |
| `python3 -m unittest discover -s model` | the reference model's unit tests |
| `python3 model/gen_vectors.py` | rewrites the bench vectors in tests/cases |

`build/` is where every result goes; make it a link to a folder outside the checkout
if you want builds to survive a fresh clone.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with numerics, timing, floorplan and budgets
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and same-cycle outcomes
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them
- [runs/README.rst](runs/README.rst): the table of runs and their records
