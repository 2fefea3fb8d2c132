R18: both levels from a clean checkout, full sign-off, release 1.0
==================================================================

Commit e45fdc7 was cloned afresh, with an empty ``build/``, and built and
signed off by one command::

  make -j3 signoff SIGNOFF_FLAGS=--record

It builds the tile, signs it off, builds the top while the tile's run goes on,
runs the top's equivalence proof and every own check, and signs off the top
after the tile. Both runs were recorded in ``runs/signoff.csv``. The command
started at 12:50:50 and ended after 6,299 s (1 hour 45 minutes) with make's exit status 2, since the top's verdict and three own checks failed. ``make handoff`` ran once more from another
clean clone of e45fdc7 and built every hand-off view of both levels in
1,552 s (25.9 minutes), on a machine shared with the sign-off run, with all 34
read-back items passing.

Two earlier starts of the same command were stopped. The first, at 84dc2a0,
ran the own checks before the top existed (``own-checks`` had no
prerequisites). The second, at afdf678, moved the tiles' clock root up the
register tree in its ECO stage; the added load slowed the top's registers by
about 40 ps, the spread across the hierarchy widened from 72.7 ps to 86.4 ps and
setup fell to -13.8 ps, so the move was taken out of the flow (run R14).

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage (top)
     - Setup WNS / TNS at SS (ps)
     - Hold SS / FF (ps)
     - Cells, area, utilization of the rows
   * - Placement
     - +20.5 / 0
     -
     - 91,290, 16,610 um2, 39.7%
   * - Clock tree
     - +6.7 / 0
     - +22.1 / +10.0
     - 101,729, 17,592 um2, 42.0%
   * - Global route, two rounds of repair
     - +6.0 / 0
     - +21.8 / +8.2
     - 114,358, 18,679 um2, 44.6%
   * - Routed, OpenROAD's extraction
     - +16.8 / 0
     - +18.5 / +4.4
     -
   * - ECO (one branch of the tiles' tree padded, hold repaired)
     - +16.8 / 0
     - +28.0 / +11.4
     -
   * - Final (flow)
     - +16.8 / 0
     - +28.0 / +11.4
     - 119,103, 19,065 um2, 45.5%

The tile routed to +28.5 ps setup and +10.5 ps FF hold after its ECO, which
added hold buffers; synthesis gave the top 70,462 cells.

Sign-off
--------

The tile::

  SIGNOFF PASS kva_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

with setup +28.7 ps, hold +10.3 ps, static IR drop 0.28% and 10.28 mW on its
workload.

The top::

  PASS  slack        42 of 42 items passed, 2275 s
  PASS  ir           2 of 2 items passed, 2515 s
  FAIL  clocks       16 of 17 items passed, 3771 s
          fail pending/*: nothing fails under the pending row fantail_kva:clocks: remove the row
  PASS  routing      6 of 6 items passed, 4783 s
          fail rule/M4.S.2: 216 of 'Min. horizontal spacing between M4 : 40nm' at (56.10, 113.48) in fantail_kva, ... [open]
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row fantail_kva:record: remove the row
  SIGNOFF FAIL fantail_kva (not signed off): 27 passed; failed: clocks, record; open: drc; not applicable: frozen, antenna, rebuilt, faults

Every clock item passed, and the run recorded the top in ``runs/signoff.csv``
(setup +16.8 ps, hold +11.4 ps, 273.8 mW, 70,441 synthesized cells, die
158,549 um2). Both failures are the pending rows of R13 for clocks and record,
which had nothing left to fail under them; they were removed after the run.
The deck's only failing rule is M4.S.2, with 216 markers in 334 windows, all at
the SRAMs' pin edges (x = 56.08 to 56.10 um and 90.54 to 90.57 um): the gap of
24 nm between the kit's SRAM abstract's signal pins and its own M4 supply
straps. M6.W.2 and M7.W.3 are gone. Static IR drop is 1.21% on VDD and 1.14%
on VSS, with the bump feed points and 6 mW per SRAM.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, registers
     - setup +16.8 ps SS, hold +28.0 ps SS and +11.4 ps FF; across tile
       boundaries at least +29.9 ps (FF hold, tile to top)
   * - Flat timing, ports
     - **fails**: ``egress_ready`` -29.0 ps setup at SS, ``scan_out[52]``
       -20.6 ps hold at FF, ``scan_out[49]`` -12.3 ps hold at SS (both modes)
   * - Skew across the hierarchy
     - 90.8 ps (top's registers 592.7 to 643.3 ps, tiles' 663.6 to 683.5 ps),
       at most 100 ps
   * - Neighbouring tile clock pins
     - 3.9 ps, at most 30 ps
   * - Layout targets
     - SLVT 0.0%; channels 5.39 to 5.44 um; regions 52.1%, 21.2% and 56.4%
       after placement; register file slack by port R0 +539.0, R1 +191.1,
       R2 +442.2, W0 +586.1, W1 +35.7, W2 +259.2 ps
   * - Scan shift simulation
     - all 64 top chains and each tile's 3 shift
   * - Four-state reset checks, bound testbench checks
     - pass, each twin fails on its damaged input
   * - Floorplan and scan check of the top
     - **fails** on its utilization item: 39.7% of all rows, spine channel
       included, against 48 to 60%; every other item passes
   * - M4 spacing at the SRAMs' pins
     - **failed** in the run on a path fault of the script (the deck wrote its
       report relative to its input); fixed at 5110393 and run by hand on this
       GDS: 350 M4.S.2 markers, all in the SRAMs' pin gaps, none elsewhere; the twin found the two markers of the added shape

The port paths fail on the flat reference because the tiles' registers come
52 ps after the top's on average (SS), and the port budgets count from the
mean over every register of both levels there; sign-off counts them from the
top's own registers. The floorplan check's utilization item takes every row of
the top, the spine channel's too, while the specification's 52% holds for the
logic regions, which the targets check measures and passes.
