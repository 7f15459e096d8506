Top clock tree
==============

The top's H-tree was built on the placed top at four iterations (record top-03), on the tile's
abstract from its clock tree stage and without the tile's timing views. The trunk, the H of each
row channel and one buffer under each tile's clock pin are placed by the clock script, the tree
builder builds the branch of the top's own registers and the ring clock, and delay buffers at the
start of the register branch bring its registers to the tiles' latency. The tiles' own pin to
flop latency was taken as 175 ps, the middle of their 150 to 200 ps window.

.. code-block:: text

   top tree: 16 tile clock pins, 2483 other sinks
   top tree: 8 delay buffers, tiles' pins at 233.8 ps, registers at 410.0 ps against 410.0 ps
   top tree: tiles' clock pins 229.6 to 237.7 ps, registers 402.0 to 436.9 ps
   top tree: insertion 436.9 ps, skew 35.0 ps, counting 175 ps from a tile's pin to its flops

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - cells
     - cell area (um2)
     - SLVT
   * - placement (ideal clocks)
     - 18.9
     - 0
     - -4.0
     - 13,257
     - 1,856
     - 7.0%
   * - clock tree, hold and setup repair
     - 24.2
     - 0
     - 6.3
     - 14,162
     - 1,948
     - 6.4%

The early sign-off run on this database passed lock, placement (taps), sdc, constrained and
exceptions. It needed port entries beyond the specification's limits (drivers and loads,
``ring_id``, the scan ports, and the sample ports in shift), which the top's sign-off
configuration must carry. The two false paths on the scan ports match nothing until the chains
are stitched.

Insertion (437 ps) and skew (35 ps) are inside the block's 650 ps and 120 ps, but both count the
tiles' internal latency as the assumed 175 ps, and slack covers only the top's own paths, at the
slow corner with wires estimated from placement. The tiles' real latency, flat timing across the
tiles, the fast corner with the tile views, and routing are not checked yet. Scan is not built, so
the shift paths are not in this run.
