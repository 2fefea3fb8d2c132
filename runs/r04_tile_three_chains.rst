R4: tile with three scan chains
===============================

The tile's scan ports were widened to three chains, the top's to 64 (three
for each tile, fifteen ``clk`` chains and one ``axi_clk`` chain for the top's
own flops).

::

  place: scan chains of 1489 1489 1489 flops
  place: setup WNS 30.9 ps, TNS 0.0 ps at the slow corner
  size: 18803 cells, 3209.6 um2, utilization 54.0% of the rows, SLVT 0.0%
  PASS chains  3 chains of 1489 1489 1489 flops, at most 2000 and one clock each

Every item of the floorplan check passes. Utilization is 54.0% of the rows
after placement against the 52% starting target, because repair and the scan
swap add area after the core is sized.
