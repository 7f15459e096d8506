Continuous integration
======================

CI checks every landing of ``ssbic_tile`` and ``ssbic`` at full size. ``.ci/run`` sets up a plain
environment, checks the tools and runs ``make ci``, which you can also run in your own checkout.
The sign-off configurations read the layouts under ``build/``, so ``make ci`` refuses to run
unless ``build/`` leads to the build folder that it writes (``BUILD_ROOT``). In a fresh clone
``.ci/run`` links ``build/`` to ``/var/cache/ssbic/ci-build``, which stays on the machine between
runs. A stage is redone only when the content of its inputs changes, so a landing that touches
neither RTL nor flow takes the layouts from the cache.

Parts
-----

``make ci`` runs fifteen parts, five at a time, and closes with one line such as
``15 passed, 0 failed``. It exits non-zero if any part fails. A part that needs a failed part is
counted as failed and not run.

.. list-table::
   :header-rows: 1
   :widths: 22 50 10 10

   * - part
     - runs
     - fresh (s)
     - cached (s)
   * - ``function-ssbic_tile``
     - sign-off of lock, design, bench and mutants (4 cores)
     - 285
     - 337
   * - ``function-ssbic``
     - the same for the top
     - 149
     - 192
   * - ``flow-ssbic_tile``
     - the tile from synthesis through routing and its final stage, and its LEF and Liberty views
     - 39
     - 1
   * - ``flow-ssbic``
     - the top from synthesis through routing and its final stage, on the tile's views
     - 78
     - 78
   * - ``figures-ssbic_tile``, ``figures-ssbic``
     - flow figures of the final stage (see below)
     - 0
     - 0
   * - ``early-ssbic_tile``, ``early-ssbic``
     - early sign-off on the placed DEF of each level
     - 97, 128
     - 124, 148
   * - ``equiv-ssbic_tile``, ``equiv-ssbic``
     - equivalence of the final netlist with the RTL, the top with its tiles at their pins
     - 6, 11
     - 6, 14
   * - ``floorplan-ssbic_tile``, ``floorplan-ssbic``
     - floorplan and scan check on the placed DEF
     - 2, 2
     - 2, 2
   * - ``slvt-ssbic_tile``, ``slvt-ssbic``, ``delay-bits``
     - SLVT share of each final netlist, delay-matching bits of the tile
     - 1, 1, 0
     - 2, 2, 0
   * - whole run
     - ``.ci/run`` from a fresh clone, with an empty HOME
     - 286
     - 337

The fresh column is a run into an empty ``BUILD_ROOT`` on commit ``9c76122``, with the top still
ending at its clock tree. The cached column is the next run on commit ``cb5d218``, in which the
tile came from the cache and the top, whose flow had changed, was redone through routing. The
tile's mutant run sets the length of both. Every part is pinned: the two sign-off runs and the
layout take 4 threads each, equivalence 2 and the other parts 1, so that CI never uses more than
15 threads. The whole run stays far inside the 180 minutes that CI is allowed, and inside the 30
minutes that it aims at.

Flow figures
------------

A level passes when its setup and hold slack are not negative and these counts are zero. Each is
read from the summary lines of the final stage's log (``tile final:`` or ``top final:``), and the
router's violations from its report:

.. list-table::
   :header-rows: 1

   * - figure
     - summary line or report
     - key in ``signoff/pending``
   * - setup and hold WNS
     - ``setup WNS ... ps``, ``hold WNS ... ps``
     - ``LEVEL/setup_wns``, ``LEVEL/hold_wns``
   * - unconstrained endpoints
     - ``unconstrained endpoints N``
     - ``LEVEL/unconstrained_endpoints``
   * - constraints that match nothing
     - ``unmatched constraints N``
     - ``LEVEL/unmatched_constraints``
   * - supply pins on no supply net
     - ``unconnected supply pins N``
     - ``LEVEL/unconnected_supply_pins``
   * - unrouted nets
     - ``unrouted nets N``
     - ``LEVEL/unrouted_nets``
   * - router violations
     - ``reports/route_drc.rpt``
     - ``LEVEL/router_violations``

A figure that the log does not give fails, as does a report that cannot be read. A miss passes
only where ``signoff/pending`` lists it under its key, with its figure and cause. The keys have no
colon, because these are the project's own figures: the whole sign-off times the layout again,
with its own modes and corners, and a row under one of its checks would stand where it finds
nothing. Failures of the project checks pass the same way under ``LEVEL/CHECK``
(``ssbic/scan_flops``).

Result
------

On commit ``af3b38c`` CI ends with ``12 passed, 3 failed`` in 5 minutes 22 seconds. Both levels
route with no router violation, both final netlists are proved equal to the RTL, and the early
sign-off and the floorplan and scan checks pass at both levels.

.. code-block:: text

   PASS ssbic_tile:slack:setup: 2.9 ps
   FAIL ssbic_tile:slack:hold: -2.3 ps
   FAIL ssbic_tile:constrained:endpoints: no figure in the summary lines of .../ssbic_tile/logs/final.log
   PASS ssbic_tile:routing:drc: 0
   equivalence of ssbic_tile: exit code 0
   FAIL slvt_share: 30.5% of 18595 cells in ssbic_tile (5674 SLVT) (at most 28%)
   PASS delay_bits: 1366 flop bits of delay matching in ssbic_tile

The three failures are these:

* ``figures-ssbic_tile`` and ``figures-ssbic``: neither final stage prints its unconstrained
  endpoints, unmatched constraints, unconnected supply pins or unrouted nets yet. The tile's hold
  WNS is -2.3 ps. The top's slack and router figures pass (setup 16.8 ps, hold 5.9 ps, no router
  violation).
* ``slvt-ssbic_tile``: 30.5% of the routed tile's cells are SLVT, against at most 28%.

The tile's hold and SLVT figures came with the constraints of ``af3b38c``. On ``cb5d218`` the
same tile had passed both:

.. list-table::
   :header-rows: 1

   * - commit
     - tile setup WNS (ps)
     - tile hold WNS (ps)
     - SLVT share
     - utilization
   * - ``cb5d218``
     - 0.7
     - 2.9
     - 20.2%
     - 73.6%
   * - ``af3b38c``
     - 2.9
     - -2.3
     - 30.5%
     - 74.6%

``signoff/pending`` lists the misses that CI lets pass: the tile's 10 surviving control mutants
(50% caught against 70%), the top's mutant run, whose workload run fails on the RTL as the mutant
check reads it (slot 621, lane 31: 131 where 130 is expected), and the top's 4 reset synchronizer
flops that have no scan twin.

The equivalence check was seen to fail (exit code 1) on a copy of the routed tile's netlist in
which one AND cell was made an OR, and the flow figures fail on a log that lacks them, as above.

Not run
-------

* The whole sign-off of each level, which judges timing at every corner, the layout, DRC and LVS.
  Only one such run may go on this machine at a time, so it runs outside CI.
* Coverage, which joins CI at RTL freeze, and the netlist simulations of the sign-off
  (``gatesim``).
* The tile's GDS and the top's GDS and picture, which no part of CI reads.
* The clock tree figures, flat timing, the scan shift simulation and the four-state check of the
  project checks, which you run by hand on the extracted layouts as the project checks document
  shows.
* The top at 2 and 3 iterations (``make top-outlines``).
