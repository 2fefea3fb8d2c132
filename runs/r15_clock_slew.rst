R15: clock-pin slew at the typical corner
=========================================

Sign-off of run R13 failed its clock check on slew::

  fail slew/func/TT: 76.356 ps (at most 60), u_ingress.beat_index_taken[1]$_DFF_P_/CLK; 46 of 28772 pins over

All 46 pins hang on one leaf net, ``clknet_leaf_91_clk``. Read on the extracted
top of commit e794262, the leaf is a BUFx5 at (56.4, 107.1) um that drives 13
registers of the ingress and the dequantizer and the clock pin of the SRAM
``u_page_buffer.u_key_pair.u_sram1``, 5.8 um away: 34.8 to 36.4 fF in all, of
which the SRAM's pin takes 25 fF. Its registers see 120.6 ps at SS.

Cause
-----

The tree was built with the SRAMs' clock pins taken off ``clk``, so that the
builder would not put them on a macro tree far from their registers. The clock
tree script then hung each SRAM on the leaf net of the register nearest its
pin. The leaf had been sized for 13 flops (about 6 fF of pins), and the SRAM's
25 fF pin came on top of it after the builder had finished. No setting of the
builder could have prevented this, since it never saw the load.

Fix
---

Each SRAM now gets a BUFx8 of its own beside its clock pin, fed from the net
that feeds the nearest register's leaf buffer. The SRAM is then clocked one
buffer below that net, as the registers around it are, and no leaf carries a
load that the builder did not size it for. The other settings were left as
they were: the builder aims at 45 ps at the registers, and its leaves drive at
most 64 pins.

The ECO stage (``eco.tcl`` at each level) now reads the worst rising slew at
the typical corner over each clock's register clock pins (among the twenty
slowest at SS) and evens out a routed tree whose slew exceeds 55 ps. It
repaired nothing on either level in the trials below.

.. list-table::
   :header-rows: 1

   * - Layout (extraction)
     - ``clk``, worst pin at TT
     - ``axi_clk``, worst pin at TT
   * - R13 (sign-off)
     - 76.4 ps, 46 pins over 60 ps
     - under 60 ps
   * - Top trial, SRAMs on their own buffers (router's)
     - 43.4 ps (``u_tile_4/clk``), 16.6 ps under 60 ps
     - 18.2 ps, 41.8 ps under 60 ps
   * - Build bba461f after its ECO (OpenROAD's)
     - 43.3 ps (``u_tile_4/clk``), 16.7 ps under 60 ps
     - 16.9 ps, 43.1 ps under 60 ps
   * - Tile trial (OpenROAD's)
     - 40.9 ps (``pin_value_data[119]``), 19.1 ps under 60 ps
     - no such clock

The worst ``clk`` pin is a tile's clock pin, driven by the tiles' own tree. The
ECO counts the tiles' pins with the registers', although sign-off's clock check
counts register pins alone (28,772 at the top). The final figures come
from sign-off run R18.

What failed or went unchecked
-----------------------------

* A first slew aim in the ECO stage read the slow corner against the typical
  limit (63.9 ps on the tile, whose typical worst is 42.5 ps), set off a tree
  repair that was not needed and cost the tile 8 ps of FF hold. It was
  replaced by the typical reading before any layout was kept.
* Slew at the SRAMs' own clock pins is not limited by sign-off's clock check,
  which counts register clock pins; the SRAM buffers drive one 25 fF pin each.
