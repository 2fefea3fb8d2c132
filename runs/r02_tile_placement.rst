R2: first tile placement
========================

The tile was floorplanned at 93.2 x 67.5 um (1.39:1), power grid on M1 to M5,
flops swapped for scan flops, globally placed with timing-driven placement at
SS, and stitched into two chains.

::

  place: setup WNS 39.9 ps, TNS 0.0 ps at the slow corner
  place: hold WNS -25.7 ps before the clock tree
  FAIL chains  2 chains of 2234 2233 flops, at most 2000

Timing met with margin. The register file (808.7 um2) sits in its fence along
the south edge. The chain check failed: 4,467 flops on two chains exceed the
2,000-flop limit. The plan's two chains per tile rested on about 1,900 flops a
tile. The tile was given three chains (R4).
