R26: release 1.3 again from a clean checkout, cut off in the ECO's sign-off
===========================================================================

Run R25 signed off release 1.3's tile and top, but the header error ECO's top
failed its equivalence, RTL and gate simulation checks, because the ECO hung
nine new registers on gated clock leaves. The ECO script was fixed at commit
4f6984d. This run repeats the one-command release run with the fix: commit
332c3c0 was cloned afresh, with an empty ``build/``, into a folder from which
the specification's lock is reachable, and built and signed off by::

  make -j3 signoff SIGNOFF_FLAGS=--record

It started at 10:33:16 on the 15-core machine. Beside it, a second clean clone
of the same commit ran ``make -j2 handoff`` (section Hand-off views). The
machine was shut down after 13:16, while the header error ECO's sign-off was
still running, and the run, its log and its build went with it; make never
exited, and the run wrote no rows to ``runs/signoff.csv``. The figures below
were read from the run's log and reports before the shutdown. Run R27 repeats
the whole run at commit 18e6465 (:doc:`r27_release_signoff`).

Commit 332c3c0 differs from R25's a5f6579 in the ECO script, the ECO's
``[frozen]`` exceptions and size goals (derived at 3902789 on release 1.3's
base) and documents. No input of the two levels' layouts changed, and both
levels' ``final.def`` are the same files as R25's (same checksums), so every
figure of the tile and the top below equals R25's.

The tile
--------

::

  PASS  lock         3 of 3 items passed, 3 s
  PASS  slack        30 of 30 items passed, 207 s
  PASS  drc          3 of 3 items passed, 686 s
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF PASS kva_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

The lock check ran in the run this time (R25 ran it separately). Setup +30.2 ps
at SS, hold +14.8 ps at FF, 3,307.7 um2 of cells, 9.418 mW at TT on the
workload, as in R25.

The top
-------

::

  PASS  slack        42 of 42 items passed, 3265 s
  PASS  power        4 of 4 items passed, 3287 s
  PASS  clocks       16 of 16 items passed, 4915 s
  PASS  ir           2 of 2 items passed, 5599 s
  OPEN  drc          3 of 4 items passed, 5691 s
          fail rule/M4.S.2: 204 of 'Min. horizontal spacing between M4 : 40nm' at (56.21, 101.58) in fantail_kva, ... [open: tool: ...]
          note: the deck ran on 334 of the die's 1666 windows; --seed draws others
  PASS  routing      6 of 6 items passed, 6012 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  lock         2 of 2 items passed, 1 s
  SIGNOFF OPEN fantail_kva (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record

Figures as in R25: cell area 17,696 um2, power 260.41 mW, setup +21.7 ps at SS
(``func``), hold +13.1 ps at FF, 70,616 cells synthesized. The pending DRC row
was tried again: the deck's verdict is unchanged (204 M4.S.2 markers in the
sampled windows, all at the SRAM abstract's pin edges), so the row stays.

The header error ECO
--------------------

The ECO script placed its 33 new registers on free clock nets (17 on
``axi_clk``, 16 on ``clk``) and changed the routed top by 214 added, 62
removed, 57 resized and 0 moved cells, routing 521 nets. Its ``final.def``
is the same file as trial T7's ECO.

Sign-off of ``fantail_kva_header_error`` started at about 12:44. By 13:16 these
checks had passed: lock, size, structure, design, bench (16 of 16), coverage,
crossings, grid, equiv (6 of 6), placement, mutants, gatesim (24 of 24) and
frozen (7 of 7). Of the three checks that failed in R25, equiv and gatesim
passed and rtl had not yet reported. The rtl, slack, power, clocks, ir, drc, routing and
goals checks had not reported when the machine stopped, so this run gives no
verdict on the ECO's top.

Own checks
----------

Every own check of both tops passed in the run, and each twin failed on its
damaged input, with the figures of R25 for the release's top. On the ECO's top:
flat register timing setup +35.4 ps at SS and
hold +13.1 ps at FF in both modes; ports setup +24.7 ps (``ingress_valid``) and
+73.8 ps (``egress_valid``) at SS, at least 10 ps; ports hold +12.1 ps and
+33.8 ps at FF; across tile boundaries at least +39.5 ps of hold at FF. Skew
across the hierarchy 40.0 ps, ``axi_clk`` mean 2.2 ps before ``clk``'s, latest
register clock 566.4 ps, neighbouring tiles' clock pins 7.3 ps apart at most.
Scan shift passes on all 64 chains, the ECO's new flops included; the
four-state reset check and the checks bound inside the patched testbench pass.

The run's own checks are those of commit 332c3c0. Commit 18e6465 then gave the
top's and the ECO's count of hold-repair cells a damaged input of their own
(8,000 added delay cells, twice the top's limit) and ran the late ``clk`` root
and the short port slack on the ECO's top as well. Those new goals were run by
hand on this run's build, from a copy of 18e6465 (``make hold-cells-kva_tile-fails
hold-cells-fantail_kva-fails hold-cells-header_error hold-cells-header_error-fails
skew-header_error-fails flat-timing-header_error-fails``): every twin failed as it
should, and the ECO's top counts 3,584 hold-repair cells against the limit of
4,000 (the release's top 3,589; the ECO's repair swept some with the gates that
it replaced)::

  hold-cells-fantail_kva-fails: the added chain was caught
  hold-cells-header_error: at most 4000 cells, classes in build/checks2/hold_cells_header_error/hold_cells.rpt
  hold-cells-header_error-fails: the added chain was caught
  skew-header_error-fails: the late clock and the late clk root were caught
  flat-timing-header_error-fails: the late clock and the short setup slack on the ports were caught

A first try of the top's twin put its chain in front of the first register of
the database, the reset synchronizer's first stage, whose data pin is tied high;
the count then stopped on 8,000 repair cells on no timed path, not on its limit.
The fault now takes the first scan register that a logic cell drives.

Hand-off views
--------------

``make -j2 handoff`` from a second clean clone of 332c3c0 ran from 10:33:47,
beside the sign-off run, for 2,639 s, exited 0 and passed all 54 of its
read-back checks, the ECO's LEF equal to the release's included. Its layouts
are the same files as this run's (same ``final.def`` checksums at both levels
and for the ECO's top).

What failed or went unchecked
-----------------------------

- The run was cut off: the ECO's rtl, slack, power, clocks, ir, drc, routing
  and goals checks never reported, and the run recorded no rows.
- ``fantail_kva:drc`` and ``fantail_kva_header_error:drc`` stay pending with
  reasons that start with ``tool:``; the own checks ``sram-pins-fantail_kva``
  and ``sram-pins-header_error`` stand in and pass.
- No own check looks at the clocking of the ECO's new registers. In R25 only
  sign-off's equivalence, RTL and gate simulation checks saw the gated clock;
  the ECO's scan shift, flat timing and skew checks passed on it.
- The tile's count of hold-repair cells has 25 cells of margin (975 against
  1,000).
