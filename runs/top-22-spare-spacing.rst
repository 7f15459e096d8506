Spare spacing at the top and the held wrap fence
================================================

Release 1.5's first layouts (runs/top-21-spare-cells.rst) left 1,525 of the block top's 8,538
logic cells and 1,428 of the derivative's 8,882 more than 16 um from a spare group. Two more
placements of the top's groups were tried, each within the 2% bound on spare area, and the third
was built to GDS at both block sizes and signed off. The tile is unchanged: its layout, views
and sign-off are those of runs/top-21-spare-cells.rst. The tops' synthesis is unchanged too
(11,810 and 11,140 cells); the flow of commit f5d4bf9 rebuilt them from the floorplan at
8 threads a layout step, the two levels side by side.

Cause
-----

The own spares check, run on the first layouts and read cell by cell, put the far cells in two
places. In the south strip, the 11 full groups at a pitch of 26.5 um over the whole die leave
cells up to 13.2 um away along x and 9.3 um along y, 22.5 um in all, and two of them stood beyond
the ends of the array, where few cells are. In the channels, 370 far cells were the history wrap
registers, which stood in the channel west of column 1 and in the channels between the rows,
not in the middle channel where the floorplan fences them and where the row groups stood.

Reading the floorplan script showed why: the fence was made before the scan swap, which rebuilds
every flop under its own name, so the new flops belonged to no group: the final DEFs of release
1.4 and of release 1.5's first layouts hold the four regions and no group. The fence is now made
after the swap (commit d1d7daa), and all 90 registers of each row stand in the middle channel.

Attempts
--------

.. list-table:: Logic cells of the top more than 16 um from a group (own spares check)
   :header-rows: 1

   * - attempt
     - groups (block, derivative)
     - where
     - area, share (block)
     - block
     - derivative
     - stage read
   * - 1, release 1.5's first layouts
     - 15, 13 of 19 cells
     - 11 along the strip over the die's width, one in the middle channel beside each row
     - 32.6 um2, 1.88%
     - 1,525 of 8,538, farthest 138.1 um
     - 1,428 of 8,882, farthest 102.1 um
     - final
   * - 2
     - 16, 15 of 19 cells
     - 12 (block) or 13 along the strip between the outer tile columns' centres, where most of
       its logic stands, one in the channel west of column 1 beside each row, where the wrap
       registers then stood
     - 34.8 um2, 2.00%
     - 624 of 8,539, farthest 138.5 um
     - 278 of 8,184, farthest 150.2 um
     - placement
   * - 3, built
     - 27, 25 compact groups of 13 cells
     - 19 along the strip over the array's width (pitch 14.78 um), and two (block) or three
       (derivative) in the middle channel beside each row, with the wrap fence held
     - 34.2 um2, 1.97%
     - 199 of 8,550, farthest 31.9 um
     - 5 of 8,186, farthest 16.3 um
     - final

Attempt 2 ran in a build folder of its own to placement, from the working tree of commit 603d9d7
with the strip span and the channel moved by hand (``TOP_SPARE_*`` settings on make's command
line); its figures are the own check on its placed DEF. Attempt 3 is commit f5d4bf9.

Covering every cell within 16 um is not possible within the bound. The strip's cells lie up to
9.3 um from its middle along y, so groups along it reach them all only at a pitch of 13.3 um or
less, 22 groups over the array's width. A fenced channel, 9.4 um by 63.2 um, needs three groups.
That is 34 compact groups in the block (43.1 um2, 2.5% of its 1,735.4 um2 of synthesized logic)
and 28 in the derivative (35.5 um2, 2.2% of 1,635.9 um2). In the block, most of the 199 far cells
are wrap registers and the AO32 gates beside them at the north ends of the fences, which two
groups a row reach only within 11 um of their centres along y; the derivative's five are strip
cells at the strip's edge halfway between two groups. Both rows stay in signoff/pending with
these figures.

.. code-block:: text

   top spares: 27 groups of 13 cells, 34.2 um2, strip pitch 14.78 um      (ssbic)
   top spares: 25 groups of 13 cells, 31.7 um2, strip pitch 14.78 um      (ssbic_i2)
   top wrap register of row 0: 90 cells in the middle channel             (each row, both levels)
   FAIL spares: 27 groups of 13 cells, 34.2 um2; 199 of 8550 logic cells beyond 16 um, farthest 31.9 um
   FAIL spares: 25 groups of 13 cells, 31.7 um2; 5 of 8186 logic cells beyond 16 um, farthest 16.3 um

Results
-------

Each block level had a whole ``signoff run ... --record`` of its own, one at a time, and the own
checks of both levels ran on the same layouts.

.. code-block:: text

   SIGNOFF PASS ssbic: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... synth_cells=11810 die_area_um2=89178 ... cell_area_um2=2896.4 power_mw=302.99
            period_ns=0.709 setup_slack_ns=0.013395 hold_slack_ns=0.011295 ... throughput_gsps=45.134
   drop/VDD pass 1.692 % (at most 2), 11.8 mV at g_row[0].g_col[1].u_tile (109.056, 51.606)
   drop/VSS pass 1.6733 % (at most 2), 11.7 mV at g_row[0].g_col[3].u_tile (256.716, 51.606)
   PASS block_insertion: 429.9 ps from the clk pin at most
   PASS block_skew: 44.2 ps over 54622 flops
   PASS tile_insertion: 16 tiles, 173.6 to 189.5 ps from their pins, skew at most 15.8 ps
   PASS flat_setup: worst 9.2 ps (func SS)
   PASS flat_hold: worst 8.0 ps (func FF)
   PASS tile_input_hold: worst 18.1 ps at g_row[0].g_col[2].u_tile/return_in[14], func FF
   PASS model_agreement: 126336 comparisons at tile pins, 0 over 10 ps, largest 1.4 ps
   PASS scan_shift: 170 chains shift, 184 to 326 flops
   PASS slvt_share: 2.3% of 21170 cells in ssbic (479 SLVT)

   SIGNOFF PASS ssbic_i2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... synth_cells=11140 die_area_um2=72308 ... cell_area_um2=2346.5 power_mw=157
            period_ns=0.709 setup_slack_ns=0.011892 hold_slack_ns=0.013947 ... throughput_gsps=45.134
   drop/VDD pass 1.6913 % (at most 2), 11.8 mV at g_row[0].g_col[1].u_tile (109.056, 51.606)
   drop/VSS pass 1.6721 % (at most 2), 11.7 mV at g_row[0].g_col[3].u_tile (256.716, 51.606)
   PASS block_insertion: 362.8 ps from the clk pin at most
   PASS block_skew: 35.0 ps over 28310 flops
   PASS tile_insertion: 8 tiles, 173.6 to 189.5 ps from their pins, skew at most 15.8 ps
   PASS flat_setup: worst 9.2 ps (func SS)
   PASS flat_hold: worst 8.0 ps (func FF)
   PASS tile_input_hold: worst 22.6 ps at g_row[0].g_col[2].u_tile/return_in[14], func FF
   PASS model_agreement: 61248 comparisons at tile pins, 0 over 10 ps, largest 1.3 ps
   PASS scan_shift: 90 chains shift, 173 to 326 flops
   PASS slvt_share: 3.0% of 17157 cells in ssbic (509 SLVT)

The record check wrote each level's figures to ``runs/signoff.csv`` instead of comparing them.

.. list-table:: Against release 1.5's first layouts (runs/top-21-spare-cells.rst)
   :header-rows: 1

   * - figure
     - first layouts
     - compact groups, fence held
   * - block top cells, cell area
     - 21,320, 2,801.3 um2
     - 21,170, 2,896.4 um2
   * - block spare groups, cells, area
     - 15 of 19, 285, 32.6 um2 (1.88%)
     - 27 of 13, 351, 34.2 um2 (1.97%)
   * - block setup, hold (sign-off)
     - +5.4 ps, +14.4 ps
     - +13.4 ps, +11.3 ps
   * - block power at TT
     - 302.46 mW
     - 302.99 mW
   * - block drop, VDD and VSS
     - 1.693%, 1.673%
     - 1.692%, 1.673%
   * - block insertion, skew
     - 429.6 ps, 37.2 ps
     - 429.9 ps, 44.2 ps
   * - block flat setup, hold, tile-input hold
     - not run on these layouts
     - +9.2 ps, +8.0 ps, +18.1 ps
   * - block placed cells, all levels
     - 324,408
     - 324,258
   * - derivative top cells, cell area
     - 17,943, 2,485.4 um2
     - 17,157, 2,346.5 um2
   * - derivative spare groups, area
     - 13 of 19, 28.2 um2 (1.72%)
     - 25 of 13, 31.7 um2 (1.94%)
   * - derivative setup, hold
     - +13.2 ps, +15.9 ps
     - +11.9 ps, +13.9 ps
   * - derivative power, drop (worst rail)
     - 157.91 mW, 1.693%
     - 157.00 mW, 1.691%
   * - derivative insertion, skew
     - not run on these layouts
     - 362.8 ps, 35.0 ps

With the fence held, the block's slowest path gained 8 ps and its top's cell area grew by 95 um2
(3.4%): timing repair added 2,497 rebuffer cells (966 before), against 1,241 fewer slew and wire
buffers (3,125) and 505 fewer hold buffers (2,200), counted by instance name in the final DEFs.
The derivative's top fell by 139 um2, and its slack moved by 1.3 ps. The block's skew rose by
7 ps; its cause was not analysed, and it is a third of the 120 ps limit.

Tile drop
---------

The tile's VDD drop rose from 0.368% in release 1.4 to 0.508% in release 1.5's tile (0.338% on
VSS), read here from its last whole sign-off. The tile's 11 VDD straps on M5 stand 5.4 um apart
from x = 3.432 um, as in release 1.4, so the 1.08 um that the tile grew all lies east of the last
strap, at x = 57.432 um: the east edge is now 5.75 um from it (4.67 um before). The worst node is
an input buffer at x = 62.397 um, at that edge. The figure is half the tile's 1% limit; moving the
straps was not tried.

Release runs
------------

``signoff run --release`` then ran on the same layouts in the working checkout, one level at a
time, each with an ``--out`` of its own; the record check compared every figure with the rows
that the whole runs above wrote.

.. code-block:: text

   signoff run signoff/ssbic.toml --release --out build/signoff/ssbic-release
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ssbic: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff run signoff/ssbic_i2.toml --release --out build/signoff/ssbic_i2-release
   SIGNOFF PASS ssbic_i2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The tile's ``--release`` run of runs/top-21-spare-cells.rst stands, since its layout is unchanged.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit e3b1dd1, with an empty environment, took 1,837 s and
failed two of its 22 parts: the equivalence of the block and of the derivative was REJECTED
(exit 3, "scan_link_161_1_spare_4_12_SDFHx1 has no source"). The compact groups put two spare
flops next to each other in one chain, and the netlist copy's bypass joined the second one's
output to the first one's output net, which it had already removed. The bypass now follows each
link upstream to the first scan input that no spare flop drives (commit c1c1be2). Rerun by hand
on that CI run's final netlists with its job files, both prove EQUIVALENT (exit 0); the other 20
parts passed, the own spares checks failing as listed.

Clean sign-off
--------------

``make signoff`` in a clean clone of commit c1c1be2 beside the locked limits, in an empty build
folder, with 8 threads a layout step: 9,298 s (19:56:28 to 22:31:26), exit 0. Later commits
change only documents and records. Its tile run used the tile testbench as committed, with the
``scan_en`` runs' every-cycle port checks of commit 603d9d7, which came after the tile's whole
run of runs/top-21-spare-cells.rst. It built the tile, the block and the derivative from RTL to GDS, signed off the tile
and then each block level, and ran the own checks of all three levels. The final DEFs are byte
for byte those of the working build that the runs above read (SHA-256 tile 71a7b7a540bff4e5...,
block 48dbdec0056b5638..., derivative f4118ac8328dde95...).

.. code-block:: text

   SIGNOFF PASS ssbic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssbic: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ssbic_i2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own-checks: ssbic_tile, 0 failed
   own-checks: ssbic, 0 failed          (spares fails as listed in signoff/pending)
   own-checks: ssbic_i2, 0 failed       (spares fails as listed in signoff/pending)
   own-checks: 0 of 3 levels failed

The own checks of the clean run gave the figures of the working build above: flat setup +9.2 ps,
hold +8.0 ps, tile-input hold 18.1 ps (block) and 22.6 ps (derivative), model agreement largest
1.4 and 1.3 ps.
