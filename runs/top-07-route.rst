Top routing to GDS
==================

The top was taken from its clock tree through global route, repair, detailed route, fill and
extraction to a GDS merged with the tile's, at four iterations on the tile's routed views.

The first global-route stage repaired design rules on the routes before timing. That buffered
nearly every net into or over a tile and undid the setup slack:

.. code-block:: text

   [INFO RSZ-9972] Found 7541 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 8074 buffers in 7896 nets.
   top groute: setup WNS -21.5 ps, TNS -208.1 ps, hold WNS 7.4 ps

No slew, capacitance or fan-out limit was broken before that step, so the stage now repairs only
hold and setup on the global routes.

The global router's layer adjustment was then lowered step by step. At 0.25 and 0.20 it left
edges over the reduced capacity in the south strip beside the middle channel, with real tracks
free (``2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks``). At 0.15
it ended clean once and left one edge in a later run. At 0.10 it ends with no congested edge, and
the detailed router ends with no violation at every setting.

.. list-table:: Top at four iterations, slow and fast corners
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - global route, design repair
     - -21.5
     - -208.1
     - 7.4
     - 2 edges
     - -
     - 25,829
     - 3,150
   * - global route, timing repair only
     - 12.5
     - 0
     - 7.2
     - 2 edges
     - -
     - 19,572
     - 2,613
   * - global route, adjustment 0.10
     - 11.1
     - 0
     - 6.2
     - 0
     - -
     - 19,904
     - 2,645
   * - routed, filled, extracted
     - 16.9
     - 0
     - 5.6
     - 0
     - 0
     - 19,904
     - 2,645

Cells and area are the top's own, without tiles, taps and fill. SLVT cells are 8.5% of them.
The antenna check found no violation (ASAP7's LEF has no antenna rules). The GDS holds the 16 tile
instances with the tile's own layout. Final slack is the flow's own, with the SPEF read back at
both corners.

The sign-off command's routing and drc groups were run on the merged GDS. The first run failed
only because the tile's GDS had been written again after the merge:

.. code-block:: text

   fail gds/cells: 1 cells differ between the GDS and the database: ssbic_tile is not drawn as in its library

On the top rebuilt with the tile's current GDS (record top-09) both pass. The deck ran on 174 of
the 870 windows of 10 um, and its 213,740 markers all lie in the 17 rules that stock blocks break
too, so the cut pitches of the M6 to M7 and M8 to M9 vias raise none. LVS, the power grid and the
IR drop of the routed top were not run.
