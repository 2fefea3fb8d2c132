R23: where release 1.2 spends area and power
=============================================

Run R23 measured the finished layouts of release 1.2, the build of the release
run R22 at commit 4d6fcb5, before any change for release 1.3. Three scripts
were run on it, each with release 1.2's constraints and flow settings:

* ``scripts/hold_classes.tcl`` on each level's ``final.odb`` counts the
  hold-repair cells (the repair's ``hold<N>`` cells) by class of path, then
  removes them all and reads the worst hold before repair at FF on placement
  estimates with the scan enable free, as the flow repairs.
* ``scripts/clock_branches.tcl`` reads each level's ``final.odb`` and
  ``final.spef`` at SS and reports the latency of every branch of the trees
  (late arrival over the late derate of 1.05).
* ``scripts/power_groups.py`` splits sign-off's instance power table of R22
  (TT, on the workload) by group. Its groups add up to sign-off's figures to the
  last digit.

A further session counted the scan links that change leaf of the clock tree,
and the links that need hold repair, before and after ordering each chain by
leaf (the procedure later added to the flow, section Fixes).

Hold-repair cells
-----------------

The tile holds 3,773 repair cells (296.3 um2), the top 24,376 (1,978.4 um2).
Both are more than the earlier records suggested (about 2,800 and 11,500),
since those counted one repair step each. A path is counted once, at its
endpoint. "Missing" counts the endpoints that miss hold before repair, against
those that meet it but not the flow's hold margin (16 ps on the tile's global
routes, 10 ps at the top, 10 ps on the extracted wires of both).

.. list-table:: kva_tile
   :header-rows: 1

   * - Class
     - Cells
     - Endpoints
     - Missing
     - Worst hold before repair (ps)
   * - Tile inputs
     - 2,150
     - 391
     - 390
     - -60.4
   * - Scan links
     - 1,410
     - 1,369
     - 1
     - -1.3
   * - Tile internal
     - 213
     - 201
     - 0
     - +11.0

.. list-table:: fantail_kva
   :header-rows: 1

   * - Class
     - Cells
     - Endpoints
     - Missing
     - Worst hold before repair (ps)
   * - Scan links
     - 20,323
     - 13,674
     - 1,116
     - -35.4
   * - Ports
     - 1,480
     - 393
     - 176
     - -60.6
   * - Top internal
     - 1,309
     - 722
     - 13
     - -9.9
   * - SRAM pins
     - 862
     - 317
     - 209
     - -25.2
   * - Tile to top
     - 214
     - 59
     - 0
     - +7.1
   * - Between the two clocks
     - 188
     - 17
     - 17
     - -123.5
   * - Top to tile
     - 0
     - 0
     - 0
     - n/a

The repair used only BUFx2 and BUFx4 (3,046 and 727 in the tile, 17,466 and
6,907 at the top), since the setup script bars every ``*xp*`` cell and with
them the kit's delay cells HB1xp67 to HB4xp67. A tile input needs about 60 ps at
FF (30 ps of budget, 8 ps of uncertainty and the margin), which took chains of
five or six buffers.

Most scan links meet hold before repair and are padded only to the flow's
margin. The slack of a link is set by the clock: two registers on one leaf of
the tree have about +29 ps (38.8 ps from clock to QN at FF, 5.8 ps of hold time,
8 ps of uncertainty), but a link between leaves often captures 15 to 25 ps later
than it launches. The chains are stitched by place after global placement,
before the tree exists, so they change leaf on half of their links:

.. list-table:: Scan links between leaves, and links under the margin
   :header-rows: 1

   * - Level
     - Links between leaves, as stitched
     - Ordered by leaf
     - Links under the margin, as stitched
     - Ordered by leaf
   * - kva_tile (16 ps)
     - 2,232
     - 466
     - 1,263
     - 151
   * - fantail_kva (10 ps)
     - 15,403
     - 7,268
     - 6,797
     - 2,531

At the top the chains are cut into 4,778 runs by the buffers that the design
repair put on the registers' output nets, and the order holds within a run.

Clock latency
-------------

The tile's registers lie at 266.7 to 281.0 ps from its clock pin (mean
272.2 ps). The eleven clock gates hang where a leaf buffer would, four levels
down, and three more levels below each gate build its registers' branch. The
tree balances every other register to them. The path to the latest register::

  clkbuf_0_clk                BUFx6f_ASAP7_75t_R     32.6 ps
  clkbuf_1_0__f_clk           BUFx16f_ASAP7_75t_R    72.0 ps
  clkbuf_2_0__f_clk           BUFx12_ASAP7_75t_R    111.4 ps
  clkbuf_leaf_1_clk           BUFx6f_ASAP7_75t_R    136.0 ps
  u_value_gate.u_icg          ICGx1_ASAP7_75t_R     160.2 ps
  clkbuf_0__02901_            BUFx10_ASAP7_75t_R    200.0 ps
  clkbuf_2_1__f__02901_       BUFx12f_ASAP7_75t_R   237.1 ps
  clkbuf_leaf_3__02901_       BUFx6f_ASAP7_75t_R    278.4 ps

Each stage of RVT buffers takes 35 to 45 ps at SS.

.. list-table:: fantail_kva at SS
   :header-rows: 1

   * - Branch
     - Sinks
     - Min (ps)
     - Mean (ps)
     - Max (ps)
   * - clk registers behind ``clk_register_delay_1``
     - 7,517
     - 673.9
     - 685.8
     - 697.8
   * - clk registers behind ``clk_register_delay_3``
     - 1,848
     - 668.5
     - 676.5
     - 682.1
   * - clk registers behind ``clk_register_delay_5``
     - 19,279
     - 647.0
     - 665.2
     - 686.9
   * - SRAM clock pins
     - 5
     - 665.3
     - 675.5
     - 688.2
   * - Tile clock pins
     - 16
     - 394.3
     - 401.2
     - 406.8
   * - Tile registers (pin and the model's latest path)
     - 16
     - 679.5
     - 687.6
     - 694.0
   * - axi_clk registers
     - 128
     - 425.8
     - 426.6
     - 427.7

``axi_clk``'s registers come 244.7 ps before the mean of ``clk``'s top
registers, because its tree serves 128 registers. The latest register over the
flat design is a top register at 697.8 ps by this measure (684.2 ps by the skew
check's mean of early and late arrival), 13 stages down. The three register
branches each start behind the two buffers that made the top's registers as late
as the tiles' (run R19).

Power
-----

.. list-table:: Power at TT on the workload (mW)
   :header-rows: 1

   * - Group
     - kva_tile
     - fantail_kva
   * - Clock network (buffers and gates)
     - 1.294
     - 8.814
   * - Registers (with their clock pins)
     - 4.792
     - 27.268
   * - Hold-repair cells
     - 1.027
     - 1.214
   * - Other logic
     - 3.163
     - 26.074
   * - SRAMs (Liberty power and the specification's 6 mW each)
     - n/a
     - 45.165
   * - Tiles (16 times the tile's own run)
     - n/a
     - 164.416
   * - Total
     - 10.276
     - 272.951

The hold-repair cells draw a tenth of a tile's power, which comes to 16.4 mW over
the sixteen tiles at the top.

Bounds of release 1.3
---------------------

The bounds are the targets of the release and no looser. They are held where
they are measured:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Held by
   * - Hold-repair cells in each tile
     - at most 1,000
     - ``make hold-cells-kva_tile``
   * - Hold-repair cells at the top
     - at most 4,000
     - ``make hold-cells-fantail_kva``
   * - ``axi_clk`` mean register latency against ``clk``'s, top, SS
     - within 30 ps
     - ``make skew-fantail_kva`` (``skew/axi_clk_mean``)
   * - Latest register clock latency, flat, SS
     - at most 580 ps
     - ``make skew-fantail_kva`` (``skew/latest``)
   * - Step between neighbouring tiles' clock pins
     - at most 15 ps
     - ``make skew-fantail_kva`` (``skew/tiles/*``)
   * - Flat port paths, setup at SS
     - at least +10 ps
     - ``make flat-timing-*`` (``*/setup/inputs``, ``*/setup/outputs``)
   * - Top setup WNS at SS, both modes
     - at least +15 ps
     - goals in the top's sign-off configurations
   * - Cell area
     - tile 3,350 um2, top 18,000 um2
     - goals in each level's sign-off configuration
   * - Power at TT on the workload
     - tile 10.0 mW, top 268 mW
     - goals in each level's sign-off configuration

On release 1.2's build the new items of the skew check fail (``axi_clk``
-236.2 ps, latest 684.2 ps), the flat timing check fails the top's inputs
(+1.7 ps on ``egress_ready``) and both counts fail (3,773 and 24,376). Each
check also fails on its damaged input (tests/cases, section Layout and timing
faults).

Fixes
-----

Each fix aims at one of the causes above. The hold margins of the flow stay as
they were.

* Hold repair takes the kit's delay cells, freed for that step alone
  (``repair_hold`` in the setup script).
* The clock tree stage orders each run of scan flops by leaf of the tree,
  keeping its ends, before setup and hold repair (``order_scan_runs_by_leaf``).
* Both levels build their trees of LVT buffers.
* ``axi_clk`` gets a chain of buffers at its root, as many as bring its
  registers' mean closest to ``clk``'s on estimated wires.
* The tile's input hold budget is derived from a step of at most 15 ps between
  neighbouring tiles' clock pins (11.2 ps in R20 and R22), in place of 30 ps.
  The skew check holds the top's tree to it, and the flat timing check proves
  each tile boundary at FF in both modes.

Not read here: the hold-repair cells of the header error ECO's layout, and the
power of the ECO's top, which R22 gives as 273.0 mW.
