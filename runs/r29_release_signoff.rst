R29: the sequencer repair from a clean checkout at 51808ec
==========================================================

Run R28 (:doc:`r28_sequencer_repair`) laid the top out again after the
sequencer's repair and was stopped at the top's design check. Commit 51808ec
keeps each top's bench at twelve runs. It was cloned afresh, with an empty
``build/``, and built and signed off by::

  make -j3 signoff SIGNOFF_FLAGS=--record

It started at 22:47:04 and took 5,226 s on the 15-core machine, and make
exited with status 0. The MD5 sums of its ``final.def`` files are
``65f38f4f...`` (tile, R25's and R27's file), ``1a9f9ae3...`` (top) and
``c17e8a12...`` (the ECO's top), the same as in R28's development build and in
the hand-off clone of c871c49.

The tile
--------

The specification's lock was reachable from the clone, and the lock check ran
in the tile's run this time::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  slack        30 of 30 items passed, 88 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS kva_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

Its figures are R25's: setup +30.2 ps at SS, hold +14.8 ps at FF, 3,307.7 um2,
9.418 mW, 17,572 cells synthesized and 20,001 after routing.

The top
-------

The top's run took 2,186 s::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  bench        16 of 16 items passed, 84 s
  PASS  design       14 of 14 items passed, 104 s
  PASS  equiv        6 of 6 items passed, 185 s
  PASS  gatesim      24 of 24 items passed, 653 s
  PASS  mutants      2 of 2 items passed, 1038 s
  PASS  slack        42 of 42 items passed, 1362 s
  PASS  ir           2 of 2 items passed, 1482 s
  PASS  rtl          7 of 7 items passed, 1586 s
  OPEN  drc          3 of 4 items passed, 1998 s
          fail rule/M4.S.2: 216 of 'Min. horizontal spacing between M4 : 40nm' at (56.15, 113.48) in fantail_kva, ... [open: tool: ...]
          note: the deck ran on 334 of the die's 1666 windows; --seed draws others
  PASS  clocks       16 of 16 items passed, 2082 s
  PASS  routing      6 of 6 items passed, 2186 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF OPEN fantail_kva (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

The ``rtl`` check passed with the narrowed ``[[retimed]]`` entry. The pending
DRC row was tried again: the deck marks 216 M4.S.2 markers in the sampled
windows (204 in R27, on a different layout), all at the SRAM abstract's pin
edges, and the own check ``sram-pins-fantail_kva`` passes.

The header error ECO
--------------------

The ECO removed 53 gates and buffers, added 161 gates, 33 registers and 2
delay cells, and left 2 release ends under the hold aim (spine scan-enable
pins, +8.1 ps with the scan enable free) out of its repair. Its sign-off took
2,187 s::

  PASS  lock         1 of 1 items passed, 0 s
  PASS  bench        16 of 16 items passed, 90 s
  PASS  design       14 of 14 items passed, 205 s
  PASS  equiv        6 of 6 items passed, 226 s
  PASS  frozen       7 of 7 items passed, 516 s
          note: placement: frozen.except allows 53 changes
          note: clock_tree: frozen.except allows 33 changes
  PASS  gatesim      24 of 24 items passed, 677 s
  PASS  slack        42 of 42 items passed, 929 s
  PASS  mutants      2 of 2 items passed, 1084 s
  PASS  rtl          6 of 6 items passed, 1142 s
  PASS  power        4 of 4 items passed, 1359 s
  PASS  ir           2 of 2 items passed, 1831 s
  PASS  clocks       16 of 16 items passed, 1893 s
  OPEN  drc          3 of 4 items passed, 2064 s
          fail rule/M4.S.2: 216 of 'Min. horizontal spacing between M4 : 40nm' at (56.15, 113.48) in fantail_kva, ... [open: tool: ...]
  PASS  routing      6 of 6 items passed, 2187 s
  PASS  goals        10 of 10 items passed, 0 s
  SIGNOFF OPEN fantail_kva_header_error (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record

The goals, as the run judged them: throughput 950 (at most 950), die area
158,584 um2 (at most 159,000), cell area 17,551 um2 (at most 18,000), power
259.32 mW (at most 268), setup +38.2 ps in ``func`` and +5,507.0 ps in
``shift`` (at least +15 ps), 196 cells added (at most 245), 53 removed (at
most 112), 0 moved (at most 0) and 449 nets rerouted (at most 1,360).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.3 top (R27)
     - Top (R29)
     - ECO's top (R29)
   * - Setup WNS at SS, ``func``
     - +21.7 ps (``ingress_valid``)
     - +38.2 ps (in the dequantizer)
     - +38.2 ps (the same path)
   * - Setup WNS at SS, ``shift``
     - +5,514.8 ps
     - +5,506.8 ps
     - +5,507.0 ps
   * - Hold WNS at FF, both modes
     - +13.1 ps
     - +13.4 ps
     - +13.4 ps
   * - Cell area
     - 17,695.8 um2
     - 17,530.5 um2
     - 17,551.3 um2
   * - Power at TT on the workload
     - 260.41 mW
     - 259.29 mW
     - 259.32 mW
   * - Cells synthesized, placed
     - 70,616, 102,952
     - 70,588, 100,665
     - 70,897, 100,808
   * - Worst register clock-pin slew at TT
     - 38.4 ps
     - 35.3 ps
     - 36.3 ps
   * - Static IR drop, ``VDD`` and ``VSS``
     - 1.58% and 1.33%
     - 1.20% and 1.14%
     - 1.20% and 1.14%
   * - Die
     - 972.540 x 163.080 um
     - 972.432 x 163.080 um
     - the same
   * - Coverage, lines and branches
     - 99.3% and 99.0%
     - 99.4% and 99.1%
     - 99.5% and 99.3%
   * - Mutants caught, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20

Among the top's surviving control mutants is ``u_sequencer.values_owed[2]``
stuck at 0. At most two value tokens can be awaiting their write at a header,
since the page pair queues four beats, so that bit is never set and no input
can catch the mutant (by reasoning, not proved by the check).

Own checks
----------

Every own check of both tops passed in the run and each twin failed on its
damaged input; make reported no failed goal.

.. list-table::
   :header-rows: 1

   * - Own check
     - Top
     - ECO's top
   * - Hold-repair cells (tile 975, at most 1,000)
     - 2,888, at most 4,000
     - 2,885, at most 4,000
   * - Flat register timing, setup at SS and hold at FF
     - +33.6 ps and +13.4 ps
     - +33.6 ps and +13.4 ps
   * - Flat port paths, setup at SS, at least 10 ps
     - +63.3 ps (``egress_ready``), +88.2 ps (``egress_valid``)
     - +60.7 ps (``egress_ready``), +85.7 ps (``egress_valid``)
   * - Flat port paths, hold at FF
     - +8.6 ps (inputs), +27.9 ps (outputs)
     - +9.1 ps (inputs), +28.4 ps (outputs)
   * - Tile boundaries, hold at FF
     - at least +34.0 ps
     - at least +34.0 ps
   * - Skew across the hierarchy at SS, at most 100 ps
     - 28.5 ps
     - 28.5 ps
   * - ``axi_clk`` mean against ``clk``'s, within 30 ps
     - 5.3 ps early
     - 4.7 ps early
   * - Latest register clock, at most 580 ps
     - 520.9 ps
     - 520.9 ps
   * - Step between neighbouring tiles' clock pins at SS, at most 15 ps
     - 5.2 ps
     - 5.2 ps
   * - Scan chains
     - 14 x 1,911, 1,904 and 124 flops; all 64 shift
     - chain 52 of 1,927 and chain 63 of 141 flops with the 33 new flops; all 64 shift
   * - SLVT share, channels
     - 0.0% of 100,665 cells; 14 channels 5.39 to 5.44 um, no cells
     - 0.0% of 100,808 cells; the same channels

The late-clock twin delayed tile 5's clock by 140.6 ps at FF, 20 ps more than
the worst hold slack from a top register into the tile, and the top-tile hold
into tile 5 then failed on both tops.

The skew script, run at FF on R28's development build, whose ``final.def`` is
this run's file, gives 48.1 ps across the hierarchy and a step of 18.9 ps
between tiles 5 and 6 and between tiles 13 and 14. The ECO stage pads the
branch of tiles 4, 5, 12 and 13, which came 33.9 ps early at SS, with one
buffer chosen at SS, and at FF those tiles stay early. The skew check judges
SS only, so nothing failed. The flat timing check keeps at least +99.2 ps of
hold between neighbouring tiles at FF.

Hand-off views and picture
--------------------------

``make -j2 handoff`` from a clean clone of c871c49, whose layout inputs are
this commit's, ran beside R28 and R29 for 947 s, exited 0 and passed all 54 of
its read-back checks. Its three ``final.def`` files have this run's MD5 sums.
After the run, ``make picture-fantail_kva-routed`` and ``make
picture-header_error`` drew the routed top and the ECO's new cells from this
run's build.

Recorded figures
----------------

``runs/signoff.csv`` holds the rows that this run wrote for its three sign-off
runs.

What failed or went unchecked
-----------------------------

- ``fantail_kva:drc`` and ``fantail_kva_header_error:drc`` stay pending with
  reasons that start with ``tool:``; the deck was tried again with the same
  verdict, and the own checks ``sram-pins-fantail_kva`` and
  ``sram-pins-header_error`` stand in and pass.
- At FF the step between neighbouring tiles' clock pins is 18.9 ps, over the
  15 ps on which the tile's input hold budget rests; the skew check runs at SS
  only.
- The surviving mutant ``values_owed[2]`` stuck at 0 is unreachable by
  reasoning; no test catches it.
- No own check looks at the clocking of the ECO's new registers.
- The tile's count of hold-repair cells has 25 cells of margin (975 against
  1,000).
- The hand-off ran at c871c49, not at this run's commit; only documents, the
  bench and the own checks' damaged inputs differ between the two.
