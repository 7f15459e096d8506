Top on the tile's later views: scan enable setup
================================================

The tile flow wrote new views, and the top's RTL changed its crossings, so the top was built again
from synthesis to GDS at four iterations. The routed top then missed setup, on one kind of path
only:

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: g_row[1].g_col[1].u_tile
                        -137.53  752.38   library setup time
                                 -23.29   slack (VIOLATED)

The new tile views ask for 138 ps of setup at the tile's ``scan_en`` pin, and the enable's buffer
tree to the upper rows takes about 270 ps. Layout leaves ``scan_en`` free so that the shift paths
get hold repair, and so it also timed the enable's own paths against the 709 ps clock. scan_en
changes only between modes and is constant in both sign-off modes, so these paths have no setup
bound at the core clock. The constraints now leave their setup out while layout keeps the enable
free. Hold from ``scan_en`` is still timed and repaired.

.. list-table:: Top at four iterations on the tile's later views, slow and fast corners
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - tree, enable timed
     - -41.3
     - -121.7
     - 2.8
     - -
     - -
     - 19,053
     - 2,567
   * - routed, enable timed
     - -23.3
     - -44.2
     - 6.5
     - 0
     - 0
     - 20,112
     - 2,662
   * - tree, enable setup left out
     - 27.3
     - 0
     - 3.6
     - -
     - -
     - 19,039
     - 2,585
   * - routed, enable setup left out
     - 31.7
     - 0
     - 5.9
     - 0
     - 0
     - 19,569
     - 2,634

The routed tree puts the tiles' clock pins at 231 to 248 ps and the top's registers at 381 to
395 ps, for an insertion of 410 ps and a skew of 29 ps across the block, with the tile's 162 ps
counted from its pin to its flops. The floorplan and scan check and the scan shift simulation
gave the same results as in the scan record.
