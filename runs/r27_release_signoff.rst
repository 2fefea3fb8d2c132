R27: release 1.3 from a clean checkout at 18e6465
=================================================

Run R26 was cut off by a machine shutdown in the header error ECO's sign-off
(:doc:`r26_release_signoff`). This run repeats the one-command release run at
commit 18e6465, which differs from R26's 332c3c0 in the own checks (the count
of hold-repair cells at the top and on the ECO's top, each with a damaged
input, and the ECO's late ``clk`` root and short port slack twins) and in
documents. No input of a layout changed. Commit 18e6465 was cloned afresh,
with an empty ``build/``, and built and signed off by::

  make -j3 signoff SIGNOFF_FLAGS=--record

It started at 13:37:46 and ended at 15:54:40, after 8,214 s, on the 15-core
machine, and make exited with status 0. Beside it, a second clean clone of
the same commit ran ``make -j2 handoff`` (section Hand-off views).

The ECO's ``final.def`` has the MD5 sum that R26's and trial T7's ECO had
(649804d2584f...), and the figures of the tile and the top below equal R25's
and R26's. The MD5 sums of this run's ``final.def`` files are ``65f38f4f...``
(tile), ``9ee759ef...`` (top) and ``649804d2...`` (the ECO's top), the same in
the hand-off clone.

The tile
--------

The specification's lock was not reachable from the clone's folder when the
tile's run started, so that run marked ``lock`` not applicable; the lock was
reachable from the top's run on. The tile's lock check was then run on its own
on the same checkout (``signoff run signoff/kva_tile.toml --only lock`` into a
folder of its own) and passed 3 of 3 items. The tile's run::

  PASS  slack        30 of 30 items passed, 133 s
  PASS  drc          3 of 3 items passed, 421 s
  PASS  ir           2 of 2 items passed, 430 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS kva_tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record

Setup +30.2 ps at SS, hold +14.8 ps at FF, 3,307.7 um2 of cells, 9.418 mW at
TT on the workload, 17,572 cells synthesized and 20,001 after routing.

The top
-------

The top's run started at 13:58 and ended at 14:59::

  PASS  lock         2 of 2 items passed, 1 s
  PASS  slack        42 of 42 items passed, 2082 s
  PASS  macros       11 of 11 items passed, 2997 s
  OPEN  drc          3 of 4 items passed, 3021 s
          fail rule/M4.S.2: 204 of 'Min. horizontal spacing between M4 : 40nm' at (56.21, 101.58) in fantail_kva, ... [open: tool: ...]
          note: the deck ran on 334 of the die's 1666 windows; --seed draws others
  PASS  clocks       16 of 16 items passed, 3188 s
  PASS  ir           2 of 2 items passed, 3253 s
  PASS  routing      6 of 6 items passed, 3671 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF OPEN fantail_kva (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: cell area 17,696 um2, power 260.41 mW at TT on the workload,
setup +21.7 ps at SS, hold +13.1 ps at FF, 70,616 cells synthesized,
129,030 timed endpoints, throughput 950 and switch bound 287 on the bench, as
in R25 and R26. The pending DRC row was tried again: the deck's verdict is
unchanged (204 M4.S.2 markers in the sampled windows, all at the SRAM
abstract's pin edges), so the row stays.

The header error ECO
--------------------

The ECO script placed its 33 new registers on free clock nets (17 on
``axi_clk``, 16 on ``clk``) and changed the routed top by 214 added, 62
removed, 57 resized and 0 moved cells, routing 521 nets again; its flow
figures were setup +16.6 ps at SS and hold +13.1 ps at FF. Sign-off of
``fantail_kva_header_error`` ran from 14:59:51::

  PASS  lock         2 of 2 items passed, 1 s
  PASS  bench        16 of 16 items passed, 120 s
  PASS  equiv        6 of 6 items passed, 340 s
  PASS  coverage     3 of 3 items passed, 382 s
  PASS  frozen       7 of 7 items passed, 739 s
          note: placement: frozen.except allows 62 changes
          note: clock_tree: frozen.except allows 33 changes
  PASS  gatesim      24 of 24 items passed, 773 s
  PASS  mutants      2 of 2 items passed, 997 s
  PASS  rtl          6 of 6 items passed, 1102 s
  PASS  slack        42 of 42 items passed, 1552 s
  PASS  power        4 of 4 items passed, 1734 s
  PASS  clocks       16 of 16 items passed, 2698 s
  PASS  ir           2 of 2 items passed, 2946 s
  OPEN  drc          3 of 4 items passed, 2948 s
          fail rule/M4.S.2: 204 of 'Min. horizontal spacing between M4 : 40nm' at (56.21, 101.58) in fantail_kva, ... [open: tool: the same fault as fantail_kva:drc, ...]
  PASS  routing      6 of 6 items passed, 3264 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF OPEN fantail_kva_header_error (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record

The three checks that failed in R25 (equivalence, RTL and gate simulation)
pass. The goals, as the run judged them: throughput 950 (at most 950), die
area 158,600 um2 (at most 159,000), 214 cells added (at most 250), 62 removed
(at most 130), 0 moved (at most 0) and 764 nets rerouted (at most 1,407).
Every ``frozen`` item reports 0 changes outside the listed exceptions.
Its figures against the release's top of this run:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release top
     - ECO's top
   * - Setup WNS at SS, ``func`` (``ingress_valid``)
     - +21.7 ps
     - +19.0 ps
   * - Setup WNS at SS, ``shift``
     - +5,514.8 ps
     - +5,533.5 ps
   * - Hold WNS at FF, both modes
     - +13.1 ps
     - +13.1 ps
   * - Cell area
     - 17,695.8 um2
     - 17,716.8 um2
   * - Power at TT on the workload
     - 260.41 mW
     - 260.44 mW
   * - Cells synthesized
     - 70,616
     - 70,883
   * - Worst register clock-pin slew at TT
     - 38.4 ps
     - 42.0 ps
   * - Static IR drop, worst rail
     - 1.58% (``VDD``)
     - 1.58% (``VDD``)
   * - Coverage, lines and branches
     - 99.3% and 99.0%
     - 99.4% and 99.1%
   * - Mutants caught, all and control
     - 26 of 30, 17 of 20
     - 26 of 30, 17 of 20

The ECO's setup figure is 0.9 ps below R25's +19.9 ps, which came from a
different layout: R25's ECO, before its clocking fix, hung nine registers on
gated clocks. The ECO has no setup goal of its own; its worst path is the
release's ``ingress_valid`` path.

Own checks
----------

Every own check of both tops passed in the run and each twin failed on its
damaged input (make ran them with ``--keep-going`` and reported no failed
goal). The new goals of 18e6465 ran in the run itself this time.

.. list-table::
   :header-rows: 1

   * - Own check
     - Release top
     - ECO's top
   * - Hold-repair cells (tile 975, at most 1,000)
     - 3,589, at most 4,000
     - 3,584, at most 4,000
   * - Flat register timing, setup at SS
     - +35.4 ps
     - +35.4 ps
   * - Flat register timing, hold at FF, both modes
     - +13.1 ps
     - +13.1 ps
   * - Flat port paths, setup at SS, at least 10 ps
     - +24.9 ps (``ingress_valid``), +73.8 ps (``egress_valid``)
     - +24.7 ps (``ingress_valid``), +73.8 ps (``egress_valid``)
   * - Flat port paths, hold at FF
     - +11.8 ps (inputs), +33.4 ps (outputs)
     - +12.1 ps (inputs), +33.8 ps (outputs)
   * - Tile boundaries, hold at FF
     - at least +39.5 ps
     - at least +39.5 ps
   * - Skew across the hierarchy, at most 100 ps
     - 40.0 ps
     - 40.0 ps
   * - ``axi_clk`` mean against ``clk``'s, within 30 ps
     - 4.1 ps early
     - 2.2 ps early
   * - Latest register clock, at most 580 ps
     - 566.4 ps
     - 566.4 ps
   * - Step between neighbouring tiles' clock pins, at most 15 ps
     - 7.3 ps
     - 7.3 ps
   * - SLVT share, channels
     - 0.0% of 102,952 cells; 14 channels 5.39 to 5.44 um, no cells
     - 0.0% of 103,104 cells; the same channels

The twins' verdicts, as the run printed them::

  hold-cells-kva_tile-fails: the added chain was caught
  hold-cells-fantail_kva-fails: the added chain was caught
  hold-cells-header_error-fails: the added chain was caught
  skew-fantail_kva-fails: the late clk root was caught
  skew-header_error-fails: the late clock and the late clk root were caught
  flat-timing-header_error-fails: the late clock and the short setup slack on the ports were caught
  scan-flush-header_error-fails: the cut chain 59 was caught
  sram-pins-header_error-fails: the added spacing fault was caught

Hand-off views
--------------

``make -j2 handoff`` from a second clean clone of 18e6465 ran from 13:37:48,
beside the sign-off run, for 1,637 s (27 min 17 s), exited 0 and passed all 54
of its read-back checks, the ECO's LEF equal to the release's below its first
line among them. Its three ``final.def`` files are the same as the sign-off
run's (same MD5 sums).

Picture
-------

After the run, ``make picture-fantail_kva-routed`` drew the routed top again
from this run's build for the README and the integration notes. It differs
from the picture committed with R25's records in the stripes drawn over the
tiles (fewer here). The drawing script is unchanged and R26 found the top's
``final.def`` to be R25's file; the cause was not found, since R25's build is
gone. Drawn
twice from the hand-off clone's build, the picture came out the same file as
this one.

Recorded figures
----------------

``runs/signoff.csv`` holds the rows that this run wrote for its three
sign-off runs (the tile's, the top's and the ECO's, 44 rows with its
header): the tile's and the top's rows equal those of R25, and the ECO's now
carry this run's figures (cell area 17,716.8 um2, power 260.438 mW, setup
+0.018992 ns).

What failed or went unchecked
-----------------------------

- ``fantail_kva:drc`` and ``fantail_kva_header_error:drc`` stay pending with
  reasons that start with ``tool:``; the deck was tried again in this run
  with the same verdict. The own checks ``sram-pins-fantail_kva`` and
  ``sram-pins-header_error`` stand in and pass.
- The tile's lock check ran beside its run, not in it (section The tile).
- No own check looks at the clocking of the ECO's new registers: in R25 only
  sign-off's equivalence, RTL and gate simulation checks saw the gated clocks,
  while the ECO's scan shift, flat timing and skew checks passed on them.
- The tile's count of hold-repair cells has 25 cells of margin (975 against
  1,000).
