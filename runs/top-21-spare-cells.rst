Spare cells and the 68% tile
============================

The tile, the four-iteration block and the derivative were rebuilt with spare cells in their base
layers (floorplan, *Spare cells*) and with the tile sized for 68% utilization at the floorplan,
spares counted. The flow of commit 4a75350 built all three levels in a build folder of their own
at 8 threads a layout step (``make tile``, then ``make top-gds top-timing`` for each block level
at 7 threads side by side). The RTL is unchanged. The tile's synthesis is that of release 1.4;
the tops were synthesized again, since they read the tile's new timing view, and came out with
11,810 and 11,140 cells (11,780 and 11,214 before) and the same area within 0.1%.
Each level then had a whole ``signoff run ... --record`` of its own, one at a time, and ``make
own-checks`` ran on the same layouts. The testbench of those runs was the working copy of commit
5161e1b's tile runs (two ``scan_en`` runs added).

Cause and change
----------------

Release 1.4's tile started at 69.0% and placed at 72.8%, over the own check's 66% to 72%, because
the raw delay had added 47.5 um2 at an unchanged 62.1 um side. The die side stays a multiple of
0.54 um, so the next sides are 62.64 um (68.7% with spares) and 63.18 um (67.5%). The tile is now
63.18 um, under the outline goal of 63.25 um, and starts at 67.6% with its 16 spare groups
(34.8 um2). The block and the derivative follow from the tile's LEF by the same scripts: pitches
of 72.576 and 72.192 um, channels of 9.396 and 9.012 um, the same side margins, south strip and
pin order. The bump grid is unchanged, and ``scripts/bump_sources.py`` gives the same feed points
on the new dies.

.. code-block:: text

   tile floorplan: die 63.18 um square, core 62.10 um
   tile spares: 16 groups of 19 cells, 34.8 um2, grid pitch 15.53 um
   tile spares: 15995 cells, 2605.1 um2, utilization 67.6%, SLVT 15.6%
   tile place: 17635 cells, 2745.2 um2, utilization 71.2%, SLVT 21.8%
   top spares: 15 groups of 19 cells, 32.6 um2, strip pitch 26.47 um      (ssbic)
   top spares: 13 groups of 19 cells, 28.2 um2, strip pitch 26.47 um      (ssbic_i2)

Results
-------

.. code-block:: text

   SIGNOFF PASS ssbic_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... power_mw=17.589 period_ns=0.709 setup_slack_ns=0.006547 hold_slack_ns=0.0076
   mutants all pass 100 % (at least 85), 30 of 30 caught (3 others proved equivalent)
   mutants control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

   SIGNOFF PASS ssbic: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... die_area_um2=89178 ... power_mw=302.46 period_ns=0.709 setup_slack_ns=0.005425
            hold_slack_ns=0.014432 ... throughput_gsps=45.134
   ir drop/VDD pass 1.6929 % (at most 2), 11.8 mV at g_row[0].g_col[1].u_tile (109.056, 51.606)
   ir drop/VSS pass 1.6726 % (at most 2), 11.7 mV at g_row[0].g_col[3].u_tile (256.716, 51.606)

   SIGNOFF PASS ssbic_i2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... die_area_um2=72308 ... power_mw=157.91 period_ns=0.709 setup_slack_ns=0.013204
            hold_slack_ns=0.01586 ... throughput_gsps=45.134
   ir drop/VDD pass 1.6927 % (at most 2), 11.8 mV at g_row[0].g_col[1].u_tile (109.056, 51.606)

   PASS utilization: 71.2% of 3856 um2 (3257 scan flops, 0 other flops)
   PASS spares: 16 groups of 19 cells, 34.8 um2; 0 of 12306 logic cells beyond 16 um, farthest 15.5 um
   FAIL spares: 15 groups of 19 cells, 32.6 um2; 1525 of 8538 logic cells beyond 16 um, farthest 138.1 um   (ssbic)

The record check wrote each level's figures to ``runs/signoff.csv`` instead of comparing them,
because they were recorded anew.

.. list-table:: Against release 1.4 (runs/top-20-release-1-4.rst)
   :header-rows: 1

   * - figure
     - release 1.4
     - spare cells
   * - tile cells, placed and routed
     - 18,884
     - 18,943
   * - tile spare groups, cells, area
     - none
     - 16, 304, 34.8 um2 (1.49% of 2,334.1 um2)
   * - tile utilization at the floorplan, placed
     - 69.0%, 72.8%
     - 67.6%, 71.2%
   * - tile outline
     - 62.1 um square, 3,856 um2
     - 63.18 um square, 3,992 um2
   * - tile setup, hold (sign-off)
     - +2.1 ps, +5.8 ps
     - +6.5 ps, +7.6 ps
   * - tile power at TT
     - 17.643 mW
     - 17.589 mW
   * - tile drop, VDD and VSS
     - 0.368%, 0.332%
     - 0.508%, 0.338%
   * - tile SLVT share
     - 10.3%
     - 8.9%
   * - tile insertion from the clk pin, skew
     - 183.5 to 197.5 ps, 14.1 ps
     - 182.0 to 197.7 ps, 15.8 ps
   * - top cells (block)
     - 20,645
     - 21,320
   * - top spare groups, cells, area (block)
     - none
     - 15, 285, 32.6 um2 (1.88% of 1,735.4 um2)
   * - block outline
     - 288.144 x 299.700 um, 86,357 um2
     - 293.328 x 304.020 um, 89,178 um2
   * - block setup, hold
     - +6.4 ps, +11.1 ps
     - +5.4 ps, +14.4 ps
   * - block power at TT
     - 303.17 mW
     - 302.46 mW
   * - block drop, VSS and VDD
     - 1.733%, 1.635%
     - 1.673%, 1.693%
   * - block placed cells, all levels
     - 322,789
     - 324,408
   * - block insertion, skew, tile instances
     - 428.7 ps, 35.0 ps, 175.0 to 189.2 ps
     - 429.6 ps, 37.2 ps, 173.6 to 189.5 ps
   * - derivative top cells, spare groups
     - 17,347, none
     - 17,943, 13 (28.2 um2, 1.72%)
   * - derivative outline
     - 288.144 x 243.270 um, 70,097 um2
     - 293.328 x 246.510 um, 72,308 um2
   * - derivative setup, hold
     - +11.9 ps, +14.7 ps
     - +13.2 ps, +15.9 ps
   * - derivative power, drop (worst rail)
     - 157.82 mW, 1.733%
     - 157.91 mW, 1.693%

The tile's setup rose by 4.4 ps with the larger core. Its VDD drop rose by 0.14 points, with the
worst node at an input buffer near the east edge; the cause was not analysed, and the figure is
half the tile's 1% limit. Power fell slightly in the tile and the block, since threshold recovery
found more slack to spend. The spare flops add 16 clock sinks to the tile's 3,241.

Not met and not run
-------------------

The own spares check fails at both top levels: 1,525 of the block top's 8,538 logic cells and
1,428 of the derivative's 8,882 lie more than 16 um from a group, 1,160 of the block's in the
south strip and 370 in the channels. Covering the whole 20 um strip within 16 um along x and y
takes about 21 whole groups, 2.6% of the top's synthesized logic, over the 2% bound. Both are
listed in signoff/pending.

``signoff run signoff/ssbic_tile.toml --release`` (its own ``--out``) then passed on the same
tile layout:

.. code-block:: text

   SIGNOFF PASS ssbic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Not run on these layouts: ``signoff run --release`` of the block and the derivative, a clean
``make signoff`` of the commit, and the own flat timing and view agreement checks (still running
when this record was written). The place stage of the tile was rebuilt once at 2 threads by
mistake while the block's sign-off ran; it was rebuilt at 8 threads and the routed DEF came out
byte for byte the same, so the final layout and every figure above are those of the first build.
