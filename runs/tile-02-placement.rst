Tile placement with scan
========================

The floorplan swaps all 3,225 flops for SDFH scan flops and joins the 14 clock gates' test inputs
to ``scan_en``. Placement stitches 10 chains by location after a first placement by wire length
(322 or 323 flops each), buffers every port and places again for timing. The placed tile must
stay within 66% to 72% utilization (the floorplan and scan check), counted without taps and fill.

The first placements with the RTL repaired setup with threshold swaps barred, so that the SLVT
share could not grow. Repair then sized and buffered instead, and the tile came out at 74.2%,
which failed the utilization check:

.. code-block:: text

   FAIL utilization: 74.2% of 3723 um2 (3224 scan flops, 0 other flops) (66% to 72% when placed, from 68% at the floorplan)

Threshold swaps cost no area. With them allowed in placement repair, and kept barred in the
repairs after the clock tree, the share of SLVT cells stays well under the limit of 28%:

.. list-table::
   :header-rows: 1

   * - placement repair
     - setup WNS (ps)
     - TNS (ps)
     - utilization
     - SLVT
     - check
   * - sizes and buffers only
     - 23.3
     - 0
     - 74.2%
     - 15.8%
     - FAIL
   * - sizes, buffers and threshold swaps
     - 15.0
     - 0
     - 71.5%
     - 23.0%
     - PASS

Slack is at the slow corner with ideal clocks and estimated wires. The port buffers are RVT
BUFx2: the default choice was an SLVT BUFx3 on all 866 ports, which raised the SLVT share by
five points for no gain in timing.

The floorplan and scan check then passed in full on the placed DEF:

.. code-block:: text

   PASS utilization: 71.5% of 3723 um2 (3225 scan flops, 0 other flops)
   PASS outline: 62.100 x 62.100 um, sides differ by 0.00%
   PASS layers: signals to M5 (router M5), supply grid on M1 M2 M3 M5
   PASS pins: 875 pins, 420 facing pairs
   PASS macros: no macros
   PASS scan_flops: 3225 flops, all SDFH
   PASS scan_chains: 10 chains of own flops, longest 323 (10 on clk)

The early sign-off run on the placed DEF passed lock, placement (taps), exceptions and
constrained. It failed sdc, because the sign-off configuration gives no ``[[timing.port]]`` entry
for ``gain``, ``bypass``, ``rst_n`` and ``tile_first``, for the driver and load, and for the
``shift`` mode; those entries belong in the configuration, not in the constraints.
