R5: tile to GDS and sign-off
============================

The tile was taken from placement through the clock tree, timing repair,
routing on M1 to M5, fill and GDS, and its views for the top were written from
the routed layout, one corner a session. Two runs were made.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 2
   * - Hold repair margin
     - 8 ps
     - 12 ps
   * - Setup WNS at SS (sign-off)
     - +30.1 ps
     - +30.2 ps
   * - Hold WNS at SS / TT / FF (sign-off)
     - +28.5 / +16.9 / +6.35 ps
     - +30.6 / +20.0 / +9.6 ps
   * - Global route overflow
     - 0
     - 0
   * - Router violations, deck DRC
     - 0, 0
     - 0, 0
   * - Cells, cell area
     - 21,616, 3,463.0 um2
     - 22,213, 3,499.1 um2

Run 1 passed every check, but hold at FF was only 6.35 ps, and flat timing at
the top can lose 4 to 6 ps of hold inside a block. The hold margin was raised
from 8 to 12 ps after the clock tree and after global routing, which cost
about 600 hold buffers and brought FF hold to 9.6 ps. Most of the 2,800 hold
buffers sit on inputs, because the port hold budget for 30 ps of neighbour
skew needs 50 to 70 ps of delay at FF.

Excerpt of the sign-off report of run 2 (commit 8a7d782, recorded in
runs/signoff.csv)::

  PASS  slack        30 of 30 items passed
  PASS  clocks       10 of 10 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
          note: the deck ran on 36 of the die's 70 windows; --seed draws others
          note: 11910 markers lie in 8 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed
          note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
  PASS  rtl          6 of 6 items passed
          note: not a full proof: 168 of 13436 compare points rest on 20000 random cycles
  PASS  mutants      2 of 2 items passed
          note: survivor 90 (control): rtl/kva_tile_chain.sv:50: ... u_chain.stage_sat
  figures: setup_slack_ns=0.030196 hold_slack_ns=0.009623 power_mw=9.9997 cell_area_um2=3499.1
  SIGNOFF PASS kva_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Other figures of the run: clock-pin slew 37.6 ps at TT (limit 60), skew 16.8
ps, port-register skew at most 5.6 ps, static IR drop 0.24% (limit 1.0%),
power 10.0 mW on the tile bench's workload. The DRC deck ran on a sample of
windows, the LVS is a trace of metal to the cells' pins (the kit has no LVS
deck), and 168 compare points of the RTL check rest on random simulation
rather than proof. The mutant survivor listed above is caught by the tile
bench since commit cdb2bc2.
