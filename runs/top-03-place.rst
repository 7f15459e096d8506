Top placement at four iterations
================================

The full-size top was placed with timing repair on the tile's abstract from its clock tree stage.
Only the top's own paths are timed: the tile has no Liberty yet, so paths into and out of the
tiles, including the wraps and the return registers' inputs, are not judged.

The first placement put each row's history wrap register beside column 0, at the west margin,
because nothing pulled it towards the middle of its row. A placement region now holds it in the
middle channel beside its row, as the plan asks, which also splits the wire from column 3.

After buffering and repair of slew and fan-out the carrier level register, which feeds all 32
lanes across the strip, was the worst path. Setup repair fixed it, and the monitor's squarers are
now the closest paths:

.. code-block:: text

   resized  -92.40  u_commit_sync.level[2] -> u_carrier.raw[310]
   place     18.86  u_monitor.g_column[1].u_column.square_stage[5][7] -> square_sum[17]

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - cells
     - cell area (um2)
     - SLVT
   * - synthesis (estimate)
     - -23.7
     - -
     - -
     - 11,805
     - 1,736
     - 7.2%
   * - global placement
     - 14.2
     - 0
     - -19.7
     - 12,185
     - 1,778
     - 6.7%
   * - repair of slew and fan-out
     - -92.4
     - -3,572
     - -7.6
     - 14,467
     - 1,938
     - 11.3%
   * - setup repair, legal
     - 18.9
     - 0
     - -4.0
     - 13,257
     - 1,856
     - 7.0%

Slack is at the slow corner with ideal clocks. A trial global route on the placed database ended
with no overflow (M6, where the exchange and wraps run, was 34% used). Not done yet: scan, the
clock tree, hold repair, routing and the tile's timing.
