# Fantail-KVA

Fantail-KVA is the quantized KV-cache decode attention block of an LLM inference
accelerator, built in ASAP7 at 1.067 GHz (937 ps). For each sequence it takes four
BF16 query heads of dimension 128 and a stream of 32-token pages of 4-bit keys and
values, and returns the four attention outputs as 512 BF16 values. The top level,
`fantail_kva`, holds the page and scale buffers on five 256x64 SRAMs, the
dequantizer, the sequencer, the spine, the softmax and the normalizer, and sixteen
copies of the hardened tile `kva_tile` in two rows of eight.

![Top level after placement, run R3](doc/images/fantail_kva_placed.png)

The design is **not signed off**. The flow reaches global placement at both levels.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, tile | 937 ps | setup WNS +30.9 ps after placement | R4, 1e5cb47 |
| Core clock, SS, top | 937 ps | setup WNS -907 ps after placement (before the reset and pipelining fixes) | R3, 509b4e8 |
| Throughput | at most 950 (9.5 cycles per token) | `token_cycles_x100` 950 | top bench workload, 1e5cb47 |
| Sequence switch stall | at most the specification's bound | `switch_cycles` 287 | top bench workload, 1e5cb47 |
| Tile chain latency | at most 5 cycles, every instance | `chain_latency_cycles` 5 (RTL) | tile bench, 1e5cb47 |
| Tile cells | about 24,000 | 17,593 synthesized, 18,803 placed | R4 |
| Top cells (own logic) | 36,000 planned, at most 54,000 | 87,860 logic cells | R1 |
| Tile utilization | 52% starting | 54.0% of the rows after placement | R4 |
| Scan chains | at most 2,000 flops, one clock each | tile: 3 x 1,489 | R4 |
| Hold at FF, skew, IR drop, SLVT share, DRC, LVS | see the specification | not yet measured (no clock tree or routing) | |

## What is closed and open

Closed: the specification and interface documents, the bit-exact reference model,
the RTL of both levels at full size, both testbenches (every run passes on the RTL),
constraints for the `func` and `shift` modes at both levels, and the flow through
global placement with scan stitching at both levels. The tile's placed netlist is
proved equal to its RTL.

Open: the top's timing after placement, its cell count (signoff/pending), the clock
tree, routing, GDS and every layout, power and deck check, gate-level simulation,
coverage and the mutant check at the top.

## Using it

The sign-off command `signoff` is a tool the project needs; only its SIGNOFF PASS
signs a level off. The tools that synthesize, place and route, simulate and check
equivalence are named, with their versions and the step each one runs, in
[tools/README.rst](tools/README.rst).

The test command, which CI runs through `.ci/run`:

    make ci

It runs the lock, design and bench checks of both levels, the tile's flow through
global placement with its equivalence proof, the floorplan and scan check (and shows
it failing on a damaged input), and the early sign-off of both levels.

| Command | What it does |
|---|---|
| `make place-kva_tile`, `make place-fantail_kva` | synthesis, floorplan, power grid, scan and global placement |
| `make views-kva_tile` | the tile's abstract LEF and timing views for the top |
| `make check-floorplan-kva_tile` | floorplan and scan targets on the placed tile |
| `python3 -m unittest discover -s model` | the reference model's unit tests |
| `python3 model/gen_vectors.py` | rewrites the bench vectors in tests/cases |

`build/` is where every result goes; make it a link to a folder outside the checkout
if you want builds to survive a fresh clone.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with numerics, timing, floorplan and budgets
- [doc/interface.rst](doc/interface.rst): ports, formats, registers and same-cycle outcomes
- [doc/design_review.rst](doc/design_review.rst): the review findings and the tests that cover them
- [runs/README.rst](runs/README.rst): the table of runs and their records
