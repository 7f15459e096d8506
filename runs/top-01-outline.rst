Top outline at 2, 3 and 4 iterations
====================================

The top was synthesized and taken through floorplan and placement at ``ITERATIONS`` 2, 3 and 4,
to show that the outline keeps the aspect limit at every accepted size (review item R8). The
tiles are the tile's abstract from its clock tree stage (61.56 um square). No tile Liberty
existed yet, so only the top's own paths were timed, and neither scan nor a clock tree was built.

The floorplan script stretches the south strip at fewer rows until the aspect is 1.19:

.. code-block:: text

   top outline: 3 iterations, die 286.416 x 240.840 um, aspect 1.189
   top outline: tile 61.560 x 61.560 um, pitch 70.848 x 70.560 um, channels 9.288 x 9.000 um
   top outline: south strip 34.032 um, side margins 6.048 um

The floorplan check passed outline, layers, pins and macros at four iterations. Its scan checks
failed, because the top's own flops are not swapped and stitched yet.

.. list-table::
   :header-rows: 1

   * - ``ITERATIONS``
     - die (um)
     - aspect
     - strip (um)
     - synthesized cells
     - placed cells
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
   * - 4
     - 286.416 x 297.270
     - 1.038
     - 20.016
     - 11,805
     - 13,257
     - 18.9
     - 0
     - -4.0
   * - 3
     - 286.416 x 240.840
     - 1.189
     - 34.032
     - 11,500
     - 12,804
     - 24.9
     - 0
     - -4.0
   * - 2
     - 286.416 x 240.840
     - 1.189
     - 104.592
     - 11,209
     - 12,740
     - 21.6
     - 0
     - -7.6

Slack is at the slow corner with ideal clocks, after placement and setup repair. Hold is not
repaired before the clock tree. Not checked here: paths into and out of the tiles, routing, scan,
and the clock tree.
