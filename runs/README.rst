====
Runs
====

Every run that decided something is listed here, failed ones too, with a short
record of its cause and fix. Figures are at the SS corner (0.63 V, 100 C) with
OCV and uncertainty in, unless a column says otherwise. Hold before the clock
tree is shown for information only. Area is the placed standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R1
     - both
     - 45aff6f, 6e0a323
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - :doc:`r01_first_synthesis`
   * - R2
     - kva_tile
     - 509b4e8
     - global placement
     - +39.9
     - 0
     - -25.7 (no tree)
     - not run
     - not run
     - 3,207.6
     - :doc:`r02_tile_placement`
   * - R3
     - fantail_kva
     - 509b4e8
     - global placement
     - -907
     - -167,860
     - not run
     - not run
     - not run
     - 18,125
     - :doc:`r03_top_placement`
   * - R4
     - kva_tile
     - 1e5cb47
     - global placement
     - +30.9
     - 0
     - -25.0 (no tree)
     - not run
     - not run
     - 3,209.6
     - :doc:`r04_tile_three_chains`
   * - R5
     - kva_tile
     - 8a7d782
     - GDS, full sign-off (SIGNOFF PASS)
     - +30.2
     - 0
     - +9.6 at FF
     - 0
     - 0
     - 3,499.1
     - :doc:`r05_tile_signoff`
   * - R6
     - fantail_kva
     - 0e0644e
     - global placement
     - +7.8
     - 0
     - not run
     - not run
     - not run
     - 16,889.6
     - :doc:`r06_top_closure`
   * - R7
     - fantail_kva
     - see record
     - clock tree (kept); global route tried
     - 0.0 after the tree, -33.9 after global route
     - 0, -330.9
     - +19.3 SS, +9.7 FF after the tree
     - 40,095 (against a 25% reserve)
     - not run
     - 17,980.5
     - :doc:`r07_top_cts_route`
   * - R8
     - fantail_kva
     - see record
     - global route (detailed route not started)
     - -29.9 after global route
     - -214.1
     - +24.5 SS, -1.5 FF
     - 24,675 (against a 25% reserve)
     - not run
     - see record
     - :doc:`r08_top_route`
