Tile routing, GDS and views
===========================

The tile RTL (commit b00073c) was taken from synthesis through detailed routing, the GDS and its
hand-off views, with the flow of commit b05b1e2. Global routing found no overflow
(one gcell edge over its adjusted capacity, with free tracks left), and the router finished with
no violation. Repair on global routes added 192 hold buffers.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - cells
     - area (um2)
     - utilization
     - SLVT
   * - floorplan
     - (no wires)
     -
     -
     - 16,002
     - 2,530
     - 67.9%
     - 14.6%
   * - placement
     - 15.0
     - 0
     - 7.5
     - 17,612
     - 2,662
     - 71.5%
     - 23.0%
   * - clock tree
     - 0.6
     - 0
     - 0.2
     - 18,103
     - 2,725
     - 73.2%
     - 20.7%
   * - global route, repaired
     - 2.6
     - 0
     - 2.7
     - 18,295
     - 2,741
     - 73.6%
     - 20.2%
   * - extracted, final
     - 0.7
     - 0
     - 2.9
     - 18,295
     - 2,741
     - 73.6%
     - 20.2%

Slack is the worst over the slow and fast corners in the functional mode with ``scan_en`` free.
The worst setup paths at the end are port paths from the last flop of a chain to ``scan_out``
(0.7 ps) and from output registers to their pins (3 to 5 ps); the worst inside the tile runs from
the Hilbert window (``real_window``) to ``u_hilbert.filter_sum`` with 4 ps. No path is
structurally too long in the RTL.

Sign-off groups run on the final DEF and GDS (``signoff run --only``, each in its own folder):

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       10 of 10 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - 7.5 / 67.2 / 89.0 ps
   * - hold slack, func, SS / TT / FF
     - 10.6 / 12.5 / 6.9 ps
   * - setup slack, shift, SS
     - 19.5 ps
   * - clock latency at the registers, SS / TT / FF
     - 156 / 112 / 88 ps
   * - clock skew, port register skew, clock slew
     - 12.8 ps, 6.0 ps, 31.7 ps
   * - router violations
     - 0
   * - power (workload), static IR drop
     - 18.5 mW, 0.44% (3.0 mV), against the tile's share of 1%
   * - wire
     - 71,623 um, M2 to M5

The LEF abstract and the slow, typical and fast Liberty views were written, each corner in a
session of its own from the constraints without the driving cell.

Not run here: the function, logic, sdc, constrained and exceptions groups of a whole sign-off
run, equivalence of the final netlist, and the delay-matching count. The early run on the placed
DEF failed sdc on missing entries of the sign-off configuration (see the placement record). The
views were not yet read back by the top, so the agreement of tile-to-tile slack between the views
and flat timing is unchecked.
