R7: top clock tree and global route
===================================

The top was taken on from the placement of R6 (setup WNS +7.8 ps at SS)
through the clock trees, timing repair and global routing on M2 to M7, with the
tile views of R5 frozen. The clock tree stage closes setup and hold at both
corners. The route stage stops before the detailed route, because one path
group misses setup by 34 ps on the global routes and the global route leaves
overflow against its reserve. Figures are at SS with OCV and uncertainty in,
and hold is given at SS and FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS SS / FF (ps)
     - Overflow
     - DRC
     - Cells, area (um2)
     - Run time
   * - R6
     - placement
     - +7.8
     - 0
     - not run
     - not run
     - not run
     - 92,573, 16,889.6
     - 2 min
   * - c1
     - clock tree, tiles on the register tree
     - +0.3
     - 0
     - +12.7 / +10.0
     - not run
     - not run
     - 106,548, 18,103.9
     - 1 min 8 s
   * - c2
     - clock tree, tiles on a tree of their own
     - 0.0
     - 0
     - +19.3 / +9.7
     - not run
     - not run
     - 104,816, 17,980.5
     - 1 min 40 s
   * - g1, g2
     - global route, stopped in ``repair_design``
     - not reached
     - not reached
     - not reached
     - 44,082
     - not run
     - 104,816, 17,980.5
     - 8 min, 2.5 min
   * - g3
     - global route, one repair round
     - -82.6
     - -3,104.5
     - +29.6 / -12.4
     - 42,744
     - not run
     - 113,170, 18,866.8
     - 2 min 46 s
   * - g4
     - global route, two repair rounds
     - -33.9
     - -330.9
     - +28.4 / +6.7
     - 40,095
     - not run
     - 115,747, 19,135.0
     - 3 min 59 s

Overflow is counted against the capacity left after the 25% reserve on each
layer. In every run no gcell edge was short of free tracks.

Clock tree
----------

The five SRAMs' clock pins are taken off ``clk`` before the tree is built and
each is joined afterwards to the leaf net of the nearest register that reaches
the ``clk`` pin through buffers alone, so no SRAM is clocked behind a clock
gate. The tiles' timing views give a clock insertion delay of 260 to 371 ps at
SS (``min_clock_tree_path`` and ``max_clock_tree_path``).

In c1 the tiles stayed on ``clk`` with the registers. The tree builder
balanced them against their insertion delay by delaying the registers, which
the timer reads at 771 to 821 ps at SS, with the tile pins at 443 to 457 ps.
In c2 the tiles' pins are taken off ``clk`` too and get a tree of their own
under a buffer beside the ``clk`` pin, built after the register trees. The
register latency fell by about 90 ps and the tile pins stand together::

  [INFO CTS-0901]  Latency 638.0 - 661.9 ps, skew 24.0 ps, largest slew at a register 59.8 ps
  [INFO CTS-0901]  Latency 214.9 - 215.6 ps, skew 0.6 ps, largest slew at a register 11.7 ps
  cts: tile clock pins at 341.2 to 341.9 ps, 0.4 ps at most between neighbours

At SS the timer reads the top's registers at 682 to 727 ps (median 689 ps)
and the tile pins at 342 ps, so the tiles' own 295 to 371 ps bring their
registers to within about 40 ps of the top's. The SRAMs are clocked at about
710 ps. The step between neighbouring tiles' clock
pins is 0.4 ps against the limit of 30 ps (11.1 ps in c1). Hold repair with
``scan_en`` free added 10,297 buffers in c2, against 12,447 in c1.

The ``axi_clk`` tree reaches the register block at 452 ps at SS, some 240 ps
before ``clk`` reaches the core's registers. The builder did not delay it to
match, and the 46 crossing endpoints of up to -207 ps of hold were padded by
repair instead.

With the tree built, the port budgets take a register clock pin as their
reference, and the timer then lists the 16 unread inputs ``s_axi_wdata[31:16]``
as unconstrained endpoints. The clock tree and finish scripts pass over inputs
that drive nothing and fail on any other untimed endpoint.

Global route
------------

The global route itself converges in about 90 s with 30% of the tracks in
use. Its demand is over the 25% reserve on 34,000 gcell edges. Of the
congestion report's entries, 8,607 lie in the spine channel (y = 69.7 to
80.5 um), 8,058 over the spine edge of the southern tile row and 2,312 over the
northern one, and none further out. The router reports up to 132% of what
the detailed route can fill::

  Total         10235494       3092793           30.22%            10 /  5 / 44082
  [INFO GRT-9011] Tightest area (377.3, 66.1) (379.6, 68.4) um: 132% of what
    detailed routing can fill; 7.9% of the die is above 100%.

In g1 and g2, ``repair_design`` on the global routes had not finished its
first pass after 8 and 2.5 minutes, inside an incremental session and outside
one, and both runs were stopped. It is now left out after the global route,
since the clock tree stage leaves no slew, load or fan-out miss
(``report_check_types``). Setup then repairs and a full global
route follows each round.

On the first global routes setup falls from 0.0 to -347.7 ps (TNS -43,424 ps).
The long wires read far slower than on the placement's estimate, and the
``clk`` tree's upper levels take 130 to 165 ps a stage, which leaves up to
150 ps of skew between the middle and the west region. Two rounds of repair
and rerouting bring setup back to -33.9 ps (TNS -330.9 ps). Every one of the
31 failing endpoints ends in the sequencer's drain state and starts at
``u_egress.heads_held``, which crosses the die from the east region to the
west in one cycle behind twelve BUFx12f repeaters::

  u_egress.heads_held[0]$_SDFF_PP0_/CLK     793.94
  ... load_slew37819 to load_slew37818 (12 x BUFx12f)   975.20 to 1500.91
  u_sequencer.drain_heads[0]$_SDFFE_PP0P_/D  1629.42
  slack (VIOLATED)                             -33.93

Hold repair on the global routes added another 10,931 buffers, 8,134 of them
in the first round, so the die now holds 115,747 cells at 60.7% of the rows.
A third round of setup repair gained nothing and had not ended after 9
minutes, so it was stopped and the script keeps two rounds. The route script then stops on
purpose ahead of the detailed route, since setup misses by more than 2% of the
period::

  Error: route.tcl, 53 route: setup -33.9 ps and hold 6.7 ps after global route,
    too far off for the detailed route

The path needs a register stage on its way west, like the other signals that
cross the die, or the drain logic placed beside the egress. Neither is a
layout change. The spine channel's congestion, up to 134% of what the
detailed route can fill near x = 800 um, has to come down before the detailed
route as well, for example with fewer hold buffers in the channel.

Not checked
-----------

The detailed route, antennas, fill, extraction, the GDS and sign-off were not
run, so ``finish.tcl`` and the GDS rule are untested. The platform holds no
layout of ``fakeram_256x64``, and the GDS merge fails on a cell without one, so
the GDS rule cannot pass as the merge stands. The ``axi_clk`` tree is not
balanced against ``clk``. The clock skew across the hierarchy was read from the
tree builder and the tile pins only, with no flat timing of the tiles' own
registers. Timing of the shift mode was not run beyond hold repair with
``scan_en`` free.
