Top: ECO, tile latency and bump feed points
===========================================

The top was built again on the tile whose clock root now has two buffers (flow of commit
e24d2e3), which moved the tile's pin to flop latency from 162.1 to 184.9 ps. Three faults came out
on the way.

The top's stage template in ``flow/top.mk`` was expanded when make read the makefile, so the
stages got the tile's views and latency of the tile that existed then. In an empty build folder,
as in CI and in a clean ``make signoff``, that meant no tile Liberty at all; here it meant the old
latency (``counting 162.1 ps``). The template is now expanded when each stage runs.

The ECO stage decides on the routed top's timing as sign-off reads it, and repairs where that
leaves less than 2 ps of setup or 10 ps of hold. The routed top had 2.0 ps of hold at FF, on the
input ports, where the budget's reference register and the capturing register are timed early and
late.

.. code-block:: text

   top route timing FF func: setup WNS 262.3 ps, TNS 0.0 ps, hold WNS 2.0 ps, slew violations 0, capacitance violations 0
   top eco before, as sign-off times it: setup WNS 18.1 ps, hold WNS 2.0 ps, slew violations 0, capacitance violations 0
   [INFO RSZ-0038] Inserted 74 buffers in 70 nets.
   [INFO RSZ-0132] Resized 396 instances.
   [INFO RSZ-0032] Inserted 1340 hold buffers.
   top eco: 1726 cells added or resized, 1760 added or moved, 583 nets to route again
   top final timing SS func: setup WNS 18.1 ps, TNS 0.0 ps, hold WNS 39.6 ps, slew violations 0, capacitance violations 0
   top final timing FF func: setup WNS 262.6 ps, TNS 0.0 ps, hold WNS 14.3 ps, slew violations 0, capacitance violations 0

.. list-table::
   :header-rows: 1

   * - figure
     - routed
     - after the ECO
   * - setup, SS (ps)
     - 18.1
     - 18.1
   * - hold, worst corner (ps)
     - 2.0 (FF)
     - 14.3 (FF)
   * - cells of the top's own
     - 20,266
     - 21,680
   * - router violations
     - 0
     - 0

Setup is limited by the wrap paths of row 0 (column 3's tile to the wrap register and on to column
0's tile), hold by the sample inputs at FF.

Sign-off fed the top's grid over its M9 pin shapes at the die's edge, not at the bumps that the
floorplan document assumes, and read 1.65% on VDD. ``scripts/bump_sources.py`` now writes the bump
grid as feed points, one on each M9 strap under a bump, into ``signoff/ssbic_bumps.toml``, which
the block's configuration includes. A trial run of the check on the routed top:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 269 s
           drop/VDD: 0.39071 % (at most 2), 2.73 mV at clkbuf_3_2_0_clk_tree_registers_out (181.062, 18.63)
           drop/VSS: 0.38014 % (at most 2), 2.66 mV at clkbuf_leaf_53_clk_tree_registers_out (110.376, 3.78)

The register branch's delay buffers come in steps of about 12 ps, so the top's registers sit
9 ps ahead of the tiles' flops (403.1 ps against 412.5 ps at the cts stage).
