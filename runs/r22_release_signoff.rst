R22: release 1.2, the release's top and the header error ECO from a clean checkout
====================================================================================

Commit 4d6fcb5 was cloned afresh, with an empty ``build/``, and built and
signed off by one command::

  make -j3 signoff SIGNOFF_FLAGS=--record

It built both levels of release 1.1 to GDS, applied the header error ECO of
run R21 to the finished top, and ran the tile's, the top's and the ECO's
sign-off one after the other, with the own checks of both tops beside them.
It started at 00:22:06 and ended at 04:00:09, after 13,083 s (3 hours 38
minutes), with make's exit status 0, on the 15-core machine. The top's and
the ECO's sign-off runs took 91 and 90 minutes.

A first start of the same command at 23:44 was lost at 23:55, eight minutes
in, with every other job of the machine, when the session that held it was
restarted; memory had run short beside two sign-off runs on the trial layout
of R21. The second start ran alone but for a CI run in its first half hour.

Release 1.1, rebuilt
--------------------

The tile's and the top's layouts came out bit for bit as in R20 and in the
hand-off run at 6c495b9 (the top's ``final.def`` has the same checksum), so
every figure of the flow is R20's: setup +11.1 ps and hold +30.4 / +12.6 ps at
the end of the top's ECO stage, 117,290 cells after routing.

The tile::

  SIGNOFF PASS kva_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

The top::

  PASS  slack        42 of 42 items passed, 1968 s
  PASS  ir           2 of 2 items passed, 3560 s
  PASS  clocks       16 of 16 items passed, 3921 s
  PASS  routing      6 of 6 items passed, 5171 s
  OPEN  drc          3 of 4 items passed, 5479 s
          fail rule/M4.S.2: 216 of 'Min. horizontal spacing between M4 : 40nm' at (56.10, 113.48) in fantail_kva, ... [open: tool: ...]
  SIGNOFF OPEN fantail_kva (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

with R20's figures to the last digit: setup +4.8 ps at SS (``egress_ready``),
hold +12.6 ps at FF, static IR drop 1.20%, 273.0 mW at TT on the workload,
18,943.7 um2 of cells, mutants 26 of 30 and 17 of 20, and the same 216
M4.S.2 markers at the SRAMs' pin edges.

The header error ECO
--------------------

The ECO of R21 ran on the rebuilt top with the same result as its last trial:
18 registers change their logic and 33 are added, 164 gates are built and 32
outputs of the release's gates are reused, 59 old gates are swept, all 197 new
cells land within 6.3 um of their places in one round of legalization, and 33
gate inputs take a buffered copy of their register or port. Routing left hold
at +8.1 ps at FF on the flow's extraction, and the repair added 13 hold buffers
and resized 5 cells to take it to +12.6 ps. The script counts 210 cells added,
59 removed, 5 resized, none moved, and 406 nets routed again.

.. list-table::
   :header-rows: 1

   * - Path (flow's extraction)
     - Release
     - ECO
   * - Setup WNS at SS, ``egress_ready`` to ``u_egress.heads_held[0]``
     - +11.1 ps
     - +11.1 ps
   * - Hold WNS at FF, ``u_axi_reset_sync`` stages 3 to 4
     - +12.6 ps
     - +12.6 ps
   * - Worst setup through the register block's outputs,
       ``event_recent[3]`` to ``dropped_count[30]``
     - +107.4 ps
     - +99.1 ps
   * - Worst setup through the new cones, ``event_recent[0]`` to
       ``bad_length[9]``
     -
     - +177.4 ps
   * - Worst hold through the new cones, ``s_axi_wdata[3]`` to
       ``error_flags[3]``
     -
     - +23.8 ps

The ECO's sign-off::

  PASS  bench        16 of 16 items passed, 158 s
  PASS  equiv        6 of 6 items passed, 588 s
  PASS  mutants      2 of 2 items passed, 1145 s
  PASS  frozen       7 of 7 items passed, 1176 s
          note: placement: frozen.except allows 59 changes
          note: clock_tree: frozen.except allows 33 changes
  PASS  gatesim      24 of 24 items passed, 1496 s
  PASS  parasitics   3 of 3 items passed, 2009 s
  PASS  slack        42 of 42 items passed, 2040 s
  PASS  ir           2 of 2 items passed, 3282 s
  PASS  clocks       16 of 16 items passed, 3533 s
  PASS  rtl          7 of 7 items passed, 4207 s
  PASS  routing      6 of 6 items passed, 4805 s
  OPEN  drc          3 of 4 items passed, 5393 s
          fail rule/M4.S.2: 216 of 'Min. horizontal spacing between M4 : 40nm' at (56.10, 113.48) in fantail_kva, ... [open: tool: ...]
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF OPEN fantail_kva_header_error (not signed off): 29 passed; open: drc; not applicable: antenna, rebuilt, faults, record

Every check but ``drc`` passed, the frozen items and the ECO's goals among
them. Sign-off counts 210 cells added (bound 248), 59 removed (130), 5 resized,
none moved (0) and 1,000 nets rerouted (1,390). The patched bench passes on the
RTL, on the synthesized netlist and on the ECO's final netlist (gate
simulation, 24 of 24), and the final netlist is proved equal to the patched
netlist (equiv) and to the patched RTL (rtl, with 994 of 93,399 compare points
resting on random cycles, as in the release). Hold is +12.6 ps at FF, static
IR drop 1.21%, power 273.0 mW at TT, the worst register clock pin 34.0 ps at
TT, and coverage 99.4% of lines and 99.1% of branches on the patched copy.

Setup reads +11.0 ps at SS against the release's +4.8 ps, which is not a gain.
The port budgets of the constraints hang on the register nearest the mean
clock arrival, and the ECO's 16 new ``clk`` flops moved that mean by 0.01 ps,
from ``u_dequant...entries_inverted[84]`` to
``gen_spine[1].u_spine.stage_value_data[0][27]``, whose own arrival differs.
The flat reference, which times the ports against every register, reads the
``egress_ready`` path at +3.4 ps against the release's +1.7 ps, so the ECO
gives none of that margin away.

Own checks
----------

Every own check passed on both tops, and each twin failed on its damaged
input.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Check
     - Release's top
     - ECO's top
   * - Flat timing, registers
     - setup +18.1 ps SS, hold +30.4 ps SS and +12.6 ps FF
     - setup +18.1 ps SS, hold +30.3 ps SS and +12.6 ps FF
   * - Flat timing, ports
     - setup +1.7 ps (``egress_ready``) SS, hold +12.7 ps
       (``s_axi_wdata[14]``) FF
     - setup +3.4 ps (``egress_ready``) SS, hold +13.4 ps
       (``s_axi_wdata[14]``) FF
   * - Across tile boundaries
     - at least +28.1 ps (FF hold, tile to top)
     - at least +28.1 ps (FF hold, tile to top)
   * - Skew across the hierarchy, ``axi_clk`` spread
     - 53.3 ps, 1.7 ps
     - 53.5 ps, 3.2 ps (the new ``bad_length`` flops are on the tree)
   * - Neighbouring tile clock pins
     - 11.2 ps
     - 11.1 ps
   * - Layout targets
     - SLVT 0.0%, channels 5.39 to 5.44 um
     - SLVT 0.0% (0 of 117,441 cells), channels 5.39 to 5.44 um
   * - Scan shift simulation
     - all 64 chains, chain 63 of 124 flops
     - all 64 chains, chain 63 of 141 flops
   * - Four-state reset checks, bound testbench checks
     - pass
     - pass, on the patched copy
   * - M4 spacing at the SRAMs' pins
     - 350 markers, all in the SRAMs' pin gaps
     - 350 markers, all in the SRAMs' pin gaps

What failed or went unchecked
-----------------------------

* ``fantail_kva:drc`` and ``fantail_kva_header_error:drc`` (``tool:``): the
  same 216 M4.S.2 markers inside the kit's SRAM abstract at both tops; the own
  checks of M4 spacing at the SRAMs' pins stand in and pass on both GDS.
* The hand-off views of release 1.2 (``make handoff``, which now also writes
  the ECO's top and compares its LEF with the release's) were not built in
  this run; the ECO's views were built and checked on an earlier trial
  layout of R21 (every item passing, the LEF equal to the release's), not on
  R22's.
* The local CI run at 4d6fcb5 failed on a race of its own making (see the run
  times); the fix at 9c89245 was not run locally.
* The mutants of the new logic were run by a scratch script outside the
  repository (run R21); the sign-off's own draw holds one mutant of the
  register block.
