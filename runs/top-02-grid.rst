Top power grid and IR estimate
==============================

The top's grid was first built with the kit's strap pitches (M5 and M6 straps every 5.4 um) and
estimated with the assumed bump grid of the floorplan document (16 um bumps, each rail on a 50 um
grid, one row over the south strip), 1.6 W/mm2 in each tile and the top's own cells at their
default activity. The drop was well over the top's 2% share:

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 2.48e-02 V
   Percentage drop  : 3.54 %

The worst points were all in the south strip, where the top's logic is densest, and little of
the drop was on the tiles' pins. Halving the pitch of the M5 straps cut the drop most (to 2.0%);
halving M6 or M7 alone helped little. M5 and M6 at 2.688 um, with every strap centred on a track,
gave 1.8% and 1.9% on the tile stub.

On the tile's abstract from its clock tree stage the die shrank slightly, and VSS reached 2.01% at
one hot spot of the strip. Widening the M5 straps from 0.12 to 0.216 um brought it back under the
share.

.. list-table::
   :header-rows: 1

   * - grid
     - tile view
     - VDD drop
     - VSS drop
   * - M5, M6 at 5.4 um, M5 0.12 um
     - stub
     - 3.54%
     - 3.33%
   * - M5, M6 at 2.688 um, M5 0.12 um
     - stub
     - 1.78%
     - 1.85%
   * - M5, M6 at 2.688 um, M5 0.12 um
     - tree-stage abstract
     - 1.86%
     - 2.01%
   * - M5, M6 at 2.688 um, M5 0.216 um
     - tree-stage abstract
     - 1.60%
     - 1.50%

These are estimates on the placed top, with guessed tile power and no workload. Sign-off measures
the routed block with the workload's activity, and the tile's own 1% comes on top. The DRC of the
straps and of the M6 to M9 vias is not checked until the block is routed.
