Tile synthesis
==============

The tile RTL (commit b00073c) was synthesized against the slow corner's LVT, RVT and SLVT
libraries with every register kept by name and polarity. SLVT flops and clock gates are barred,
so that the port registers are RVT or LVT, and DFFHQx4 is barred because it has no scan twin.

.. code-block:: text

   cells 16002
   registers 3225
   area 2294.367
   PASS slvt_share: 14.6% of 16002 cells in ssbic_tile (2341 SLVT)

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - cells
     - 16,002
   * - flops (all DFFHQNx1 or x2, RVT and LVT)
     - 3,225
   * - clock gates
     - 14 (ICGx1, from the RTL's wrapper)
   * - cell area
     - 2,294 um2
   * - cell area with scan flops
     - 2,530 um2
   * - SLVT share
     - 14.6%

The share of SLVT cells is steered by the price on leakage in synthesis (0.1 in place of the
default 0.04). On the first tile RTL (15,756 cells, 3,208 flops) it gave 16.8%, and the tile
later closed with 20.2% after layout, under the limit of 28%.

The estimate of synthesis misses the clock by 52 ps (ideal clocks, wires by fan-out). Layout
meets the clock, so no path was found too long in the RTL (see the routing record).

The tile side was set from the first synthesis at 68% with scan flops counted: 62.10 um die,
61.02 um core, 67.9% at the floorplan with this RTL. The delay-matching count was not run here.
