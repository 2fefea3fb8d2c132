R6: top setup closure after placement
=====================================

The top was taken through synthesis, floorplan, power grid and global
placement at SS (0.63 V, 100 C) with OCV and 28 ps of setup uncertainty, on the
final tile views. The target was a setup WNS of -47 ps or better after
placement. Runs r0 to r4 had already placed the crossing stages a third and
two thirds of the way along the spine channel, and had reached -238 ps at best.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
   * - r0
     - as given
     - -622.5
     - -69,743
   * - r1
     - regions, new stages, pins placed again after stitching
     - -707.3
     - -35,471
   * - r2
     - output inverters pulled into the point regions
     - -238.4
     - -8,187
   * - r3
     - second pin placement removed, travel resets removed
     - -1088.3
     - -24,601
   * - r4
     - ``core_rst_n`` held in the middle
     - -577.9
     - -13,011
   * - r5
     - reset tree, push and event stages, ``rst_n`` branches, chain ports by
       their flops, spine stages under their tiles
     - -279.5
     - -14,544
   * - r6
     - buffers of timed placement removed before repair
     - +7.8
     - 0

Causes and fixes in r5
----------------------

Every long path of r4 was a wire across the die with a chain of small buffers,
about 22 ps for each 20 to 40 um. The core reset is now a tree: ``core_rst_n``
in the middle drives one leaf for each region (west, spine and east), and the
root takes one pipeline stage fewer, so every unit still leaves reset at edge 7
with the tiles. The message push and zero flag reach the egress over two stages
at the thirds, like the room on its way back, and the saturation and message
events reach the register block over one stage in the middle. The message count
moved west beside the ingress.

``rst_n`` was buffered as one net that ran from the pin east to the egress
synchronizer and then back west along the whole channel to the ingress one
(1474 ps of arrival). The layout now splits it below the pin into a branch for
each port synchronizer. The ports of the top's own scan chains were placed
before stitching and then stood far from their flops (up to -523 ps); they are
now moved to their first and last flops after stitching. Each spine stage is
held under the tile that it feeds.

Cause and fix in r6
-------------------

In r5 the spine-to-tile paths still failed, by up to -280 ps. A stage at
x = 514 um reached its tile through buffers at x = 940 um and back::

  gen_spine[1].u_spine.stage_key_data[4][112] (514,79) -> ... (929,79) (940,90)
    (940,123) (930,80) (859,79) ... (571,80) -> u_tile_11/spine_key_data[112]
  slack -279.5

Timed global placement adds buffers, which join no region. With the regions
covering the whole spine channel, those buffers could stand only in the 5.4 um
strip east of the tiles, and repair built its chains on them. The layout now
removes the buffers that timed placement added, once the regions are released,
and repair buffers the nets again::

  place: 21254 buffers of timed placement removed
  size: 92573 cells, 16889.6 um2, utilization 53.5% of the rows, SLVT 0.0%
  place: setup WNS 7.8 ps, TNS 0.0 ps at the slow corner

The closest groups after r6 are the normalizer's divider stages (+7.8 ps,
123 ends under 40 ps), the dequantizer's key scales (+19.8 ps) and one softmax
path (+38.1 ps). ``rst_n`` reaches the egress synchronizer with 60 ps to spare
and the ingress one with 92 ps. A second run from synthesis on the final files
gave the same figures.

Not checked
-----------

Hold, the clock tree, routing and the corners other than SS were not run. The
testbench passed (``bench_token_cycles_x100=950``, ``bench_switch_cycles=287``),
and so did the early sign-off of the netlist (lock, exceptions, constrained and
sdc). The floorplan check fails on chains, because it takes the scan inputs
from index 32 on as the top's own, while the tiles now use 48 of them.
Completed messages count one ``clk`` cycle later than the count edges in the
interface specification, section AXI behaviour, which was not changed. The
normalizer's divider was left as it is.
