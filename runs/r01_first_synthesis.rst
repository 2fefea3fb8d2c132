R1: first synthesis of both levels
==================================

Both levels were synthesized at full size at the SS corner with RVT and LVT
cells, registers kept by name and polarity.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Estimate in the plan
   * - ``kva_tile`` (LANES = 8)
     - 18,268 (17,593 in the flow's own run)
     - 4,466
     - about 24,000
   * - ``fantail_kva`` own logic
     - 87,860 logic cells (88,304 with buffers and ties)
     - 27,757
     - about 18,000 plus the key-scale bank (36,000 planned)

Lane count
----------

The array takes 64/LANES cycles per token against 9.5 on the ingress. Only 8
lanes keep up (4 lanes take 16 cycles, 7 lanes would need a frame of 9.14
cycles that the 8-channel slice cannot divide), so LANES stays at 8. With 8
lanes the tile is 24% below its estimate, so no other allowed value is nearer
to 24,000 among those that keep the throughput.

Top size
--------

The top is 2.4 times its plan. The largest items were the 32 dequantizer
elements (about 25,700 cells, exact multiply-add with one rounding, about 800
cells each), the key-scale banks with their 16-way select (about 13,700), the
egress buffer (15,900), the two spines (10,200) and the normalizer (7,800).
About 18,600 of the cells are inverters: ASAP7's flops have only an inverted
output and synthesis keeps every register's polarity for the equivalence
checks, so each register read in true polarity costs an inverter. The plan's
figure left out the spine registers (about 6,900 flops) and the output buffer.
The fixes that followed are in the later records.
