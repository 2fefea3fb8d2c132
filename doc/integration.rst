=======================
Fantail-KVA integration
=======================

Fantail-KVA is a hard block of 972.4 x 163.1 um in ASAP7 that you place in the
chip as one macro. It runs its core on ``clk`` at 937 ps and its register block
on ``axi_clk`` at twice that period. Inside, sixteen copies of the hardened
tile ``kva_tile`` stand in two rows between a west region with the five SRAMs
and an east region with the output side. These notes give what you receive, how
the block connects to the chip and what it expects of its surroundings. The
ports, registers and cycle behaviour are given in the interface specification,
and the internal design in the specification.

The top's final run is R29, one ``make signoff`` from a clean checkout of
commit 51808ec, which built the tile and the top, applied the header error ECO
and ran the sign-off of all three. The top's RTL changed in commit e2dd2d2, so
the top was built again from synthesis with its floorplan, grid and pin scripts
unchanged. The floorplan sizes the west and east regions from the synthesized
logic, and the pins and scan chains follow the placement, so the outline, pin
offsets, channel widths and chain lengths are R29's, like the clock, timing,
IR drop and power figures of the top. The grid figures were read from R18's
layout and hold for R29. The tile did not change. Its final layout is the same
file as in R25 and R27, and its figures are R25's. The sign-off verdict of both
levels and of the ECO is given in the README.


Outline and orientation
=======================

.. figure:: images/fantail_kva_routed.png
   :width: 100%

   The routed block in R0, run R29. The SRAMs stand in the west region, the
   two tile rows lie north and south of the spine channel, and the east region
   holds the output side.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Outline
     - 972.432 x 163.080 um, 158,584 um2 (R29). Sign-off holds the die to at
       most 159,000 um2.
   * - Origin
     - Lower-left corner in R0. Every offset in these notes counts from it.
   * - Orientation of the views
     - R0: ingress west, egress east, AXI4-Lite and clocks north, scan south.
   * - Signal layers
     - M2 to M7. Pins on M4 (west and east edges) and M5 (north and south).
   * - Supply layers
     - M1, M2 and M5 in the regions, M8 and M9 over the whole block. The M9
       straps are the power pins.
   * - Supply domains
     - One, ``VDD`` and ``VSS``, with no power switch.

Place the block so that the chip's stream source lies on the ingress side and
its sink on the egress side, because each stream's pins sit beside the units
that serve them. The sides in these notes are those of R0, and a mirrored
placement swaps them.

The block places its own tiles, and these rules hold for any change of its
floorplan. Row 0 (tiles 0 to 7) lies at the south in R0 and row 1 (tiles 8 to
15) at the north in MX, so both spine edges face the spine channel and the
chain pins stay west and east. The channel between neighbouring tiles of a row
is at most 12 um wide and holds no cells. In R29 it is 5.394 um wide, and
5.442 um between tiles 2 and 3 and between tiles 10 and 11. It carries the 35
chain wires straight across on M4. The tiles route on M2 to M5 and block
M1 to M5, so top signals cross the tiles on M6 and M7 only. The tile's power
pins are its M5 straps, which the top reaches from its M8 straps through via
stacks.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Source and relationship
   * - ``clk``
     - 937 ps
     - Core clock, 1.0669 GHz.
   * - ``axi_clk``
     - 1874 ps
     - The chip clock controller's divide-by-2 of ``clk``, with a rising edge
       on every second rising edge of ``clk``.

The two clocks must come from one source with their rising edges aligned at the
block's pins. The block times every path between the domains as a single-cycle
``clk`` path and has no synchronizer between them, so your clock tree must
balance ``axi_clk`` against ``clk`` at the block's pins. Both clock pins sit in
the middle of the north edge. In ``shift`` both clocks run at 10 ns (100 MHz).

Inside the block the ``clk`` tree runs from the pin along the spine channel,
with short branches into the west and east regions. The tiles' clock pins hang
on a small tree of their own under a buffer amid the tiles. That tree is built
first, and the builder of the register tree then takes its root as one of its
sinks and balances it against the top's registers, counting the tiles'
insertion delay from their timing models. The clock tree stage may put a chain
of two buffers beside each branch of the register tree to clock the top's
registers later, to meet the tiles'. In R29 the tiles' registers come 0.6 ps
after the top's on the estimated wires, every chain would leave them more than
30 ps early, and it puts none. Each SRAM is clocked by a buffer of its own.
After routing, the ECO stage pads any branch of the tiles' tree whose tiles are
clocked more than 10 ps before the latest at SS, with the buffer that brings it
closest, so that neighbouring tiles stay close. In R29 it pads the branch of
tiles 4, 5, 12 and 13, which came 33.9 ps early, with a ``BUFx2_ASAP7_75t_R``.
The ``axi_clk`` tree serves only the register block, behind a chain of 12
BUFx4f buffers at its root that clocks its registers at the mean latency of the
``clk`` registers.

The insertion delay is the latency from a clock pin to the clock pins of the
block's registers, tiles included and SRAMs left out. Balance the chip's tree
against its mean over every register. The port budgets count from the mean of
the top's own registers (section Budgets). The specification limits the spread of the ``clk`` latency
across the hierarchy to 100 ps, and the step between neighbouring tiles' clock
pins to 15 ps. The tiles' clock pins are measured at the first buffer inside
each tile.

.. list-table:: Clock latency in R29
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - SS
     - FF
   * - ``clk``, every register
     - 492.5 to 520.9 ps
     - 287.5 to 335.6 ps
   * - ``clk``, the top's own registers
     - 492.5 to 520.9 ps, mean 502.8 ps
     - 302.7 to 335.6 ps, mean 315.7 ps
   * - ``clk``, the tiles' registers
     - 496.0 to 515.6 ps
     - 287.5 to 321.5 ps
   * - ``clk``, the tiles' clock pins
     - 277.7 to 283.9 ps
     - 161.0 to 181.0 ps
   * - ``clk`` spread
     - 28.5 ps
     - 48.1 ps
   * - Largest step between neighbouring tiles' clock pins
     - 5.2 ps (tiles 13 and 14)
     - 18.9 ps (tiles 5 and 6, 13 and 14)
   * - ``axi_clk``, every register
     - 496.3 to 498.3 ps, mean 497.5 ps
     - 306.6 to 308.8 ps, mean 308.0 ps

At SS every figure is within its limit. At FF the step between tiles 5 and 6
and between tiles 13 and 14 is 3.9 ps over the 15 ps limit, since the pad on
the branch of tiles 4, 5, 12 and 13 is chosen at SS. The flat timing check
still finds at least +99.2 ps of hold between neighbouring tiles at FF. The
``axi_clk`` registers are clocked 5.3 ps (SS) and 7.7 ps (FF) ahead of the mean
of the top's own ``clk`` registers. The figures are the skew check's, the mean
of the early and late arrival, on the layout of R29 (SS in the run, FF by the
same script on a build with the same final layout).


Ports
=====

Pins
----

Every signal pin is a rectangle 24 nm wide that reaches 84 nm in from the die
edge. Offsets give the pin's centre, along y on the west and east edges and
along x on the north and south edges. The bits of a bus are not in order along
their edge, and the LEF abstract gives the place of every pin. The pins are
placed at the placement stage by the cells that they serve, at least 0.24 um
(five tracks) apart, and the top's own scan ports (bits 48 to 63) are placed
beside the first and last flops of their chains, so the offsets move with the
layout. Those scan ports can stand closer to their neighbours. In R29
``scan_out[51]`` is 0.144 um from ``scan_in[52]``. The offsets below are read
from R29's final layout.

.. list-table::
   :header-rows: 1
   :widths: 16 34 10 8 32

   * - Interface
     - Pins
     - Side
     - Layer
     - Offset (um)
   * - Ingress
     - ``ingress_valid``, ``ingress_first``, ``ingress_data[127:0]``,
       ``ingress_ready`` (131)
     - west
     - M4
     - 60.972 to 153.612
   * - Egress
     - ``egress_valid``, ``egress_ready``, ``egress_first``,
       ``egress_last``, ``egress_data[255:0]`` (260)
     - east
     - M4
     - 2.172 to 113.772
   * - AXI4-Lite
     - ``s_axi_*`` (106)
     - north
     - M5
     - 2.172 to 144.492, above the west region
   * - Clocks
     - ``axi_clk``, ``clk``
     - north
     - M5
     - 476.412, 476.892
   * - Resets
     - ``axi_rst_n``, ``rst_n``
     - north
     - M5
     - 476.652, 496.092
   * - Scan control
     - ``scan_mode``, ``scan_en``
     - south
     - M5
     - 336.492, 367.452
   * - Scan chains
     - ``scan_in[63:0]``, ``scan_out[63:0]``
     - south
     - M5
     - ``scan_in`` 4.764 to 959.676, ``scan_out`` 17.340 to 969.420
   * - Power
     - ``VSS`` and ``VDD``, 39 straps each, 3.2 um wide, running north to
       south from y = 2.151 to 160.929
     - over the block
     - M9
     - ``VSS`` centred at 6.16 + 25.2 k, ``VDD`` at 10.96 + 25.2 k
       (k = 0 to 38)

Budgets
-------

Every functional port is timed against the mean arrival of its clock at the
top's own registers, not against the clock pin. The constraints count from that
mean at every corner once the tree is built, and the budgets below are the
share of the period that the chip's side of the path may take, for input and
output delay alike. The least delay outside is 0 on every port, so an input
must not change before the clock reaches the top's registers. To get the full
budget, clock the chip's registers that talk to the block with about the
latency of the top's own registers (section Clocks).

.. list-table::
   :header-rows: 1
   :widths: 22 22 28 28

   * - Interface
     - Clock
     - Budget outside, ``func``
     - Budget outside, ``shift``
   * - Ingress
     - ``clk``
     - 420 ps
     - 420 ps
   * - Egress
     - ``clk``
     - 375 ps
     - 375 ps
   * - AXI4-Lite
     - ``axi_clk``
     - 940 ps
     - 940 ps
   * - ``scan_en``, ``scan_mode``
     - ``clk``
     - 374.8 ps (40% of the period)
     - 4 ns
   * - ``scan_in``, ``scan_out``
     - ``clk``, ``axi_clk`` for bit 63
     - 10% of the period (93.7 ps, and 187.4 ps for bit 63)
     - 4 ns (40% of the period)

The reset pins have no budget. Inside, each is bounded to one period of its
clock, without hold checks. The scan ports get only 10% in ``func`` because the
chains carry nothing there. ``scan_en`` and ``scan_mode`` are held constant in
each mode, so their budgets bound only the wire. The constraints drive every
input from a ``BUFx2_ASAP7_75t_R`` and load the stream and scan outputs with 5
fF and the AXI outputs with 10 fF. Drive the block's inputs no more weakly and
load its outputs no more heavily than that.

The tiles' registers are clocked 1.0 ps earlier than the top's own at SS on
average (R29, the ECO stage's figure), and the clock tree stage adds no delay
to the top's register tree (specification, section Clock tree). The flat timing
check judges the port paths too, with the tiles' netlists in place of their
models, so its mean is taken over every register of the block. On that
reference R29 gives these worst port paths in ``func``:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - Worst input path, slack
     - Worst output path, slack
   * - SS setup
     - +63.3 ps, ``egress_ready`` to the egress's queue fill register
     - +88.2 ps, from the east reset register to ``egress_valid``
   * - FF hold
     - +8.6 ps, ``egress_ready`` to the egress's ``egress_last`` register
     - +27.9 ps, from a sequencer probability register to ``scan_out[55]``

In ``shift`` the worst paths at FF hold are the same, at the same slack. The
flat timing check holds the port paths to 10 ps of setup at SS. Sign-off times
the ports against the top's own registers, as the constraints intend.


Resets
======

``rst_n`` resets the ``clk`` domain (the core and the tiles) and ``axi_rst_n``
the ``axi_clk`` domain (the register block). Both are active low and
asynchronous, and you may assert and release them at any time. Each pin passes
a four-stage synchronizer inside the block, so the chip needs no synchronizer
of its own, and the ports change only just after an edge of their own clock.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Pin
     - While asserted
     - After release
   * - ``rst_n``
     - Every sequence in flight is discarded and an output message in flight
       is cut short. The registers keep their contents. ``ingress_ready`` and
       ``egress_valid`` are low after the fourth ``clk`` edge.
     - The reset reaches the tiles through a four-stage pipeline, and the core
       stays in reset until the pipeline has refilled. The first beat can be
       taken at the eleventh ``clk`` edge, and it must be a header.
   * - ``axi_rst_n``
     - Every register returns to its reset value, and the AXI transaction in
       flight is dropped without a response. The core keeps running. The AXI
       ready and valid outputs are low after the second ``axi_clk`` edge.
     - The first request can be accepted at the sixth ``axi_clk`` edge.

Edges count from the first rising edge of the domain's clock after the pin
falls or rises. The cycles are given in full in the interface specification,
section Resets at the ports. With ``scan_mode`` at 1 the pins drive the reset
nets directly, and you must hold both high while shifting.


Scan
====

The block has full scan with 64 chains, one ``scan_in`` and one ``scan_out``
bit per chain on the south edge. Each chain holds flops of one clock domain.
The eight synchronizer stages are the only flops outside the chains. The
allocation is given in the specification, section Scan.

.. list-table::
   :header-rows: 1
   :widths: 26 16 26 32

   * - ``scan_in`` and ``scan_out`` bits
     - Clock
     - Chains
     - Flops per chain (R29)
   * - 3k to 3k + 2 (k = 0 to 15)
     - ``clk``
     - 48, three in tile k
     - 1,489
   * - 48 to 62
     - ``clk``
     - 15, the top's own logic
     - 1,904 to 1,911
   * - 63
     - ``axi_clk``
     - 1, the register block
     - 124

At the shift clock of 10 ns (100 MHz) on both clocks, the longest chain loads
in 1,911 cycles, 19.11 us (R29).

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Mode
     - ``scan_en``, ``scan_mode``
     - Use
   * - ``func``
     - 0, 0
     - Normal operation. Both pins must be held at 0.
   * - ``shift``
     - 1, 1
     - Shifting at 10 ns on both clocks. Hold ``rst_n`` and ``axi_rst_n``
       high.
   * - Capture
     - 0, 1
     - One functional edge with the reset pins acting directly on the reset
       nets. It has no timing mode of its own.

``scan_en`` forces every clock gate on and selects the scan input of every scan
flop.


Power
=====

Grid and bumps
--------------

The block's grid ends in a mesh over its whole area, of 0.64 um M8 straps (east
to west) in pairs every 3.6 um and 3.2 um M9 straps (north to south) in pairs
every 25.2 um (R18). The M9 straps are its power pins (section Ports), and the
chip's supply reaches them from above. The block is fed from flip-chip bumps
over its area, and its IR-drop analysis assumes the following bump plan.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bump row (y, um)
     - ``VDD`` bump centres (x, um)
     - ``VSS`` bump centres (x, um)
   * - 31.14
     - 10.96 + 50.4 k (k = 0 to 19)
     - 31.36 + 50.4 k (k = 0 to 18)
   * - 81.54
     - 36.16 + 50.4 k (k = 0 to 18)
     - 6.16 + 50.4 k (k = 0 to 19)
   * - 131.94
     - 10.96 + 50.4 k (k = 0 to 19)
     - 31.36 + 50.4 k (k = 0 to 18)

The pads are 16 um across. Along a row the rails alternate from one M9 pair to
the next, and the pattern shifts by one pair from row to row, so each rail has
a bump every 50.4 um in both directions and every pad lands on a strap of its
own rail. That gives 59 ``VDD`` and 58 ``VSS`` bumps. The analysis feeds each
bump into its strap at three points, at the bump's y and 5.33 um above and
below it. ``scripts/power_sources.py`` writes these points from the routed top
into ``signoff/fantail_kva.bumps.toml``, and it takes the bump pitch and pad
size as options. A chip whose bumps over the block follow another plan needs
the points written again for that plan and the IR drop analysed again.

IR drop
-------

The static IR drop budget is 3% per rail, divided as 1.0% in the tile and 2.0%
at the top, because the drops of the two levels add.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Level
     - Budget
     - Static IR drop
   * - ``kva_tile``
     - 1.0%
     - 0.24% (sign-off run R25)
   * - ``fantail_kva``
     - 2.0%
     - ``VDD`` 1.20%, ``VSS`` 1.14% (sign-off run R29)

The top's figures are an estimate, since each SRAM is taken at 6 mW and the
tiles at the power of their own run. The worst drop of R29 lies at the SRAMs
of the page buffer in the west region, and on ``VDD`` the leaf buffers of the
``clk`` tree beside them are 0.05 points lower. The SRAMs' 6 mW stays an
estimate until the design has a power analysis that covers them.

Power at the workload
---------------------

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - Part
     - Power
     - Run
   * - ``kva_tile``, one copy
     - 9.42 mW on the tile bench's workload
     - sign-off run R25
   * - ``kva_tile``, all 16 copies
     - 150.7 mW
     - sign-off run R25
   * - ``fakeram_256x64``, one copy
     - 6 mW, assumed
     - Specification estimate
   * - ``fantail_kva``, whole block
     - 259.3 mW at TT, with each tile at its own run's 9.42 mW; the SRAMs'
       share is an estimate, since their Liberty has a typical view only
     - sign-off run R29


Keep-outs
=========

The block has signal wires on M2 to M7 and its grid on M8 and M9 over its whole
outline, so route nothing of the chip across it and place nothing inside it.
Reach the signal pins from outside the outline on the pin's own layer, M4 on
the west and east edges and M5 on the north and south edges. Only the chip's
supply connects from above, to the M9 straps, through bumps placed as in
section Power.

The keep-outs inside the block need nothing from the chip. The channels between
tiles hold placement blockages, the SRAMs keep halos, and the outermost 2.16 um
of the outline holds no cells.


Hand-off views
==============

``make handoff`` writes the views that you receive from the final layout of
each level (947 s from a clean checkout of commit c871c49, whose layouts are
R29's, with every check of the views passing) into ``build/handoff/fantail_kva/`` and ``build/handoff/kva_tile/``,
without building the layouts again. Every text view begins with a line that
says it is generated and from what, and nothing there is committed. The tile's
LEF and Liberty are the ones that the top was built with, which are also
committed in ``views/``, where sign-off holds them to the ones built from the
routed tile.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - View
     - ``fantail_kva``
     - ``kva_tile``
   * - GDS
     - ``fantail_kva.gds``, merged with the tiles' GDS and the SRAM's
       abstract, since the kit ships no SRAM layout
     - ``kva_tile.gds``
   * - LEF abstract
     - ``fantail_kva.lef``, with every layer that the block uses obstructed
       over its outline
     - ``kva_tile.lef``
   * - Liberty
     - ``fantail_kva_slow.lib``, ``_typical.lib`` and ``_fast.lib`` (SS, TT
       and FF)
     - ``kva_tile_slow.lib``, ``_typical.lib`` and ``_fast.lib``
   * - Netlist
     - ``fantail_kva.v`` without the physical cells (fill, taps and decaps),
       and ``fantail_kva_physical.v`` with them
     - ``kva_tile.v`` and ``kva_tile_physical.v`` in the same way
   * - SPEF
     - ``fantail_kva.spef``
     - ``kva_tile.spef``
   * - SDC
     - ``fantail_kva_func.sdc`` and ``fantail_kva_shift.sdc``, one plain
       file for each mode, with the clock tree built
     -

ASAP7 has one set of extraction rules, so each level has one SPEF, which serves
every corner. The timing models of each level are written one corner per
session, from constraints that omit the port drivers, because a model would
otherwise count the driver into every arc. The SRAM is the kit's
``fakeram_256x64``, whose only timing view is typical, and the constraints
derate it by 10% instead of 5%.

Register map revision B
-----------------------

Release 1.3 holds two tops. ``build/fantail_kva/`` is the release's top with
register map revision A. ``build/header_error/`` is the same top after the
functional ECO of revision B (``ERROR.OVER_LIMIT`` and ``BAD_LENGTH``, see the
interface specification, section Registers), made on the release's finished
layout with every other cell held in place. ``make
handoff`` writes the ECO revision's views beside the release's, into
``build/handoff/fantail_kva_header_error/``, with the same names and the same
kinds of file. Its LEF is the release's, line for line, and the hand-off
fails if it is not, so a chip that was floorplanned with the release takes
revision B without a change of outline, pins or keep-outs. The outline of R29
is 0.108 um narrower than that of R25 and R27, and most of its pins stand
elsewhere along their edges, so a chip floorplanned with an earlier run needs
R29's LEF. The ECO's netlists, SPEF and Liberty follow the changed register
block, and the ECO's run record gives its timing against the release's.

