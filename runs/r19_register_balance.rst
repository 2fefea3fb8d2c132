R19: the top's registers balanced against the tiles', flat port paths
====================================================================

Run R19 rebuilt the top from its clock tree at commit f173668, on the placement
of R18 (whose inputs did not change), in a working build, and ran the flat
timing and skew checks on it. The floorplan check's utilization item was
changed at 78625d3 and run on the same placement.

Before
------

In the release run R18 the flat timing check failed its port items::

  FAIL func/slow/setup/inputs   worst -29.0 ps from egress_ready to u_egress.queue_fill[2]$_SDFF_PP0_/D
  FAIL func/fast/hold/outputs   worst -20.6 ps from u_dequant...stage2_sum_inverted[0]$_DFF_P_/QN to scan_out[52]
  FAIL func/slow/hold/outputs   worst -12.3 ps from u_dequant...entries_inverted[5]$_DFF_P_/QN to scan_out[49]

and the floorplan check of the top failed its utilization item at 39.7% of all
rows, against 48 to 60%.

Diagnosis
---------

The port budgets count from the mean clock arrival at the registers
(constraints, section Budgets from the mean clock arrival). Sign-off and the
flow time the top with the tiles as timing models, so the mean there is over
the top's 28,644 registers. The flat session has every register of both
levels, 71,472 of them in the tiles, and its mean follows the tiles'. In R18 the
tiles' registers came 38.8 ps after the top's on average on the routed top
(the ECO's figure), 46.4 ps after the ECO had padded one early branch of the
tiles' tree; the skew check read the top's registers at 592.7 to 643.3 ps and
the tiles' at 663.6 to 683.5 ps. The flat reference therefore lay about 35 ps
after the top's own: an input such as ``egress_ready``, launched from that
reference into a top register clocked at the top's mean, lost that much
setup, and an output launched from a top register lost that much hold.

The cause is in the tree's structure. The clock port drives ``clkbuf_0_clk``
(BUFx6f), whose only load is ``clkbuf_leaf_0_clk`` (BUFx24), and that net
feeds the tiles' root ``tile_clk_root`` beside three register branches
(``clkbuf_2_0_0_clk``, ``clkbuf_2_1_0_clk``, ``clkbuf_2_2_0_clk``). The tree
builder counts the tiles' insertion delay from their models, but it can only
hang the tiles' root on a level of the register tree, and one level is some
50 to 70 ps; the level that it chose left the tiles late.

Fix
---

After the tree is built, the clock tree stage puts a chain of two buffers
beside the input of each register branch, on each net from the clock port
down to the tiles' root (``flow/common/clock_balance.tcl``, called from the
top's clock tree script). The top's registers and SRAMs are then clocked later
by the chain's delay and the tiles' tree is left as it is. The stage tries each
chain of a list on the estimated wires and keeps the one that leaves the tiles
closest to 15 ps before the top's registers, since routing and the ECO's
padding moved the tiles 7.4 and 7.6 ps later in R18. The ECO stage then sizes
the chains again on the extracted wires (same length, other masters), routes
their nets again and measures once more.

Trials at the clock tree stage, tiles' offset from the top's registers on the
estimated wires (R19):

.. list-table::
   :header-rows: 1

   * - Delay ahead of the register tree
     - Offset (ps)
     - Kept
   * - None
     - +31.4
     -
   * - One BUFx24 ahead of the whole register tree
     - -37.2, with a 78.5 ps edge at the branches
     - no: it drives the long net to the branches, one stage is 68 ps
   * - One buffer beside each branch, BUFx12f to BUFx2
     - +12.6 to -0.2
     - no: the ECO could then only make the chain faster
   * - Two BUFx16f / BUFx12f / BUFx6f / BUFx4f beside each branch
     - -16.9 / -7.9 / -10.5 / -15.1
     - BUFx4f pair, closest to -15
   * - BUFx2 with BUFx4f, BUFx3 or BUFx2
     - -20.3 / -20.0 / -23.6
     -

On the routed top the ECO read the tiles 10.9 ps early; the padding of their
early branch (``clkbuf_leaf_2_tile_clk``, 21.2 ps before the latest) moved them
to 4.8 ps early; sizing the chains to BUFx6f pairs left them 0.1 ps early on
the parasitics in hand and 0.2 ps late once their nets were routed and
extracted again, and 0.1 ps late after the timing repair, with a spread of
50.8 ps. The skew check, which takes the tiles' netlists, reads the tiles'
registers 7.0 ps after the top's on average (665.3 against 658.3 ps).

The ECO's hold repair then added 9,497 buffers (the top's registers now later,
tile-to-top paths need more hold) and took setup from +21.9 ps to -8.0 ps on the
``egress_ready`` port paths. A second round of repair on the new extraction
added or moved 2,045 cells and brought setup to +11.1 ps. The ECO now repairs in
up to two rounds (``flow/common/eco.tcl``).

After
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - R18 (e45fdc7)
     - R19 (f173668)
   * - Tiles' registers after the top's, on average (ECO, extracted)
     - +46.4 ps
     - +0.1 ps
   * - Skew across the hierarchy (flat)
     - 90.8 ps (top 592.7 to 643.3, tiles 663.6 to 683.5)
     - 53.3 ps (top 630.9 to 684.2, tiles 651.4 to 680.8)
   * - Neighbouring tiles' clock pins
     - 3.9 ps
     - 11.2 ps
   * - Flow setup / hold SS / hold FF after the ECO
     - +16.8 / +28.0 / +11.4 ps
     - +11.1 / +30.4 / +12.6 ps
   * - Flat registers, setup SS / hold FF
     - +16.8 / +11.4 ps
     - +18.1 / +12.6 ps
   * - Flat port paths, setup SS (inputs / outputs)
     - -29.0 / +150.5 ps
     - +1.7 / +83.5 ps
   * - Flat port paths, hold FF (inputs / outputs)
     - +11.4 / -20.6 ps
     - +12.7 / +29.3 ps
   * - Flat across tile boundaries, hold FF (top to tile / tile to top)
     - +41.5 / +29.9 ps
     - +64.3 / +27.8 ps
   * - Cells after routing
     - 119,103
     - 117,290
   * - Worst ``clk`` pin slew at TT (flow)
     - 39.1 ps
     - 45.2 ps

Every flat item passes in both modes; the skew check and its failing twin, the
flat timing twin, the layout targets and their twin, and the floorplan checks
with their twin were run on this build.

The floorplan check
-------------------

The check took the standard-cell area over every row of the top, the spine
channel's included, and failed at 39.7%, while the specification's 52% holds
for the logic regions (section Budgets: "52% starting, tile and top logic
regions") and the channel's height follows its buses (section Top outline).
From 78625d3 it judges the west and east regions at 48 to 60% and the channel
at 60% at most, from the same regions as the layout targets check
(``scripts/regions.tcl``), and prints the figure over all rows: on R18's and
R19's placement, west 52.1%, spine channel 21.2%, east 56.4%, 39.7% over all.
Its twin still fails on the moved chain pin.

Open
----

* ``egress_ready`` passes the flat setup check by 1.7 ps only, against +11.1 ps
  in the top's own timing; the flat reference still lies some 9 ps after the
  top's for that path.
* ``axi_clk`` reaches its registers 241.2 ps before the mean of ``clk``'s; the
  hold repair pads the crossings, as before.
* Sign-off of this build is run R20.
