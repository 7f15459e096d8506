Tile views against flat timing: where they parted
=================================================

Release 1.1 missed the hand-off condition that tile-to-tile slack from the tile's views agrees
with flat timing within 10 ps at every corner: 238 of 126,336 comparisons were over 10 ps, up to
13.2 ps, all at SS, the views always the pessimistic side. This record measures where the two
timings part on the release layouts (tile final DEF SHA-256 871a3aa5..., block 76e554fe...,
those of releases 1.0 and 1.1), before anything was changed, and gives the fix that the
measurement points to. The RTL, the layouts and the views are unchanged.

``make view-parting`` makes every table here (flow/signoff.mk): ``scripts/boundary_nets.py``
tabulates the tile's boundary cells and nets from its final DEF and SPEF;
``scripts/flat_timing.tcl`` runs once with the parasitics read as before and once as now, and
lists every comparison; ``scripts/view_parting.tcl`` times every tile pin of all 16 instances at
SS in ``func`` and ``shift`` from the views, from the earlier flat read and from the present one;
``scripts/view_parting.py`` joins them into the CSV files beside this record
(runs/top-15-view-parting/): ``agreement.csv`` (by corner, mode and bit class, before and
after), ``bits-SS.csv`` (by bit), ``summary-SS.csv`` (by class) and ``boundary-SS.csv`` (one row
for every comparison of the nine bits that miss, in every tile, 512 rows). The run took about
25 minutes with four timer sessions side by side.

The worst path
--------------

Setup from ``g_row[0].g_col[1]`` ``east_real_out[26]`` to ``g_row[0].g_col[2]``
``west_real_in[26]``, ``func`` at SS, both sides without reconvergence credit:

.. list-table::
   :header-rows: 1

   * - figure
     - view
     - flat, as read before
     - flat, coupling kept
   * - driver of the output pin
     - (inside the view)
     - BUFx2_ASAP7_75t_SL, 35.8 um from the pin
     - same
   * - tile net from the driver to the pin
     - 5.472 fF, the view's pin capacitance
     - 35.7 um on M4, 699 ohm, 2.867 fF to ground, 2.606 fF of coupling (tile SPEF)
     - same
   * - load at the driver
     - 6.837 fF: 5.472 in the view, 0.796 the top's net, 0.568 the far pin
     - 4.236 fF
     - 6.837 fF
   * - slew at the driver / at the far tile's first cell
     - 43.0 ps at the pin / 43.0 ps at the far pin
     - 27.0 / 27.6 ps
     - 41.1 / 42.4 ps
   * - arrival at the far side
     - 549.0 ps
     - 542.0 ps
     - 548.9 ps
   * - required time at the far side
     - 942.3 ps (setup constraint -36.5 ps)
     - 948.4 ps at BUFx4_ASAP7_75t_R behind the pin
     - 942.6 ps
   * - slack
     - 393.3 ps
     - 406.5 ps
     - 393.7 ps

The view's operating points lie inside its tables: the clock-to-output table at a clock slew of
10.0 ps (index 0 to 20 ps) and a load of 6.83 fF (index 5.47 to 23.04 fF), its slew table at
6.83 fF (5.47 to 11.52 fF), and the setup constraint at a clock slew of 9.5 ps (5 to 10 ps) and a
data slew of 43.0 ps (40 to 80 ps). None of the 512 rows is extrapolated.

Of the 13.2 ps, 7.0 ps are the later arrival that the larger load gives and 6.1 ps the later
required time that the slower slew gives at the far tile's first cell. Both come from one
difference: flat timing gave the driver 2.6 fF less than the nets on it hold. The missing part
is the tile net's coupling capacitance, which the tile's extraction puts at the port's node.
Read with ``read_spef -path`` after the top's SPEF and without ``-keep_capacitive_coupling``, that
part of a net across a tile pin is lost. Kept, the timer counts it to ground, as it does for the
tile read alone (the tile's own sign-off) and as the view counts it in its pin capacitance.

The nine bits
-------------

All 238 comparisons over 10 ps lie on nine bits, in the comparisons at both ends of one boundary
net. By bit, at SS in ``func`` (``shift`` gives the same figures on the five return bits;
ranges over the tiles; ``bits-SS.csv``):

.. list-table::
   :header-rows: 1

   * - bit
     - over 10 ps
     - largest before, after (ps)
     - driver, distance to pin
     - coupling at pin node (fF)
     - load: view, flat before, kept (fF)
     - first cell behind the far pin
   * - east_real_out[26], west_real_in[26]
     - 16, 12 of 32
     - 13.2, 0.5
     - BUFx2 SLVT, 35.8 um
     - 2.61
     - 6.10-7.03, 3.50-4.42, 6.10-7.03
     - BUFx4 RVT
   * - return_out[37], return_in[37]
     - 28, 24 of 32
     - 13.1, 0.6
     - BUFx4 RVT, 56.1 um
     - 3.64
     - 7.98-11.89, 4.34-8.25, same as view
     - BUFx2 RVT
   * - return_out[42], return_in[42]
     - 16, 12 of 32
     - 12.7, 0.6
     - BUFx2 SLVT, 56.3 um
     - 2.51
     - 7.24-10.58, 4.72-8.06, same as view
     - BUFx2 RVT
   * - return_out[40], return_in[40]
     - 12, 12 of 32
     - 10.2, 0.6
     - BUFx4 RVT, 58.6 um
     - 2.81
     - 7.64-9.12, 4.84-6.32, same as view
     - BUFx2 RVT
   * - return_out[34]
     - 1 of 32
     - 10.1, 0.6
     - BUFx2 SLVT, 55.8 um
     - 1.91
     - 7.12-8.87, 5.22-6.97, same as view
     - BUFx2 RVT

Where the same bits agree, the net carries little coupling at the pin. Row 3's ``return_in[37]``
is fed from the tile's own ``clean_out[37]``, driven by a BUFx3 LVT 2.2 um from its pin with
0.06 fF of coupling: view and flat load 0.85 fF either way, difference 0.2 ps. In rows 0 to 2 the
same pin is fed from the row below's ``return_out[37]`` (56 um inside that tile, 3.64 fF of
coupling) and parted by 13.1 ps. By class, the setup rows of the missing bits over 10 ps
average 2.6 to 3.0 fF of coupling at the pin node and 36 to 57 um from driver to pin; those of
the same bits under 10 ps average 1.3 fF (``summary-SS.csv``). The input cells behind every pin
sit within 2.2 um of it (``input371`` 0.7 um from ``west_real_in[26]``, 0.06 fF), so inputs lose
next to nothing.

Inner nets, which cross no pin, load the same in both reads: 512 drivers sampled in
``g_row[0].g_col[0]`` (every 40th) differ by 0.000 fF.

What moved between the 2.3 ps figure and release 1.0
-----------------------------------------------------

The release 1.0 record says that the same check agreed within 2.3 ps before the tile's clock
root buffer. The only change to the tile's flow between that check (commit f6b2ecc) and release
1.0 is the root buffer (``TILE_CLOCK_DELAY_BUFFERS``); the tree, its repair, routing and the
ECO follow from it. The tile was rebuilt without it in a scratch build, from the same placement::

   make BUILD=SCRATCH TILE_CLOCK_DELAY_BUFFERS= TOOL_THREADS=8 tile-views SCRATCH/ssbic_tile/final.spef SCRATCH/ssbic_tile/final.def

and timed in the release block by the same check, reading the scratch tile's netlist, SPEF and
views. The boundary drivers stand where they stand in the release (placement comes before the
tree: 35.77 um for ``east_real_out[26]``, 56.07 um for ``return_out[37]``); the router split each
net's capacitance differently (2.94 and 2.24 fF of coupling against 2.61 and 3.64 fF).

.. list-table::
   :header-rows: 1

   * - tile
     - read as before
     - coupling kept
   * - release (one root buffer)
     - 238 over 10 ps, largest 13.2 ps
     - 0 over 10 ps, largest 3.0 ps
   * - without the root buffer
     - 377 over 10 ps, largest 18.3 ps (TT 28 over, 12.4 ps)
     - 0 over 10 ps, largest 2.0 ps

Neither the root buffer, nor the placement, nor the ECO made the parting: without the buffer the
earlier read parts by more. The 2.3 ps figure could not be reproduced; which layouts and SPEF it
read is not recorded, and it is withdrawn. The release 1.0 record keeps its sentence with a note.

The fix
-------

The measurement puts the cause in the flat reading, not in the views or the tile's layout. The
flat timing check now reads both levels' SPEF with ``-keep_capacitive_coupling``
(``scripts/check_common.tcl``), and a new check, ``flat_parasitics``, holds every driver of a
net across a tile pin, in every flat session, to at least the capacitance that the tile's SPEF
totals for the tile nets on it. It fails the earlier read (``FAIL flat_parasitics: 2344 of
50772 drivers across tile pins see less than the tiles' own nets, first
g_row[0].g_col[1].u_tile/output844/Y: 5.184 fF against 5.657 fF (func SS)``) and a tile SPEF
whose output net with the most coupling lost it (``tests/cases/faults/check_faults.sh
flat_parasitics``: 15 of 8,462 drivers, ``return_out[37]``, 4.789 fF against 6.915 fF), and
passes the present read (8,462 drivers a session). The 10 ps, the corners, modes and points of
comparison are those of release 1.1.

After, on the same layouts and views (``agreement.csv``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - comparisons
     - over 10 ps, largest: before
     - after
   * - func SS
     - 26,368
     - 133, 13.2 ps
     - 0, 1.8 ps
   * - func TT
     - 26,368
     - 0, 9.9 ps
     - 0, 1.7 ps
   * - func FF
     - 26,368
     - 0, 7.4 ps
     - 0, 1.6 ps
   * - shift SS
     - 15,744
     - 105, 13.1 ps
     - 0, 2.0 ps
   * - shift TT
     - 15,744
     - 0, 9.9 ps
     - 0, 3.0 ps
   * - shift FF
     - 15,744
     - 0, 7.4 ps
     - 0, 3.0 ps

By class, largest difference before and after at SS: exchange 13.2 and 1.8 ps, power sum 1.0 and
1.0, return 13.1 and 0.7, samples (raw and clean in and out) 0.3 and 0.7, scan 1.9 and 2.0,
control 0.2 and 0.2; at TT the largest after is 3.0 ps (scan), at FF 3.0 ps (scan).

.. code-block:: text

   PASS flat_parasitics: 50772 drivers across tile pins see at least their tiles' nets
   PASS flat_setup: worst 6.9 ps (func SS)
   PASS flat_hold: worst 9.7 ps (shift FF)
   PASS tile_input_hold: worst 17.9 ps at g_row[0].g_col[0].u_tile/clean_in[6], func FF, without reconvergence credit
   PASS model_agreement: 126336 comparisons at tile pins, 0 over 10 ps, largest 3.0 ps, setup g_row[0].g_col[1].u_tile/scan_out[0]: model 5763.1, flat 5760.0 ps (shift FF)

Flat setup and hold are unchanged; tile-input hold moved from 17.8 to 17.9 ps. The check's
information line on the top's own endpoints, which it does not judge, reads a largest
difference of 48.8 ps after and 48.9 ps before, on the top's ``scan_out`` ports in ``shift`` at
FF, whose paths the check moves to the model view's port times.

Left alone
----------

The tile's output drivers on these bits sit 36 to 59 um inside the tile, where placement put
them beside their logic, so that each driver carries up to 12 fF of net. The views and flat
timing now agree on them, timing meets with hundreds of picoseconds on these paths, and moving
them would change the tile's layout for no figure that the measurement asks for. The views were
always right here: the view's pessimism was flat timing's optimism.
