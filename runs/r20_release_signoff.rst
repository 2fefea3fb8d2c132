R20: both levels from a clean checkout, full sign-off, release 1.1
==================================================================

Commit fed5a6c was cloned afresh, with an empty ``build/``, and built and
signed off by one command::

  make -j3 signoff SIGNOFF_FLAGS=--record

It started at 16:49:20 and ended at 18:39:02, after 6,582 s (1 hour 50
minutes), with make's exit status 0, on the 15-core machine with other work
beside it.

Two earlier starts of the same command were stopped:

* At 5393d42 (16:34, the second try on that clone's build), the top's
  equivalence, gate simulation and RTL checks could not read the final netlist:
  ``Cannot add cell `\clk_register_delay_1' because a signal with the same name
  was already ...``. The clock tree stage had named each new delay buffer and
  its output net alike. Fixed at fed5a6c by naming the nets ``..._clk``.
* At 5393d42 (15:51, the first try), the tile's mutant check stopped with
  ``error run: the bench did not start: prlimit: failed to execute
  .../mutants/bench0/case=tile_edges,seed=3.sh: Text file busy``, a fault of the
  sign-off command's own bench runner, and make stopped before the top's
  sign-off. On the same build the command was started again, and the tile
  passed, mutants included (30 of 30 and 20 of 20 in the draw).

Flow
----

The tile and the top's synthesis, floorplan, grid and placement are those of
R18 (their inputs did not change, and the tile's files came out bit for bit the
same). From the clock tree on, the top follows run R19 exactly:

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
   * - Clock tree, with the register branches' delay chains (BUFx4f pairs)
     - +10.9 / 0
     - +20.7 / +10.0
     - 101,608, 17,603 um2, 42.0%
   * - Global route, repaired
     - +7.6 / 0
     - +23.2 / +5.4
     - 108,310, 18,198 um2, 43.5%
   * - Routed, OpenROAD's extraction
     - +21.9 / 0
     - +17.4 / -1.2
     -
   * - ECO: one tiles' branch padded, chains sized to BUFx6f pairs, two rounds of timing repair
     - +11.1 / 0
     - +30.4 / +12.6
     - 117,290, 18,944 um2, 45.2%

Sign-off
--------

The tile::

  SIGNOFF PASS kva_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

with setup +28.7 ps, hold +10.3 ps, static IR drop 0.28% and 10.28 mW, as in
R18.

The top::

  PASS  slack        42 of 42 items passed, 2086 s
  PASS  ir           2 of 2 items passed, 2623 s
  PASS  clocks       16 of 16 items passed, 3813 s
  PASS  routing      6 of 6 items passed, 4815 s
  OPEN  drc          3 of 4 items passed, 4826 s
          fail rule/M4.S.2: 216 of 'Min. horizontal spacing between M4 : 40nm' at (56.10, 113.48) in fantail_kva, ... [open: tool: ...]
  SIGNOFF OPEN fantail_kva (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

Every check but ``drc`` passed, the mutants at 26 of 30 and 17 of 20 as in R18.
Setup is +4.8 ps at SS, on the port path from ``egress_ready`` to the egress's
held-heads register (the flow read +11.1 ps on its own reference), and hold
+12.6 ps at FF; the other corners have +153.1 ps (TT) and +227.1 ps (FF) of
setup. The clock check reads the worst register clock pin at 32.4 ps at TT,
against 60 ps, and the skew of the port registers at 21.5 ps against 46.9 ps.
Static IR drop is 1.20% on VDD and 1.14% on VSS, power 273.0 mW at TT on the
workload, and 70,359 cells, buffers and ties aside (70,441 synthesized). The
run recorded the top in ``runs/signoff.csv``; against R18, setup fell from
+16.8 ps to +4.8 ps, hold rose from +11.4 ps to +12.6 ps, the cell area fell
from 19,064.8 to 18,943.7 um2 and power from 273.8 to 273.0 mW.

The deck's only failing rule is M4.S.2 with the same 216 markers as in R18, all
at the SRAMs' pin edges, which the pending row ``fantail_kva:drc`` holds as a
fault of the kit's abstract (``tool:``); the own check of M4 spacing at the
SRAMs' pins stands in and passes.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing, registers
     - setup +18.1 ps SS, hold +30.4 ps SS and +12.6 ps FF; across tile
       boundaries at least +27.8 ps (FF hold, tile to top) and +116.6 ps (SS
       setup, top to tile)
   * - Flat timing, ports
     - setup +1.7 ps (``egress_ready``) and +83.5 ps (``egress_valid``) at SS;
       hold +12.7 ps (``s_axi_wdata[14]``) and +29.3 ps (``egress_data[26]``)
       at FF; both modes pass
   * - Skew across the hierarchy
     - 53.3 ps (top's registers 630.9 to 684.2 ps, tiles' 651.4 to 680.8 ps),
       at most 100 ps
   * - Neighbouring tile clock pins
     - 11.2 ps, at most 30 ps
   * - Layout targets
     - SLVT 0.0%; channels 5.39 to 5.44 um, no cells; regions 52.1%, 21.2% and
       56.4% after placement; register file slack by port R0 +539.0, R1
       +191.1, R2 +442.2, W0 +586.1, W1 +35.7, W2 +259.2 ps
   * - Floorplan and scan check of the top
     - pass: west 52.1%, spine channel 21.2% (at most 60%), east 56.4%; 39.7%
       over all rows, a figure only; every other item passes
   * - Scan shift simulation
     - all 64 top chains and each tile's 3 shift
   * - Four-state reset checks, bound testbench checks
     - pass
   * - M4 spacing at the SRAMs' pins
     - 350 M4.S.2 markers, all in the SRAMs' pin gaps, none elsewhere
   * - Twins (damaged inputs)
     - each check's twin fails on its damaged input

What stays open
---------------

* ``fantail_kva:drc`` (``tool:``): the kit's SRAM abstract draws its signal
  pins 24 nm from its own M4 supply straps, which the deck marks as M4.S.2 in
  every layout that places it (runs R16 and R18, and again with sign-off
  version 1.6d). The top is therefore SIGNOFF OPEN, not signed off.
* Setup at the top is +4.8 ps at SS, on an input port path whose budget counts
  from the mean clock arrival; the flat reference gives the same path +1.7 ps.
