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

The project's clock tree and flat timing checks were run on this layout, with every tile by the
tile's routed netlist and parasitics:

.. code-block:: text

   PASS block_insertion: 410.5 ps from the clk pin at most
   PASS block_skew: 30.0 ps over 54083 flops
   PASS tile_insertion: 16 tiles, 150.4 to 160.5 ps from their pins, skew at most 9.8 ps
   PASS flat_setup: worst 2.7 ps (func SS)
   PASS flat_hold: worst 5.9 ps (func FF)
   PASS tile_input_hold: worst 10.3 ps at g_row[0].g_col[3].u_tile/raw_in[10], func FF
   FAIL model_agreement: 65280 comparisons at tile inputs, 774 over 10 ps, largest 51.4 ps, hold g_row[0].g_col[0].u_tile/bypass: model 289.2, flat 340.7 ps (func SS) (within 10 ps)

Flat setup (2.7 ps) is far below the top's own 41.8 ps because it includes the paths inside the
tiles. The comparisons over 10 ps are all at three kinds of tile input: ``return_in`` (52 to 68
at each corner in func), the hold of ``bypass`` (14 or 15) and, in shift, ``scan_in`` (160).
At every other tile input the tile's Liberty views agree with flat timing within 10 ps. Both
views read the same top netlist and parasitics, so the differences come from the tile's views or
from where the tile's parasitics join at its pins. They stay open.
