Runs
====

This folder holds one short record of each run that decided a step of the tile ``ssbic_tile``,
the top ``ssbic`` or its two-iteration derivative ``ssbic_i2``, the record of continuous
integration, and the sign-off figures of every level in ``signoff.csv``. The table below gives the figures of each record.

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
   * - tile-06-mutants
     - tile
     - tile testbench at every port and cycle; eight control mutants shown silent
     - whole sign-off
     - 7.2
     - 0
     - 7.2
     -
     - 0
     - 2,771
     - 18,688
     - 2fad5cc
   * - tile-07-timing-eco
     - tile
     - final timing and ECO decided as sign-off times the layout
     - final, ECO
     - 7.2
     - 0
     - 7.2
     -
     - 0
     - 2,771
     - 18,688
     - 046f0c7
   * - top-11-scan-resets
     - top
     - reset synchronizers scanned, chains through inverters at the top
     - final, crossings
     - 25.5
     - 0
     - 4.8
     -
     -
     -
     - 19,930
     - 16c19cd
   * - top-12-eco-bumps
     - top
     - stage settings expanded at run time, ECO hold margin, bump feed points
     - final, ECO
     - 18.1
     - 0
     - 14.3
     -
     - 0
     - 2,716
     - 21,680
     - e24d2e3
   * - top-13-release
     - tile and top
     - tile clock root buffer, denser M7 straps, release 1.0
     - whole sign-off of both levels
     - tile 6.9, top 29.9
     - 0
     - tile 9.8, top 13.8
     -
     - 0
     - tile 2,787, top 2,764
     - tile 18,899, top 21,350
     - ae23ad6
   * - tile-08-mutant-traces
     - tile
     - survivors traced: five need tile_first to change, three scan_en high; tile testbench is
       the tile's bench
     - mutants, gate-level and power checks on the release layout
     - 6.9
     - 0
     - 9.8
     -
     - 0
     - 2,787
     - 18,899
     - fef5c36
   * - top-14-release-1-1
     - tile and top
     - release 1.1: tile testbench as the tile's bench, layouts of release 1.0
     - whole sign-off and release runs of both levels
     - tile 6.9, top 29.9
     - 0
     - tile 9.8, top 13.8
     -
     - 0
     - tile 2,787, top 2,764
     - tile 18,899, top 21,350
     - d5c9d58
   * - top-15-view-parting
     - tile and top
     - the views and flat timing parted at the flat read of nets across tile pins; read with coupling kept, they agree within 3.0 ps
     - own flat timing check on the release layouts
     - flat 6.9
     -
     - flat 9.7
     -
     -
     -
     -
     - f0d17a7
   * - top-16-release-1-2
     - tile and top
     - release 1.2: a clean make signoff of the release commit exits 0, on the layouts of release 1.1; the top's VSS drop is 1.996%
     - sign-off, release bars
     - tile 6.9, top 29.9
     - 0
     - tile 9.8, top 13.8
     -
     - 0
     - tile 2,786.8, top 2,763.5
     - tile 18,899, top 21,350
     - 2768aa4
   * - top-17-derivative
     - derivative
     - the derivative at two iterations on release 1.2's tile: spare height north of the array,
       routed and signed off but for levels; VSS drop 1.996% wherever the bumps are placed
     - sign-off
     - 28.0
     - 0
     - 15.7
     -
     - 0
     - 2,328.7
     - 8 tiles of 18,899, top 16,999
     - 28bce56
   * - top-18-release-1-3
     - tile, top and derivative
     - release 1.3: a clean make signoff of the release commit exits 0 with all three levels, the
       tile's and block's layouts byte for byte those of release 1.2
     - sign-off, release bars
     - tile 6.9, top 29.9, derivative 28.0
     - 0
     - tile 9.8, top 13.8, derivative 15.7
     -
     - 0
     - tile 2,786.8, top 2,763.5, derivative 2,328.7
     - tile 18,899, top 21,350, derivative 16,999
     - 37a4761
   * - tile-09-power
     - tile
     - power by group, kind, threshold class and unit; the rotating raw delay, threshold recovery
       and the port registers' trim take the tile from 20.36 to 17.64 mW and to SIGNOFF PASS
     - sign-off
     - 2.1
     - 0
     - 5.8
     -
     - 0
     - 2,862.8
     - 18,884
     - a7059e4
   * - top-19-power
     - top and derivative
     - the block's and derivative's power and drop maps; the ECO's design repair limited to
       violations; both levels at SIGNOFF PASS on the recovered tile
     - sign-off
     - top 6.4, derivative 11.9
     - 0
     - top 11.1, derivative 14.7
     -
     - 0
     - top 2,741.2, derivative 2,395.2
     - top 20,645, derivative 17,347
     - a7059e4
   * - top-20-release-1-4
     - tile, top and derivative
     - release 1.4: a clean make signoff of the release commit passes all three levels, and
       --release passes at each; layouts byte for byte those of records tile-09 and top-19
     - sign-off, release bars
     - tile 2.1, top 6.4, derivative 11.9
     - 0
     - tile 5.8, top 11.1, derivative 14.7
     -
     - 0
     - tile 2,862.8, top 2,741.2, derivative 2,395.2
     - tile 18,884, top 20,645, derivative 17,347
     - a7059e4
   * - ci
     - tile and top
     - make ci checks both levels at full size from an empty build folder
     - final timing of both levels
     - tile 6.9, top 29.9
     - 0
     - tile 9.8, top 13.8
     -
     - 0
     -
     - tile 18,899, top 21,350
     - 1d73a83
   * - signoff.csv
     - tile, top and derivative
     - figures of the whole sign-off of every level, against which the record check compares
     - sign-off
     - tile 2.092, top 6.441, derivative 11.934
     -
     - tile 5.791, top 11.129, derivative 14.673
     -
     -
     - tile 2,862.83, top 2,741.2, derivative 2,395.2
     - tile 15,691, top 11,780, derivative 11,214 synthesized
     - a7059e4
   * - top-21-spare-cells
     - tile, top, derivative
     - spare cells in every level, the tile at 63.18 um for 68% with them; all three levels signed off
     - sign-off
     - tile 6.547, top 5.425, derivative 13.204
     -
     - tile 7.600, top 14.432, derivative 15.860
     -
     -
     - tile 2,878.2, top 2,801.3, derivative 2,485.4
     - tile 15,691, top 11,810, derivative 11,140 synthesized
     - 4a75350
   * - top-22-spare-spacing
     - top, derivative
     - compact spare groups along the strip and in the middle channel, the wrap fence held; both block levels signed off
     - sign-off
     - top 13.395, derivative 11.892
     -
     - top 11.295, derivative 13.947
     -
     -
     - top 2,896.4, derivative 2,346.5
     - top 11,810, derivative 11,140 synthesized
     - f5d4bf9
   * - build-stamps
     - tile, derivative
     - a stage's content stamp recorded only once the stage has finished; a killed route redone
     - route
     -
     -
     -
     -
     -
     -
     -
     - a09369b
   * - top-23-metal-revision-1
     - top, derivative at metal revision 1
     - the change made on spare cells in metal alone, only the changed nets routed; both patched levels signed off
     - sign-off
     - top 13.218, derivative 11.956
     -
     - top 11.778, derivative 13.947
     -
     - 0
     - top 2,896.4, derivative 2,346.5
     - top 11,816, derivative 11,031 synthesized
     - 3e2bac8
   * - top-24-crossings
     - top, derivative laid out anew
     - the crossings mended in RTL with metal revision 1's function; both levels signed off
     - sign-off
     - top 10.705, derivative 13.215
     -
     - top 14.609, derivative 13.201
     -
     - 0
     - top 2,808.6, derivative 2,454.9
     - top 11,876, derivative 11,359 synthesized
     - 76a8263

Each figure comes from the record named in its row, and a cell is empty where that record gives
no figure.
