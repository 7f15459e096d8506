Top scan chains
===============

The top's own flops were swapped for scan flops after the floorplan and stitched by location after
a first global placement, at four iterations, on the tile's routed views. The chains use
``scan_in[160]`` to ``[169]`` and ``scan_out[160]`` to ``[169]``. The four flops of the two reset
synchronizers clear asynchronously and stay plain, out of every chain.

The first stitch stopped at once:

.. code-block:: text

   scan_stitch: g_row\[0\].g_col\[0\].u_tile is no scan flop

With the tile's Liberty read, each tile is a register of ``clk``, and the stitch takes every
register of its clock. The placement script now takes the tiles' and the reset synchronizers'
clock pins off the clock while the stitch runs and joins them again after it:

.. code-block:: text

   scan_stitch: 2481 flops of clk in 8 chains, longest 311, shortest 310
   scan_stitch: 366 flops of ring_clk in 2 chains, longest 183, shortest 183
   top scan: 4 reset synchronizer flops left out of the chains

The timing-driven placement that follows the stitch first added its own buffers, which repair
then mostly replaced. Leaving them out (``-keep_resize_below_overflow 0``) saved 3,000 cells and
left more slack:

.. list-table:: Placement at four iterations, slow corner, ideal clocks
   :header-rows: 1

   * - placer's own buffering
     - cells
     - cell area (um2)
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
   * - kept
     - 21,049
     - 2,642
     - 12.2
     - 0
     - 2.5
   * - left out
     - 18,009
     - 2,537
     - 17.0
     - 0
     - 2.5

The project's floorplan and scan check passed on the placed and on the routed top, except for one
item:

.. code-block:: text

   PASS scan_chains: 10 chains of own flops, longest 311, 160 through tiles (8 on clk, 2 on ring_clk)
   FAIL scan_flops: 4 storage cells not scanned, first u_core_reset_sync.first_stage$_DFF_PN0_ (DFFASRHQNx1_ASAP7_75t_R) (every flop a scan flop)

That check counts every flop, and the reset synchronizers cannot be scan flops in this kit, so
the failure stands until the check leaves them out. It does not show a fault of the layout. No
chain ends on a synchronizer's first stage.

The project's scan shift simulation on the routed top's netlist, with the tile's routed netlist in
every tile, shifted a pattern through all 170 chains:

.. code-block:: text

   PASS scan_shift: 170 chains shift, 183 to 323 flops
