R25: release 1.3 from a clean checkout
======================================

Commit a5f6579 was cloned afresh, with an empty ``build/``, and built and
signed off by one command::

  make -j3 signoff SIGNOFF_FLAGS=--record

It built both levels to GDS with the fixes of runs R23 and R24, applied the
header error ECO to the finished top, and ran the tile's, the top's and the
ECO's sign-off one after the other, with the own checks of both tops beside
them. It started at 06:41:40 and ended at 09:53:19, after 11,499 s, on the
15-core machine. Make exited with status 2, because the ECO's sign-off failed
(section The header error ECO); every other target, the own checks of both
tops included, passed.

A first start of the same command at 06:20 (commit 3902789, which differs only
in a document) was stopped after 21 minutes, on a wrong suspicion that the
thread count changed the layout. It does not: the hand-off run at 3902789 and
this run gave the same ``final.def`` at both levels, and the same as trial T7.
The clone lay outside the folder that holds the specification's lock, so the
tile's sign-off found nothing to compare (``lock`` N/A); the lock was then made
reachable for the tops, whose ``lock`` passes, and ``signoff run
signoff/kva_tile.toml --only lock`` on the same clone passed 3 of 3 items.

The tile
--------

::

  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS kva_tile: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record

Setup +30.2 ps at SS, hold +14.8 ps at FF, 3,307.7 um2 of cells, 20,001 cells
placed, 9.418 mW at TT on the workload, static IR drop 0.24%, clock-pin slew
39.5 ps at TT, mutants 30 of 30 and 20 of 20, and the views rebuilt equal to
the committed ones.

The top
-------

::

  PASS  slack        42 of 42 items passed, 2574 s
  PASS  power        4 of 4 items passed, 2583 s
  PASS  clocks       16 of 16 items passed, 4080 s
  OPEN  drc          3 of 4 items passed, 4470 s
          fail rule/M4.S.2: 204 of 'Min. horizontal spacing between M4 : 40nm' at (56.21, 101.58) in fantail_kva, ... [open: tool: ...]
  PASS  ir           2 of 2 items passed, 4589 s
  PASS  routing      6 of 6 items passed, 4888 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF OPEN fantail_kva (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

The goals read: cell area 17,696 um2 (at most 18,000), power 260.41 mW (at most
268), setup +21.7 ps at SS in ``func`` (``ingress_valid`` to the ingress's
token index register) and +5,514.8 ps in ``shift`` (at least 15 ps each). Hold
is +13.1 ps at FF in both modes. The static IR drop is 1.58% on ``VDD`` and
1.33% on ``VSS``, at leaf buffers of the ``clk`` tree in the west region
(release 1.2: 1.20% and 1.14%). The worst register clock pin slew at TT is
38.4 ps. 102,952 cells are placed (release 1.2: 117,290). Mutants 26 of 30 and
17 of 20, coverage 99.3% of lines and 99.0% of branches, as in release 1.2. The
deck's 204 M4.S.2 markers all lie between the SRAM abstract's pins and its own
straps, and the own check ``sram-pins-fantail_kva`` passes.

Power by group at TT (``scripts/power_groups.py`` on this run's table):

.. list-table::
   :header-rows: 1

   * - Group
     - R22 (mW)
     - R25 (mW)
   * - Tiles (16 times the tile's own run)
     - 164.42
     - 150.69
   * - SRAMs (Liberty power and the specification's 6 mW each)
     - 45.17
     - 45.17
   * - Registers
     - 27.27
     - 27.04
   * - Other logic
     - 26.07
     - 27.34
   * - Clock network
     - 8.81
     - 9.93
   * - Hold-repair cells
     - 1.21
     - 0.24
   * - Total
     - 272.95
     - 260.41

The top's trees of LVT buffers draw 1.1 mW more than release 1.2's, and the
ECO's setup repair toward its 20 ps aim resized and buffered logic for 1.3 mW
more. The tiles' hold-repair cells gave back the most.

Own checks
----------

Every own check of both levels passed, and each twin failed on its damaged
input. On the top: flat register timing setup +35.4 ps at SS, hold +36.6 ps at
SS and +13.1 ps at FF in both modes; ports setup +24.9 ps (``ingress_valid``)
and +73.8 ps (``egress_valid``) at SS, at least 10 ps; ports hold +11.8 ps and
+33.4 ps at FF; across tile boundaries at least +39.5 ps of hold at FF and
+89.3 ps of setup at SS. Skew across the hierarchy 40.0 ps, ``axi_clk`` mean
4.1 ps before ``clk``'s, latest register clock 566.4 ps, neighbouring tiles'
clock pins 7.3 ps apart at most. Hold-repair cells 975 in each tile and 3,589
at the top:

.. list-table::
   :header-rows: 1

   * - Class
     - Cells, R22
     - Cells, R25
     - Worst hold before repair at FF, R25 (ps)
   * - Tile inputs
     - 2,150
     - 744
     - -40.6
   * - Tile scan links
     - 1,410
     - 61
     - +8.7
   * - Tile internal
     - 213
     - 170
     - +12.9
   * - Top ports
     - 1,480
     - 1,312
     - -57.1
   * - Top internal
     - 1,309
     - 839
     - +3.2
   * - Top scan links
     - 20,323
     - 687
     - +2.0
   * - SRAM pins
     - 862
     - 671
     - -23.1
   * - Between the two clocks
     - 188
     - 80
     - -18.8
   * - Tile to top
     - 214
     - 0
     - n/a

The layout targets hold: SLVT 0%, the 14 channels 5.39 to 5.44 um wide and
empty, the top's regions at 51.9% (west), 20.3% (spine channel) and 56.4%
(east) after placement, the tile at 53.9%. Scan shift passes on all 64 chains
through the tiles, with the same chain lengths as release 1.2.

The header error ECO
--------------------

The ECO ran on the new base with the size that its goals foresaw: 18 registers
change their logic and 33 are added, 166 gates are built and 36 outputs of the
release's gates are reused, 62 old gates and buffers are swept, and the script
counts 243 cells added, 62 removed, 59 resized, none moved and 559 nets routed
again. All 16 new ``length_held`` registers landed on a macro at the middle of
their connections and were moved 3 to 9 um off it, which the script now does
(R24).

Its sign-off failed::

  FAIL  gatesim      19 of 24 items passed, 880 s
  PASS  frozen       7 of 7 items passed, 970 s
  FAIL  equiv        5 of 6 items passed, 1243 s
          fail registers: 9 of 28805 registers' next states differ from the synthesised netlist: u_regs.length_held[0], u_regs.length_held[10], ...
  FAIL  rtl          5 of 6 items passed, 2565 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF FAIL fantail_kva_header_error (not signed off): 26 passed; failed: gatesim, equiv, rtl; open: drc; not applicable: antenna, rebuilt, faults, record

The frozen items and the size goals pass (243 added, 62 removed, 0 moved, 803
nets rerouted against 250, 130, 0 and 1,407), and so do slack (setup +19.9 ps
at SS, hold +13.1 ps at FF), IR drop, clocks, LVS, coverage and mutants, but
nine bits of ``length_held`` do not follow the patched RTL, and the gate-level
bench fails the reset cases and the ``bad_length`` run.

The cause is the ECO's clocking of its new registers. It hangs each new flop on
the clock net of the nearest flop of its clock. On release 1.3's base the
nearest ``clk`` flops of nine ``length_held`` bits sit in the dequantizer, on
leaves behind its clock gates (``clknet_leaf_2_u_dequant__11102_`` and others),
so those bits took a gated clock and hold their value while the dequantizer's
gate is off. On release 1.2's base the nearest flops were on the free tree. The
ECO's own checks do not see it: scan shift runs with the gates forced on, and
the flat timing and skew checks time a gated clock as any other.

The ECO now takes the clock net only from flops on the free tree, reached from
the clock port through buffers and inverters alone (commit 4f6984d).
Run again on the same base (trial T7 of R24, whose ``final.def`` equals R25's),
all 16 new ``clk`` flops hang on ``clknet_leaf_200_clk`` of the free tree and the
17 ``axi_clk`` flops on ``axi_clk``'s leaves; the script counts 214 cells added,
62 removed, none moved. Sign-off's equivalence, frozen and goals groups on that netlist
(``signoff run --only equiv,frozen,goals``) pass equivalence 6 of 6 and the
frozen items 7 of 7, and its size goals read 214 added, 62 removed, none moved
and 764 nets rerouted; the two goals on figures of other groups (the bench's
token cycles, the die area) had nothing to read in that partial run and
reported an error. Its gate simulation (``--only gatesim``) passes 24 of 24 items, the reset
cases and the ``bad_length`` run included. Sign-off's ``rtl`` check was not run
on it. The release run has not been repeated
with the fix.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - R22
     - R25
   * - Hold-repair cells, tile
     - at most 1,000
     - 3,773
     - 975
   * - Hold-repair cells, top
     - at most 4,000
     - 24,376
     - 3,589
   * - ``axi_clk`` mean against ``clk``'s, SS
     - within 30 ps
     - 236.2 ps early
     - 4.1 ps early
   * - Latest register clock, flat, SS
     - at most 580 ps
     - 684.2 ps
     - 566.4 ps
   * - Top setup at SS, sign-off
     - at least +15 ps
     - +4.8 ps
     - +21.7 ps
   * - Flat port setup at SS
     - at least +10 ps
     - +1.7 ps
     - +24.9 ps
   * - Tile cell area, sign-off
     - at most 3,350 um2
     - 3,531.1 um2
     - 3,307.7 um2
   * - Top cell area, sign-off
     - at most 18,000 um2
     - 18,943.7 um2
     - 17,695.8 um2
   * - Tile power at TT, sign-off
     - at most 10.0 mW
     - 10.28 mW
     - 9.42 mW
   * - Top power at TT, sign-off
     - at most 268 mW
     - 273.0 mW
     - 260.4 mW

Not run or not read here: the DRC deck's verdict on the M4.S.2 markers stays
pending as a fault of the kit's SRAM abstract; the sign-off of the tile's lock
ran separately, as above.
