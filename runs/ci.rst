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
     - empty cache (s)
     - cached (s)
   * - ``function-ssbic_tile``
     - sign-off of lock, design, bench and mutants (4 cores)
     - 300
     - 450
   * - ``function-ssbic``
     - the same for the top
     - 168
     - 652
   * - ``flow-ssbic_tile``
     - the tile from synthesis through routing and its final stage, and its LEF and Liberty views
     - 51
     - 0
   * - ``flow-ssbic``
     - the top from synthesis through routing and its final stage, on the tile's views
     - 66
     - 1
   * - ``figures-ssbic_tile``, ``figures-ssbic``
     - flow figures of the final stage (see below)
     - 0, 0
     - 0, 0
   * - ``early-ssbic_tile``, ``early-ssbic``
     - early sign-off on the placed DEF of each level (1 core)
     - 112, 139
     - 129, 214
   * - ``equiv-ssbic_tile``, ``equiv-ssbic``
     - equivalence of the final netlist with the RTL, the top with its tiles at their pins
     - 5, 17
     - 5, 10
   * - ``floorplan-ssbic_tile``, ``floorplan-ssbic``
     - floorplan and scan check on the placed DEF
     - 2, 4
     - 2, 5
   * - ``slvt-ssbic_tile``, ``slvt-ssbic``, ``delay-bits``
     - SLVT share of each final netlist, delay-matching bits of the tile
     - 1, 2, 1
     - 0, 2, 1
   * - whole run
     - ``.ci/run`` from a fresh clone, with an empty HOME
     - 301
     - 653

The empty-cache column is a run on commit ``4fa3f19`` into an empty ``/var/cache/ssbic/ci-build``.
Its top mutant run stopped at the first unmutated run, which failed then, so it was short. The
cached column is a run on commit ``6d01ddb``, in which both layouts came from the cache and the
top's mutant run judged all 50 mutants. That run now sets the length of CI whether the cache is
full or empty, because the two flows take under two minutes together and run beside it. Every part
is pinned: the two sign-off runs and the layout take 4 threads each, equivalence 2 and the other
parts 1, so that CI never uses more than 15 threads. About 11 minutes is far inside the 180 that
CI is allowed, and inside the 30 that it aims at.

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

On commit ``6d01ddb`` CI ends with ``13 passed, 2 failed`` in 10 minutes 53 seconds. Both levels
route with no router violation, both final netlists are proved equal to the RTL, the early
sign-off passes at both levels, and so do the floorplan and scan, SLVT and delay-matching checks
but for the misses listed below.

.. code-block:: text

   OPEN ssbic_tile/setup_wns: -3.1 ps, listed in signoff/pending
   OPEN ssbic_tile/hold_wns: -3.2 ps, listed in signoff/pending
   FAIL ssbic_tile/unconstrained_endpoints: no figure in the summary lines of .../ssbic_tile/logs/final.log
   PASS ssbic_tile/router_violations: 0
   equivalence of ssbic_tile: exit code 0
   PASS slvt_share: 21.3% of 18688 cells in ssbic_tile (3982 SLVT)
   PASS delay_bits: 1366 flop bits of delay matching in ssbic_tile
   PASS ssbic/setup_wns: 31.7 ps
   PASS ssbic/hold_wns: 5.9 ps
   PASS slvt_share: 9.2% of 19569 cells in ssbic (1803 SLVT)

The two failures are ``figures-ssbic_tile`` and ``figures-ssbic``: neither final stage prints its
unconstrained endpoints, unmatched constraints, unconnected supply pins or unrouted nets yet, and
CI cannot pass a figure that it cannot read.

The mutant runs catch these shares:

.. list-table::
   :header-rows: 1

   * - level
     - all mutants
     - control mutants
     - survivors
   * - ``ssbic_tile``
     - 30 of 30
     - 10 of 20 (at least 14)
     - 10, all in the clock-gate enables ``stage_load`` (``rtl/ssbic_tile.sv`` lines 72 and 96)
   * - ``ssbic``
     - 30 of 30
     - 19 of 20
     - ``commit_send`` stuck at 1 as the load condition of the hold registers
       (``rtl/ssbic_registers.sv`` line 142)

Until commit ``96fc835`` the top's mutant run could judge no mutant, because its unmutated
workload run failed on the RTL as the mutant check reads it (12,364 of 14,255 valid output words
wrong). The ring node's data bytes are now written through constant part-selects, and that run
passes.

``signoff/pending`` lists what CI lets pass: the tile's control mutants, the tile's final-stage
slack (-3.1 ps setup on ``clean_out[1]``, -3.2 ps hold on ``west_real_out[24]``, where the tile's
whole sign-off meets both by 7.2 ps), and the top's 4 reset synchronizer flops that have no scan
twin.

The tile's figures moved with the constraints and repair settings of the last commits:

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
   * - ``6d01ddb``
     - -3.1
     - -3.2
     - 21.3%
     - 74.4%

The equivalence check was seen to fail (exit code 1) on a copy of the routed tile's netlist in
which one AND cell was made an OR. The flow figures fail on a log that lacks them, as above, and
counted 3,498 violations in the report of a trial route of the tile on M2 and M3 alone.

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
