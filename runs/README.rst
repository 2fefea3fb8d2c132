====
Runs
====

Every run that decided something is listed here, failed ones too, with a short
record of its cause and fix. Figures are at the SS corner (0.63 V, 100 C) with
OCV and uncertainty in, unless a column says otherwise. Hold before the clock
tree is shown for information only. Area is the placed standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R1
     - both
     - 45aff6f, 6e0a323
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`r01_first_synthesis`
   * - R2
     - kva_tile
     - 509b4e8
     - global placement
     - +39.9
     - 0
     - -25.7 (no tree)
     - not run
     - not run
     - 3,207.6
     - :doc:`r02_tile_placement`
   * - R3
     - fantail_kva
     - 509b4e8
     - global placement
     - -907
     - -167,860
     - not run
     - not run
     - not run
     - 18,125
     - :doc:`r03_top_placement`
   * - R4
     - kva_tile
     - 1e5cb47
     - global placement
     - +30.9
     - 0
     - -25.0 (no tree)
     - not run
     - not run
     - 3,209.6
     - :doc:`r04_tile_three_chains`
   * - R5
     - kva_tile
     - 8a7d782
     - GDS, full sign-off (SIGNOFF PASS)
     - +30.2
     - 0
     - +9.6 at FF
     - 0
     - 0
     - 3,499.1
     - :doc:`r05_tile_signoff`
   * - R6
     - fantail_kva
     - 0e0644e
     - global placement
     - +7.8
     - 0
     - not run
     - not run
     - not run
     - 16,889.6
     - :doc:`r06_top_closure`
   * - R7
     - fantail_kva
     - see record
     - clock tree (kept); global route tried
     - 0.0 after the tree, -33.9 after global route
     - 0, -330.9
     - +19.3 SS, +9.7 FF after the tree
     - 40,095 (against a 25% reserve)
     - not run
     - 17,980.5
     - :doc:`r07_top_cts_route`
   * - R8
     - fantail_kva
     - see record
     - global route (detailed route not started)
     - -29.9 after global route
     - -214.1
     - +24.5 SS, -1.5 FF
     - 24,675 (against a 25% reserve)
     - not run
     - see record
     - :doc:`r08_top_route`
   * - R9
     - fantail_kva
     - see record
     - GDS; sign-off of timing and layout only
     - -24.2 (flow), slack PASS (sign-off)
     - -138.2 (flow)
     - +26.2 SS, +7.4 FF (flow)
     - 773 (total of the congestion report)
     - 0 (router)
     - see record
     - :doc:`r09_spine_channel`
   * - R10
     - fantail_kva
     - b949d20 (RTL), 251d9d1 (flow)
     - GDS, full sign-off (FAIL)
     - +4.0 (flow), slack PASS (sign-off)
     - 0
     - +18.7 SS, +4.2 FF (flow)
     - 757 (total of the congestion report)
     - 0 (router); deck not finished
     - 19,511.6
     - :doc:`r10_first_top_signoff`
   * - R11
     - kva_tile
     - bc820d6
     - GDS, full sign-off (SIGNOFF PASS, recorded)
     - +25.3
     - 0
     - +9.0 at FF
     - 0
     - 0
     - 3,486.8
     - :doc:`r11_tile_views`
   * - R12
     - fantail_kva
     - a936dd3
     - GDS, full sign-off stopped after 2,656 s (FAIL: electrical, lvs)
     - +10.2 (sign-off)
     - 0
     - +23.8 SS, +8.1 FF (sign-off)
     - 0.0% of the die above capacity
     - 0 (router); deck not run
     - 19,000
     - :doc:`r12_top_grid_signoff`
   * - R13
     - both
     - cf31311
     - GDS, full sign-off of both levels (tile SIGNOFF PASS; top SIGNOFF FAIL: drc, clocks, record)
     - +24.8 (sign-off)
     - 0
     - +24.5 SS, +9.2 FF (sign-off)
     - 0.0% of the die above capacity
     - 0 (router); 1,492 deck markers in 3 rules
     - 18,944
     - :doc:`r13_top_final_signoff`
   * - R14
     - fantail_kva
     - e794262 to d8f6679
     - trials from placement to GDS, partial sign-off
     - +11.4 (flow, bba461f)
     - 0
     - -4.1 FF (sign-off, bba461f), then +11.0 FF (flow)
     - not judged
     - 0 (router)
     - n/a
     - :doc:`r14_clock_skew`
   * - R15
     - fantail_kva
     - e794262 to bba461f
     - trials through routing
     - n/a
     - n/a
     - n/a
     - not judged
     - 0 (router)
     - n/a
     - :doc:`r15_clock_slew`
   * - R16
     - fantail_kva
     - 4506557 (grid)
     - trials to GDS, IR check and deck windows
     - +28.8 (flow)
     - 0
     - +5.5 FF (flow)
     - 2,268 tracks over the reserve
     - 0 (router); no M6.W.2 or M7.W.3 in the windows
     - n/a
     - :doc:`r16_power_grid_drc`
   * - R17
     - fantail_kva
     - 8ee1540
     - sign-off's mutants check, bench runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`r17_top_mutants`
   * - R18
     - both
     - e45fdc7
     - clean checkout to GDS, full sign-off of both levels, own checks, hand-off views (tile SIGNOFF PASS; top SIGNOFF FAIL: clocks and record on stale pending rows, drc open)
     - +16.8 (sign-off)
     - 0
     - +11.4 (sign-off)
     - not judged
     - 0 (router); 216 deck markers in 1 rule, all in the SRAM abstract
     - 19,065
     - :doc:`r18_release_signoff`
   * - R19
     - fantail_kva
     - f173668
     - clock tree to GDS on R18's placement, the register branches' delay chains; flat timing and skew checks
     - +11.1 (flow)
     - 0
     - +12.6 (flow, FF)
     - not judged
     - 0 (router)
     - 18,944
     - :doc:`r19_register_balance`
   * - R20
     - both
     - fed5a6c
     - clean checkout to GDS, full sign-off of both levels, own checks (tile SIGNOFF PASS; top SIGNOFF OPEN: drc alone, pending as tool:)
     - +4.8 (sign-off)
     - 0
     - +12.6 (sign-off)
     - not judged
     - 0 (router); 216 deck markers in 1 rule, all in the SRAM abstract
     - 18,944
     - :doc:`r20_release_signoff`
   * - R21
     - fantail_kva (header error ECO)
     - f67306a, c9e7a48
     - ECO on R20's finished top, ten trials; one group of sign-off checks at a time on the last
     - +11.1 (flow)
     - 0
     - +12.6 (flow, FF)
     - n/a (incremental routing)
     - 0 (router)
     - 18,965
     - :doc:`r21_header_error_eco`
   * - R22
     - both, and the header error ECO
     - 4d6fcb5
     - clean checkout to GDS, ECO, full sign-off of the tile, the top and the ECO, own checks of both tops (tile SIGNOFF PASS; top and ECO SIGNOFF OPEN: drc alone, pending as tool:)
     - +4.8 and +11.0 (sign-off)
     - 0
     - +12.6 and +12.6 (sign-off)
     - not judged
     - 0 (router); 216 deck markers in 1 rule at each top, all in the SRAM abstract
     - 18,944 and 18,965
     - :doc:`r22_release_signoff`
   * - R23
     - both
     - 4d6fcb5 (R22's build)
     - measurement of release 1.2: hold-repair cells by class, clock latency by branch, power by group
     - n/a
     - n/a
     - -60.6 at FF before repair (top ports)
     - n/a
     - n/a
     - 3,531 and 18,944
     - :doc:`r23_recovery_baseline`
   * - R24
     - both
     - a8ec83a to c1df520 (trials T1 to T7)
     - working builds to the finished layout; sign-off's power and slack groups on T2, T3 and T6
     - +15.9 at the top in the flow (T7)
     - 0
     - +13.1 at FF (T7, flat check)
     - 0
     - not run
     - 3,308 and 17,696 (T7)
     - :doc:`r24_recovery_trials`
   * - R25
     - both, and the header error ECO
     - a5f6579
     - clean checkout to GDS, ECO, full sign-off of the tile, the top and the ECO, own checks of both tops (tile SIGNOFF PASS; top SIGNOFF OPEN: drc alone, pending as tool:; ECO SIGNOFF FAIL: gatesim, equiv, rtl)
     - +21.7 and +19.9 (sign-off)
     - 0
     - +13.1 and +13.1 (sign-off)
     - not judged
     - 0 (router); 204 deck markers in 1 rule at each top, all in the SRAM abstract
     - 3,308, 17,696 and 17,718
     - :doc:`r25_release_signoff`
   * - R26
     - both, and the header error ECO
     - 332c3c0
     - clean checkout to GDS, ECO with its clocking fixed, full sign-off of the tile, the top and the ECO, own checks of both tops (tile SIGNOFF PASS; top SIGNOFF OPEN: drc alone, pending as tool:; cut off by a machine shutdown in the ECO's sign-off, after its equiv, gatesim and frozen checks passed)
     - +21.7 and +35.4 (sign-off; the ECO's in the flat check)
     - 0
     - +13.1 and +13.1 (sign-off; the ECO's in the flat check)
     - not judged
     - 0 (router); 204 deck markers in 1 rule at the top, all in the SRAM abstract
     - 3,308 and 17,696
     - :doc:`r26_release_signoff`
   * - R27
     - both, and the header error ECO
     - 18e6465
     - clean checkout to GDS, ECO, full sign-off of the tile, the top and the ECO, own checks of both tops (tile SIGNOFF PASS, its lock check run beside it; top and ECO SIGNOFF OPEN: drc alone, pending as tool:, the ECO's frozen items and goals passing)
     - +21.7 and +19.0 (sign-off)
     - 0
     - +13.1 and +13.1 (sign-off)
     - not judged
     - 0 (router); 204 deck markers in 1 rule at each top, all in the SRAM abstract
     - 3,308, 17,696 and 17,717
     - :doc:`r27_release_signoff`
   * - R28
     - fantail_kva and the header error ECO
     - e2dd2d2 to c871c49
     - development build of the sequencer repair to GDS, ECO trials T1 to T8, rtl and frozen checks; release run stopped at the top's design check (13 bench runs, at most 12)
     - +33.6 and +33.6 (flow)
     - 0
     - +13.4 and +13.4 at FF (flow)
     - not judged
     - not run
     - 17,531 and 17,551
     - :doc:`r28_sequencer_repair`
   * - R29
     - both, and the header error ECO
     - 51808ec
     - clean checkout to GDS, ECO, full sign-off of the tile, the top and the ECO, own checks of both tops (tile SIGNOFF PASS; top and ECO SIGNOFF OPEN: drc alone, pending as tool:, the ECO's frozen items and goals passing)
     - +38.2 and +38.2 (sign-off)
     - 0
     - +13.4 and +13.4 (sign-off)
     - not judged
     - 0 (router); 216 deck markers in 1 rule at each top, all in the SRAM abstract
     - 3,308, 17,530 and 17,551
     - :doc:`r29_release_signoff`

Run times of the release
------------------------

Each from a clean clone with an empty ``build/``, on the 15-core machine with
other work running beside them:

.. list-table::
   :header-rows: 1

   * - Command
     - Time
   * - ``.ci/run`` (``make -j3 ci``, empty ``HOME``), at cd78f9d, after run R29 with nothing beside it
     - 964 s
   * - ``make -j3 signoff SIGNOFF_FLAGS=--record`` (run R29), at 51808ec, with the header error ECO and its sign-off (make exit 0)
     - 5,226 s
   * - ``make -j2 handoff``, at c871c49 (the layout inputs of 51808ec), beside runs R28 and R29, every hand-off check passing
     - 947 s
   * - ``make -j3 signoff SIGNOFF_FLAGS=--record`` (run R28), at c871c49: stopped after the top's design check failed (13 bench runs)
     - none
   * - ``make -j3 signoff SIGNOFF_FLAGS=--record`` (run R27), at 18e6465, with the header error ECO and its sign-off (make exit 0)
     - 8,214 s
   * - ``make -j2 handoff``, at 18e6465 (release 1.3), beside run R27, every hand-off check passing
     - 1,637 s
   * - ``.ci/run`` (``make -j3 ci``, empty ``HOME``), at 18e6465, after run R27 with nothing beside it
     - 704 s
   * - ``make -j3 signoff SIGNOFF_FLAGS=--record`` (run R26), at 332c3c0: cut off by a machine shutdown in the ECO's sign-off, after more than 2 h 40 min
     - none
   * - ``make -j2 handoff``, at 332c3c0, beside run R26, every hand-off check passing
     - 2,639 s
   * - ``.ci/run`` (``make -j3 ci``, empty ``HOME``), the repository's CI at 332c3c0
     - 972 s
   * - ``make -j3 signoff SIGNOFF_FLAGS=--record`` (run R25), at a5f6579, with the header error ECO and its sign-off (make exit 2 on the ECO's sign-off)
     - 11,499 s
   * - ``make -j2 handoff``, at 3902789 (release 1.3's build inputs), every hand-off check passing
     - 2,239 s
   * - ``.ci/run`` (``make -j3 ci``, empty ``HOME``), at 4f6984d
     - 1,004 s
   * - ``make -j3 signoff SIGNOFF_FLAGS=--record`` (run R22), at 4d6fcb5, with the header error ECO and its sign-off
     - 13,083 s
   * - ``.ci/run`` (``make -j2 ci``, empty ``HOME``), at 4d6fcb5: failed, since the tile's scan shift
       simulation started before the tile's netlist existed when the runs went side by side; every other
       step passed (fixed at 9c89245)
     - 1,352 s
   * - ``make -j3 signoff SIGNOFF_FLAGS=--record`` (run R20), at fed5a6c
     - 6,582 s
   * - ``make -j3 signoff SIGNOFF_FLAGS=--record`` (run R18), at e45fdc7
     - 6,299 s
   * - ``make -j2 handoff``, at 6c495b9 (release 1.1), every hand-off check passing
     - 1,364 s
   * - ``make handoff``, at e45fdc7
     - 1,552 s
   * - ``.ci/run`` (``make ci``, empty ``HOME``), at 5ed598d
     - 898 s
   * - ``.ci/run`` (``make ci``, empty ``HOME``), at 6476972
     - 1,498 s
