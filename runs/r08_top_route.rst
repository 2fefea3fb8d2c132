R8: top global route with the credit stages and a wider spine channel
=====================================================================

The top was taken again from synthesis through placement, the clock trees and
global routing, with the tile views of R5 frozen. The output buffer's head
credit now reaches the sequencer over two register stages, the spine channel is
44 rows (11.88 um) instead of 40, and the route script runs up to three rounds
of repair on the global routes without the finish of setup repair. Figures are
at SS with OCV and uncertainty in, hold at SS and FF, and overflow is counted
against the capacity left after the 25% reserve on each layer.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Place WNS (ps)
     - Clock tree WNS (ps), hold SS / FF (ps)
     - Global route WNS / TNS (ps)
     - Hold SS / FF (ps)
     - Overflow
     - Cells added on the global routes (in the channel)
   * - R7 g4
     - as given
     - +7.8
     - 0.0, +19.3 / +9.7
     - -33.9 / -330.9
     - +28.4 / +6.7
     - 40,095
     - 10,931 hold buffers, place not counted
   * - a
     - credit stages, 40 rows
     - +30.1
     - +7.2, +22.0 / +10.0
     - -178.6 / -6,012.6
     - +15.3 / -10.2
     - 52,280
     - 27,142 (8,868)
   * - b
     - credit stages, 44 rows
     - +12.6
     - -56.1, +13.8 / +0.3
     - -48.5 / -121.2
     - +25.5 / +5.7
     - 35,597
     - 11,405 (2,188)
   * - c
     - as b, three repair rounds
     - +12.6
     - -56.1, +13.8 / +0.3
     - -29.9 / -214.1
     - +24.5 / -1.5
     - 24,675
     - 12,385 (2,374)

Run a first stopped inside setup repair on the global routes: the repair had
reached -23.6 ps and then spent over five minutes in its finish, which works
on misses under 4% of the period, and the run was stopped. The route script
now leaves that finish out (``-skip_last_gasp``), and the figures of a, b and
c come from runs with it left out. Runs b and c share their placement and
clock tree.

Head credit
-----------

In R7 all 31 failing endpoints ran from ``u_egress.heads_held`` in the east
region to the sequencer's drain state in the west, in one cycle. The credit
``head_room`` now passes ``credit_travel[0]`` at two thirds and
``credit_travel[1]`` at a third of the spine channel, in the same point
regions as the message room. The head issue already travelled east over two
stages inside the sequencer, so nothing else of the drain interface crosses
the die in one cycle.

A late credit is safe. Heads are chosen on a 64-cycle grid, and the credit
falls only through the sequencer's own issues, which reach the buffer's count
four cycles after the choice and come back two cycles later. A late credit can
only miss a head freed in the last two cycles and hold the next head back by
one period. The testbench passed with its assertions in, the output buffer's
``!head_issue || head_room`` among them::

  PASS  design       14 of 14 items passed, 18 s
  PASS  bench        16 of 16 items passed, 55 s
  figures: bench_token_cycles_x100=950 bench_switch_cycles=287

In every run since, no path from ``heads_held`` or ``credit_travel`` is among
the reported ones.

Congestion
----------

The tiles block M1 to M5, so the spine buses run along the channel on M2, M4
and M6 alone, while over the tiles only M6 and M7 are free. On the global
routes of a, the congestion report places 8,830 of its first 20,000 entries in
the channel (horizontal) and 8,732 over the spine edges of the tiles
(vertical), and almost none elsewhere. The vertical entries have a capacity of
6 tracks a gcell (M7 alone) and grow toward the tile edge: they are the wires
that leave the channel for M6 over the tiles. Most nets named in and beside
the channel are driven by buffers of the slew and setup repair and span 20 to
120 um, the reach of one spine stage. Overflow by layer:

.. list-table::
   :header-rows: 1

   * - Layer
     - R7 g4
     - a, 40 rows
     - b, 44 rows
     - c, 44 rows, three rounds
   * - M2
     - 5,306
     - 7,127
     - 5,527
     - 2,757
   * - M4
     - 5,170
     - 6,817
     - 5,327
     - 3,471
   * - M6
     - 5,961
     - 9,074
     - 7,230
     - 4,094
   * - M7
     - 23,624
     - 29,207
     - 17,499
     - 14,339

The clock tree stage puts few hold buffers in the channel. In a, its 11,458
hold buffers stood 8,395 in the west region, 2,870 in the east and 283 in the
channel. The cells added on the global routes are another matter: in a, 8,868
of 27,142 stood in the channel, and the first hold misses on the global routes
were at the scan inputs of spine stages (-40.8 ps at FF). After the first
round of a, with the channel and the west region crowded, ``room_travel[1]``
reached the ingress behind a chain of 20 small buffers (-384.1 ps). With four
more rows, the first global route of b overflowed by 36,378 tracks against
51,244 in a, and the repair added 11,405 cells, 2,188 of them in the channel::

  [INFO GRT-9011] Tightest area (289.6, 82.1) (291.8, 84.4) um: 124% of what
    detailed routing can fill; 6.5% of the die is above 100%.
  route: 11405 cells added on the global routes, 2188 of them in the spine channel

The floorplan check passes on the placement of b (``keepout/channels`` and
``chains`` included). The clock tree builder drove upper levels of the ``clk``
tree in b with inverters, which the search for a free leaf net for the SRAMs
rejected (0 registers found, and the script stopped). That search now accepts
pairs of inverters, but no gate.

Where it stands
---------------

The route script now takes up to three rounds of repair. With the finish of
setup repair left out, the third round ends and gains: in c it mended the
softmax's crossing stage, which was the worst path of b (-48.5 ps), and the
overflow fell to 24,675 tracks. Setup still misses by more than 2% of the
period, so the script stops ahead of the detailed route::

  global_route: setup WNS -29.9 ps, TNS -214.1 ps at the slow corner
  global_route: hold WNS 24.5 ps at the slow corner, -1.5 ps at the fast corner
  route: 12385 cells added on the global routes, 2374 of them in the spine channel
  Error: route.tcl, 72 route: setup -29.9 ps and hold -1.5 ps after global route,
    too far off for the detailed route

The worst paths of c start at the ``ingress_valid`` port, which already missed
by 56.1 ps after the clock tree of b, and the next group is the normalizer's
divider. Hold misses at FF on a few of the egress data ports and one spine
stage::

  ingress_valid -> u_ingress.token_index[1]                               -29.9
  u_normalize.divide_remainder[4][1][0] -> ...divide_remainder[5][1][25]  -13.2
  u_egress.beat_inverted[77] -> egress_data[77]                  hold FF   -1.5

The global routes still ask for more than the reserve allows: no gcell edge is
short of free tracks, but 4.7% of the die wants more than the detailed route
can fill, up to 125%. The remaining overflow is structural. The spine buses of
both rows carry several hundred bits through every stretch of the channel,
roughly as many as the tracks that the reserve leaves there on M2, M4 and M6,
so the rest of the wiring climbs onto M6 over the tiles through M7 at the tile
edges. A channel of 12 um is the most that the floorplan check allows.
Lowering the reserve on M6 and M7 over the tiles, where no cell pins need it,
would be the next step to try.

Not checked
-----------

The detailed route was not run, because setup misses by more than 2% of the
period after global routing and hold misses at FF. Run c was a route alone on
the clock tree of b, and its third round was seen once, so how much of its
gain holds from one run to the next is not known. Hold buffers were neither
padded nor kept out of the channel, because the clock tree stage puts few
there. Cells added on the global routes were counted by place, not by kind
(hold, slew or setup buffers). The ``ingress_valid`` miss first shows after
the clock tree of b (-56.1 ps) and was not traced to its cause. The congestion
report holds at most 20,000 entries, so the split by place is a sample.
Antennas, extraction, the other corners and sign-off were not run.
