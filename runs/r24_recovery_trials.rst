R24: trials of the hold, clock and scan fixes
=============================================

Run R24 is six working builds of both levels from synthesis to the finished
layout, each in a build folder of its own, with the fixes of the record of run
R23 added one after the other. Each trial was judged on the flow's reports, the
hold-repair cell count (``scripts/hold_classes.tcl``) and, where named, on
sign-off's power and slack groups alone (``signoff run --only``) and on the flat
timing and skew checks. None of them is a sign-off.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
   * - T1
     - Hold repair with the kit's delay cells, trees of LVT buffers up to
       BUFx24, ``axi_clk`` delayed at its root, tile input hold budget of 15 ps
   * - T2
     - T1 with each run of scan flops ordered by leaf of the tree
   * - T3a, T3b
     - The tile of T2 with LVT buffers up to BUFx12f (a), or with RVT buffers
       at the leaves (b)
   * - T4
     - T3a's tile; at the top the leaves of a run ordered from the latest clock
       to the earliest
   * - T5
     - T4 with runs followed through the buffers of design repair, and LVT
       buffers up to BUFx12f at the top too
   * - T6
     - T5 with BUFx16f and BUFx24 back at the top, and the top ECO's setup aim
       at 20 ps
   * - T7
     - T6 from its routed top, with the ECO's pad on an early branch of the
       tiles' tree sized among ten buffers

kva_tile
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - R22
     - T1
     - T2
     - T3a
     - T3b
     - T6
   * - Hold-repair cells
     - 3,773
     - 2,680
     - 981
     - 1,054
     - 1,046
     - 975
   * - Scan links padded
     - 1,369
     - 1,541
     - 169
     - 137
     - 217
     - 61
   * - Cell area (um2)
     - 3,531.1
     - 3,431.2
     - 3,349.1
     - 3,311.8
     - 3,336.2
     - 3,307.7
   * - Clock latency from the pin, SS (ps)
     - 274.8 to 283.2
     - 228.7 to 238.2
     - 228.7 to 238.2
     - 231.6 to 243.9
     - 256.7 to 262.4
     - 231.6 to 243.9
   * - Power at TT (mW, sign-off's group)
     - 10.276
     - not run
     - 10.068
     - 9.382
     - 9.586
     - 9.418

The delay cells alone cut the inputs' cells from 2,150 to 783, but the scan
links grew to 1,700 cells, which is what showed their cause: once the chains
were ordered by leaf, a tile's padded links fell from 1,541 to 169 (T2), and to
61 with the leaves taken from the latest clock to the earliest.

In T2 the tree of LVT buffers drove its leaves with 60 BUFx24, and the clock
network drew 1.946 mW against 1.294 mW in R22, which left the tile at
10.068 mW. Without BUFx16f and BUFx24 (T3a) the leaves take BUFx8 and smaller,
the tile draws 9.382 mW and its latency grows by 6 ps. RVT buffers at the leaves
(T3b) drew more, 9.586 mW, and lost 25 ps of latency.

fantail_kva
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - R22
     - T1
     - T2
     - T4
     - T5
     - T6
     - T7
   * - Hold-repair cells
     - 24,376
     - not counted
     - 11,137
     - 4,695
     - not counted
     - 3,580
     - 3,589
   * - Scan links padded
     - 13,674
     - not counted
     - 5,398
     - 1,875
     - not counted
     - 604
     - 604
   * - Cell area (um2)
     - 18,943.7
     - 18,662.2
     - 17,676.8
     - 17,718.4
     - not finished
     - 17,790.1
     - 17,695.8
   * - Setup WNS after the ECO, SS, flow (ps)
     - +11.1
     - +1.7
     - +10.6
     - +34.6
     - +6.4 before the ECO
     - +19.0
     - +15.9
   * - ``clk`` latency of the registers, SS, flow (ps)
     - 630.9 to 684.2
     - 525.2 to 568.9
     - 522.5 to 571.7
     - not read
     - 514.5 to 576.7
     - 537.2 to 574.5
     - 538.0 to 575.4
   * - Largest step between neighbouring tiles' clock pins (skew check)
     - 11.2
     - not read
     - 11.9
     - not read
     - not read
     - 18.4
     - 8.3

At the top the scan chains cross many buffers that design repair put on the
registers' outputs, so T2 found 4,587 runs of six flops on average and left
5,398 links padded. Followed through those buffers (T5), the 64 chains are 16
runs at the clock tree stage, and the links under the margin on placement
estimates fell from 1,795 to 56.

T2 was also read by sign-off's slack group: setup +10.8 ps at SS (a path inside
the dequantizer, ``stage1`` to ``stage2``), hold +13.6 ps at FF. The flat checks
on T2 passed the new bounds: ``axi_clk`` 0.2 ps from ``clk``'s mean, latest
register clock 563.6 ps, neighbouring tiles 11.9 ps apart, port setup +18.1 ps
(``egress_ready``), and every tile boundary at FF with +27.8 ps of hold or more
in both modes.

In T1 the worst setup path after the ECO (+1.7 ps) held a delay cell of the
ECO's hold repair (HB2xp67, 59.9 ps at SS) and launched 88 ps after it captured,
on two branches of the register tree. The ECO aimed at 10 ps of setup, which
sign-off reads about 6 ps lower (R22: 11.1 in the flow, 4.8 in sign-off), so the
top ECO now aims at 20 ps.

With the top's tree limited to BUFx12f (T5) the routed tiles came 36.9 ps
before the top's registers and setup before the ECO read +6.4 ps, against
+31.2 ps with BUFx16f and BUFx24 (T2), so T6 takes them back at the top only.

T6 failed the skew check's new step limit: tiles 3 and 4 (and 11 and 12) were
18.4 ps apart. On the routed wires one branch of the tiles' tree came 17.3 ps
before the latest, and the ECO padded it with a copy of the branch's driver,
which overshot. T7 sizes the pad among LVT and RVT buffers on the extracted
wires (BUFx12f_ASAP7_75t_L, 3.2 ps from the latest branch by the ECO's
estimate), and the check reads 8.3 ps. On T7 the flat checks pass every bound:
``axi_clk`` 4.3 ps from ``clk``'s mean, latest register clock 566.5 ps, port
setup +24.9 ps (``ingress_valid``) and +73.8 ps (``egress_valid``), register
setup +35.4 ps at SS and hold +13.1 ps at FF in both modes.

The header error ECO stopped on T6's base: its new register
``u_regs.length_held[0]`` fell on a macro, and none of the cells it connects
stood in a row. The ECO now moves such a cell to the nearest point off the
macros. On T6's base it then added 241 cells and removed 62.
