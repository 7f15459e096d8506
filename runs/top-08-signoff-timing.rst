Top timing sign-off on the routed top
=====================================

The timing groups of the sign-off command (slack, electrical, clocks, sdc, constrained and
exceptions) were run on the routed top at four iterations, with the tiles by their Liberty views
at SS, TT and FF. The first run failed three groups:

.. code-block:: text

   fail hold/shift/SS: -0.034821 ns (at least 0), scan_in[160] to u_input.sample_data[8]$_DFF_P_/SI; 4 of 12653 endpoints miss
   fail hold/shift/FF: -0.027315 ns (at least 0), scan_in[1] to g_row[0].g_col[0].u_tile/scan_in[1]; 38 of 12653 endpoints miss
   fail endpoints/func: 8 endpoints are unconstrained: g_row[0].u_wrap.sum_out[19]$_DFF_P_/D, g_row[0].u_wrap.sum_out[9]$_DFF_P_/D, ...
   fail reasons: 2 of 11 exceptions have no reason (...): set_max_delay at constraints/ssbic.sdc:96, set_false_path at constraints/ssbic.sdc:97

The shift hold misses are on paths from the scan inputs. Layout times the functional mode, in
which the scan ports were false paths, so hold repair never saw them. In layout the scan ports now
keep their hold checks, and repair pads them.

The tile ties the sign bits of its power-sum outputs (bits 9 and 19) low, because a power sum is
never negative, and its timing view has no arc to them. The history wrap registers that take those
bits from column 3 were therefore unconstrained. The constraints now state the constant by case
analysis on those tile pins.

The ring reset and the clock crossing back to ``ring_clk`` shared their comments with the pair
above them. Each pair now has its own.

.. list-table:: Timing sign-off, worst over modes and corners
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - hold WNS (ps)
     - groups passed
   * - first
     - 23.0
     - -34.8
     - 3 of 6
   * - after the fixes
     - 23.4
     - 4.7
     - 6 of 6
   * - adjustment 0.10, 162 ps tile latency
     - 26.3
     - 5.5
     - 6 of 6
   * - tile's later views, scan_en setup left out in layout
     - 41.8
     - 3.7
     - 6 of 6

The last run (``build/signoff-top-timing``) gives, per mode and corner:

.. list-table:: Slack of the last run by corner (ps)
   :header-rows: 1

   * - corner
     - func setup
     - shift setup
     - func hold
     - shift hold
   * - SS
     - 41.8
     - 347.1
     - 29.4
     - 29.4
   * - TT
     - 204.4
     - 473.8
     - 15.6
     - 15.6
   * - FF
     - 254.2
     - 540.2
     - 5.2
     - 3.7

Its clock figures count the top's own registers only: latency 357 ps at SS, skew 12 ps, port
skew 6 ps and clock slew 25 ps.

The run read the same tile views that the top was routed with. The tiles are timed by their Liberty as given, not flat, so paths inside the tiles and the agreement
of the views with flat timing are not judged here. The other sign-off groups were not run.
