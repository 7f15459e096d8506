Runs
====

This folder holds one short record of each run that decided a step of the tile ``ssbic_tile``
or the top ``ssbic``, the record of continuous integration, and the tile's sign-off figures in
``signoff.csv``. The table below gives the figures of each record.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - what it decided
     - stage reached
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC count
     - cell area (um2)
     - cells
     - commit
   * - tile-01-synthesis
     - tile
     - SLVT share steered by the leakage price, tile side set
     - synthesis
     - -52
     -
     -
     -
     -
     - 2,294
     - 16,002
     - b00073c
   * - tile-02-placement
     - tile
     - threshold swaps allowed in placement repair
     - placement
     - 15.0
     - 0
     -
     -
     -
     -
     -
     - ce03282
   * - tile-03-hold-budget
     - tile
     - port budgets of 160 ps and the tree settings
     - clock tree
     - 0.6
     -
     - 0.2
     -
     -
     -
     -
     - ce03282
   * - tile-04-route
     - tile
     - tile routed to GDS and its views
     - routed, GDS and views
     - 0.7
     - 0
     - 2.9
     - 0
     - 0
     - 2,741
     - 18,295
     - RTL b00073c, flow b05b1e2
   * - tile-05-signoff
     - tile
     - SLVT barred in repair on global routes, open only on mutants
     - whole sign-off
     - 7.2
     -
     - 7.2
     -
     -
     -
     - 18,688
     - RTL b00073c, flow 7396205
   * - top-01-outline
     - top
     - outline keeps the aspect limit at 2, 3 and 4 iterations
     - placement
     - 21.6
     - 0
     - -7.6
     -
     -
     -
     - 12,740
     - e1462a0
   * - top-02-grid
     - top
     - M5 and M6 straps at 2.688 um, M5 straps 0.216 um wide
     - placement, IR estimate
     -
     -
     -
     -
     -
     -
     -
     - e1462a0
   * - top-03-place
     - top
     - wrap registers held in the middle channel
     - placement, trial global route
     - 18.9
     - 0
     - -4.0
     - 0
     -
     - 1,856
     - 13,257
     - e1462a0
   * - top-04-cts
     - top
     - H-tree with delay buffers to the tiles' latency
     - clock tree
     - 24.2
     - 0
     - 6.3
     -
     -
     - 1,948
     - 14,162
     - d3d181c
   * - top-05-scan
     - top
     - tiles off the clock while the chains are stitched, placer buffering left out
     - placement, checks on the routed top
     - 17.0
     - 0
     - 2.5
     -
     -
     - 2,537
     - 18,009
     - b0d7399
   * - top-06-tree
     - top
     - register branch balanced to the tile's measured latency
     - clock tree
     - 14.8
     -
     - 3.2
     -
     -
     -
     -
     - 20a11ca
   * - top-07-route
     - top
     - only timing repair on global routes, layer adjustment 0.10
     - routed, GDS
     - 16.9
     - 0
     - 5.6
     - 0
     - 0
     - 2,645
     - 19,904
     - 20a11ca
   * - top-08-signoff-timing
     - top
     - scan ports keep hold checks in layout, constant sign bits stated
     - timing sign-off
     - 41.8
     -
     - 3.7
     -
     -
     -
     -
     - 0ae79a3
   * - top-09-scan-enable
     - top
     - setup from scan_en left out while layout keeps it free
     - routed, GDS
     - 31.7
     - 0
     - 5.9
     - 0
     - 0
     - 2,634
     - 19,569
     - 0f065c3
   * - top-10-signoff
     - top
     - whole block sign-off, crossings listed, open only on the tile's level
     - sign-off
     - 41.8
     - 0
     - 3.7
     - 0
     - 0
     - 2,634
     - 19,569
     - RTL 96fc835, layout 0ae79a3
   * - ci
     - tile and top
     - make ci checks both levels at full size
     - final stage of both levels
     - tile 2.9, top 16.8
     -
     - tile -2.3, top 5.9
     -
     - 0
     -
     - tile 18,595
     - af3b38c
   * - signoff.csv (ssbic_tile)
     - tile
     - figures of the tile's sign-off
     - sign-off
     - 7.161
     -
     - 7.167
     -
     -
     - 2,770.96
     - 15,989 synthesized
     - 9b96c77

Each figure comes from the record named in its row, and a cell is empty where that record gives
no figure.
