R14: clock skew across the hierarchy
====================================

Run R13 left the ``clk`` latency of the registers of both levels spread over
140.7 ps against 100 ps: the tiles' registers at 563 to 583 ps and the top's at
622 to 704 ps. Three causes stood behind it, and each got its own fix. The
trials start from the placed top of commit e794262; the builds named by commit
ran the whole flow. Figures come from the skew check across the hierarchy
(``make skew-fantail_kva``) at SS unless a row says otherwise.

Estimates against extraction
----------------------------

The flow estimated wires from the platform's wire values, with clock wires
priced at M5. ``scripts/wire_calibration.tcl`` times one layout under each kind
of estimate and under its extraction. On the routed top of e794262, with the
router's own extraction, the platform's values put the registers 90 ps late on
the global routes, which is why both pads of the tiles' root in R13 overshot.
With the extraction rules (``set_extraction_rules_file``, which the router's
estimates then follow) the global routes agreed with that extraction within
2 ps for the registers.

.. list-table:: Routed top of e794262, router's extraction
   :header-rows: 1

   * - Parasitics
     - Register latency min / mean / max (ps)
     - Tile clock pins (ps)
     - Setup WNS (ps)
   * - Placement, platform wire values
     - 684.3 / 699.6 / 728.7
     - 323.8 to 324.2
     - +3.3
   * - Global routes, platform wire values
     - 720.6 / 755.8 / 798.9
     - 351.9 to 357.3
     - -9.7
   * - Placement, extraction rules
     - 638.2 / 652.4 / 682.0
     - 288.9 to 290.9
     - +16.3
   * - Global routes, extraction rules
     - 634.1 / 664.8 / 704.2
     - 290.0 to 292.0
     - +19.7
   * - Extracted
     - 630.6 / 663.9 / 703.9
     - 313.9 to 317.5
     - +17.6

A partial sign-off of the first full build with these estimates (commit
bba461f) then failed hold at FF by 4.1 ps on 65 spine paths that the flow put
12.6 ps inside. Sign-off extracts in OpenROAD with the cut layers' resistance
set, and on the failing path it read the capture clock 24 ps later than the
router's extraction. The ECO and finish stages now extract the same way
(``flow/common/extract.tcl``), which reproduced sign-off's figure for that path
to 0.1 ps. Against that extraction the rules still estimate best, though about
3% early on the clock:

.. list-table:: Routed top of bba461f, OpenROAD's extraction
   :header-rows: 1

   * - Parasitics
     - Register latency min / mean / max (ps)
     - Tile clock pins (ps)
     - Setup / hold WNS (ps)
   * - Global routes, platform wire values
     - 598.7 / 624.7 / 687.6
     - 356.0 to 397.7
     - -15.7 / +16.4
   * - Global routes, extraction rules
     - 507.6 / 521.7 / 543.7
     - 275.2 to 292.3
     - +10.4 / +27.7
   * - Extracted
     - 523.2 / 539.2 / 589.8
     - 296.1 to 326.7
     - +21.3 / +5.0

The flow now estimates from the rules at both levels. Because the estimates no
longer err on the slow side, setup is repaired to explicit margins (15 ps after
the clock tree and on the global routes at both levels), hold to 10 ps, and the
ECO stage repairs hold again on the extracted wires.

The top's register trees
------------------------

With the rules the tree builder no longer sizes the tree for wires that are
slower than they turn out. On the router's extraction the registers' mean
latency fell from 664 ps in R13 to 605 ps in the trials (539 ps on OpenROAD's
extraction in bba461f). In R13 the latest registers were the dequantizer's, the ingress's and
the page buffer's (up to 704 ps) and the earliest the softmax's and the
normalizer's (631 ps). The top's registers alone now spread over 67 ps on
OpenROAD's extraction (40 ps on the router's), between the egress and the
spine.

The tiles on the register tree
------------------------------

The tiles' timing models state their insertion delay (``max_clock_tree_path``
and ``min_clock_tree_path``, 237 to 268 ps at SS), and the tree builder counts
it, so the tiles can be balanced against the registers by the builder itself
instead of by a separate root.

.. list-table::
   :header-rows: 1

   * - Trial (extraction)
     - Spread (ps)
     - Tiles' registers (ps)
     - Neighbouring tile pins (ps)
     - Result
   * - R13 (separate tile tree, platform values)
     - 140.7
     - 563 to 583
     - 2.2
     - skew fails
   * - Tile pins among the register sinks (router's)
     - 60.7
     - 547 to 607
     - 38.4
     - neighbour step fails
   * - Tiles' own tree, balanced by the builder (router's)
     - 87.5
     - 633 to 676
     - 18.8
     - passes, tiles 47 ps late
   * - The same, tiles' root moved by ECO (router's)
     - 37.4
     - 626 to 663
     - 15.7
     - passes
   * - Build bba461f, root moved by ECO (OpenROAD's)
     - 65.8
     - 547 to 603
     - 30.4
     - neighbour step fails
   * - The same, early branches padded first (OpenROAD's)
     - 65.1
     - 564 to 613
     - 13.9
     - passes

Hung among the register sinks, the tiles took whatever leaf the builder gave
them, and neighbours came 38 ps apart, against 30. Driven from a root of their
own amid them, with their tree built first and the root's input among the
register tree's sinks, neighbours stay closer, but the builder's figure for the
tiles' tree read short of extraction, and the tiles' registers came 44 to
47 ps after the top's on average.

The residue is trimmed by the ECO stage on the routed database
(``flow/fantail_kva/eco.tcl``), on OpenROAD's extraction, in two routing rounds.
First it puts a copy of a branch's driver ahead of each branch of the tiles'
tree whose tiles are reached more than 10 ps before the latest branch's: on
bba461f the branch of tiles 4, 5, 12 and 13 was 29.3 ps early and that of tiles
6, 7, 14 and 15 11.7 ps. Then, where the tiles' registers lie more than 15 ps
from the top's on average, it moves the input of the tiles' root up its branch
to the net whose arrival brings them closest. On bba461f it moved the root
from ``clknet_leaf_0_clk`` to ``clknet_0_clk``, which took the tiles from
54.9 ps after the top's registers to 17.2 ps; the added load slowed the whole
tree, and the next net up, the clock port's, would have overshot by about
25 ps.

What failed or stays open
-------------------------

* Two pads of a separate tile root (R13) overshot on the platform's wire
  values and were not kept.
* The ECO's call to even out a routed tree (``trim_clock_tree``) changed
  nothing on the top, whose spread across the tiles it does not see. On a tile
  trial it was first set off by a slow-corner slew aim and took FF hold from
  10.5 ps to 2.2 ps, so it now runs for a typical slew over 55 ps alone.
* The move of the tiles' root did not hold up in the release build. Judged by
  the tiles' mean arrival, it moved the root to ``clknet_0_clk`` again; the
  added load on that net slowed the top's registers by about 40 ps, left the
  tiles 40 ps early, widened the spread from 72.7 ps to 86.4 ps and took setup
  to -13.8 ps. Judged by the spread on estimated wires, it foretold 66.3 ps for
  the same move, against the 86.4 ps that extraction gave. The move was taken
  out of the flow; the padding of early branches stays.
* In the release run R18 the spread is 90.8 ps (the top's registers 592.7 to
  643.3 ps, the tiles' 663.6 to 683.5 ps) and neighbouring tiles lie 3.9 ps
  apart, so the skew check passes. The tiles' registers come 52 ps after the
  top's on average, and on the flat reference, whose port budgets count from
  the mean over both levels, ``egress_ready`` misses setup by 29.0 ps at SS and
  ``scan_out[52]`` hold by 20.6 ps at FF. This stays open under
  ``flat_port_timing``. A tiles' tree that reaches their pins sooner, for
  example a trunk of its own on the upper clock layers from the clock pin,
  would remove the offset at its cause.
