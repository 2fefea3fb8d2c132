R16: the top's grid against the kit's DRC deck
==============================================

Sign-off of run R13 failed the kit's deck on three rules::

  fail rule/M4.S.2: 216 of 'Min. horizontal spacing between M4 : 40nm' at (56.26, 113.48) in fantail_kva ...
  fail rule/M6.W.2: 1268 of 'Max. vertical width of M6 : 640nm' at (122.96, 81.76) in fantail_kva ...
  fail rule/M7.W.3: 8 of 'M7 horizontal width may not be an even integer multiple of its minimum width' ...

Cause
-----

pdngen draws a via stack from each M5 strap to each M8 strap that crosses it,
with M6 and M7 pads as large as the crossing. Under 2.0 um M8 straps the M6
pads were 0.214 um wide and 1.97 um tall, against the deck's 640 nm limit on an
M6 shape's height (M6.W.2). At a cut pitch of 0.08 um, pads of three cut
columns were 192 nm wide and pads of 3 or 7 rows 192 or 512 nm tall, which are
even multiples of 64 nm that the deck bars on M7 (M7.W.3) and M6 (M6.W.3).

The M4.S.2 markers do not come from the grid. Each lies inside the abstract of
``fakeram_256x64``, between one of its signal pins and its own M4 supply straps:
in the kit's LEF, ``rd_out[0]`` spans x = 0 to 0.024 um and the ``VSS`` strap
beside it starts at x = 0.048 um, 24 nm away against 40 nm. The nearest via of
the grid stands 0.9 um from that edge.

Fix
---

* M8 straps of 0.64 um in pairs every 3.6 um, in place of 2.0 um every
  10.8 um. Each M5-to-M8 stack then has 8 rows of cuts and pads of 0.60 um,
  and the cuts per area stay within about 8% of the old grid.
* A cut pitch of 0.078 um on every M5-to-M8 connection. Pads are then 188,
  110 or 32 nm wide, no height up to 16 rows is a multiple of 64 nm, and the
  cuts stand 46 nm apart against the 45 nm rule.
* The SRAMs' grid keeps one row clear above and below them, in place of
  0.54 um. With 0.54 um the core's M5 straps stopped just short of the rails of
  the rows beside each SRAM, which were fed sideways from up to 27 um away
  (pdngen's PDN-0257), and the worst VSS drop of R13 sat on such a rail.
* The SRAMs' M5 straps are 0.216 um wide in place of 0.12 um, with three cut
  columns a stack. M9 and the bumps are unchanged;
  ``scripts/power_sources.py`` writes the same feed points from the new layout.

Results
-------

The deck was run on windows of the GDS (the flow's KLayout deck, the rules
judged by sign-off, layers below M4 left out since none of these rules reads
them), and sign-off's IR check on each routed trial.

.. list-table::
   :header-rows: 1

   * - Probe
     - M6.W.2
     - M7.W.3
     - M4.S.2
   * - Whole die, grid only
     - 5,269 to 0
     - 24 to 0
     - 140 to 140
   * - 15 chosen windows of the routed top (crossings, tiles, SRAM edges, R13's markers)
     - 63 to 0
     - 4 to 0
     - 44 to 44
   * - 40 random 10 um windows of the routed top
     - 130 to 0
     - 1 to 0
     - 0 to 0

.. list-table::
   :header-rows: 1

   * - Grid
     - IR drop VDD
     - IR drop VSS
     - Worst point
   * - R13's grid
     - 1.556%
     - 1.529%
     - an SRAM, a row just below an SRAM
   * - New M8 straps and cut pitch
     - 1.652%
     - 1.699%
     - rows beside the SRAMs, with no vias
   * - Plus the one-row SRAM halo
     - 1.349%
     - 1.283%
     - an SRAM
   * - Plus 0.216 um SRAM straps (kept)
     - 1.215%
     - 1.141%
     - core cells at (77.5, 13.8) um, an SRAM at (64.6, 28.4) um

The trials drew 107 to 110 mW. They routed with no violations, and global-route
overflow fell from 2,869 to 2,268 against the 25% reserve. Each IR check took
29 to 36 minutes, most of it in the workload simulation.

What is open
------------

* The M4.S.2 markers inside the SRAM abstract stay. No layout of the block can
  move the kit's pins, and sign-off's deck reads the abstract's own shapes. The
  item stays in ``signoff/pending`` with a reason that starts with ``tool:``.
* The trials ran with the flow of their day and copied the routed database
  over the ECO stage, so their slack is not the grid's alone. The window probes
  are not sign-off's sampled set; the full deck runs in sign-off run R18.
* Tried again with sign-off version 1.6d, on the GDS of the same design as R18
  (commit 1739821, built from a clean checkout): ``signoff run
  signoff/fantail_kva.toml --only drc`` marked M4.S.2 again at the SRAMs' pin
  edge, four markers in sampled window 11 (for example the edge from
  (56.100, 113.472) to (56.100, 113.496) um) and twelve in window 30, all at
  x = 56.076 to 56.100 um, among the first 67 windows,
  after which the run was stopped to free the machine for the release run. The
  deck it ran still reads the abstract's own shapes, so the row stays.
