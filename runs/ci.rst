Continuous integration
======================

CI checks every landing of ``ssbic_tile``, ``ssbic`` and the derivative ``ssbic_i2`` at full size.
``.ci/run`` sets up a plain environment, checks the tools, links ``build/`` to an empty folder of its own under ``/var/tmp``
and runs ``make ci``. No stage of an earlier run is reused, so a landing shows that the committed
files rebuild every result. The folder is removed after a pass and kept after a failure, for its
logs. ``.ci/run`` refuses a checkout that already has ``build/``: in a working checkout you make
that link yourself, to a folder under ``/var/cache``, and run ``make ci`` directly.

Parts
-----

``make ci`` runs 22 parts, five at a time, and closes with one line such as
``22 passed, 0 failed``. A part that needs a failed part is counted as failed and not run. Every
part is pinned: the sign-off runs and the layouts take 3 threads each, equivalence 2 and the other
parts 1, so that CI never uses more than 15 threads. Each block level, ``ssbic`` and ``ssbic_i2``,
has the same seven parts.

.. list-table:: ``.ci/run`` from a fresh clone of commit a7059e4 with an empty HOME
   :header-rows: 1
   :widths: 24 56 10

   * - part
     - runs
     - time (s)
   * - ``function-ssbic_tile``
     - sign-off of lock, design, bench, mutants and coverage of the tile, with the tile testbench
     - 232
   * - ``function-ssbic``, ``function-ssbic_i2``
     - the same for each block level, with the block testbench at its iteration count
     - 1241, 1046
   * - ``flow-ssbic_tile``
     - the tile from synthesis through routing, the ECO and the final stage, its timing at every
       corner and mode, and its LEF and Liberty views
     - 529
   * - ``flow-ssbic``, ``flow-ssbic_i2``
     - each block level on the tile's views, through the ECO and the final timing
     - 745, 691
   * - ``figures-*``
     - flow figures of each level (see below)
     - 0, 0, 0
   * - ``early-*``
     - early sign-off on the placed DEF of each level
     - 398, 352, 318
   * - ``equiv-*``
     - equivalence of the final netlist with the RTL, a block with its tiles at their pins and the
       derivative's RTL read at two iterations
     - 14, 26, 21
   * - ``floorplan-*``
     - floorplan and scan check on the placed DEF; the tile's utilization fails as
       ``signoff/pending`` lists it
     - 6, 7, 7
   * - ``slvt-*``, ``delay-bits``
     - SLVT share of each final netlist, delay-matching bits of the tile
     - 1, 3, 4, 2
   * - whole run
     - ``22 passed, 0 failed``
     - 1636

The times of a ``*`` row are those of the tile, ``ssbic`` and ``ssbic_i2`` in that order. This run
went beside a whole ``make signoff`` of the same commit on the same 15 cores, so its parts took
longer than they would alone. The same run on release 1.3 (commit 37a4761) passed 22 of 22 in
1,173 s.

Release 1.6 adds three parts for each level at metal revision 1: ``function-ssbic_eco1`` and
``function-ssbic_i2_eco1`` (sign-off of lock, design, bench, mutants and coverage with the
patched bench, after make has applied the patch to a copy of the sources), ``flow-*_eco1`` (the
patched RTL's synthesis and the ECO stage on the base level's final database, with its final
timing) and ``equiv-*_eco1`` (the patched netlist against the patched RTL, with the spare cells in
use kept). From a fresh clone of commit 8fbdcdd with an empty environment, ``.ci/run`` passed 28
of 28 in 2,366 s, beside a clean ``make signoff`` of the release on the same 15 cores:
``function-ssbic_eco1`` 1,769 s and ``function-ssbic_i2_eco1`` 1,466 s, ``flow-ssbic_eco1`` 358 s
and ``flow-ssbic_i2_eco1`` 267 s, ``equiv-ssbic_eco1`` 45 s and ``equiv-ssbic_i2_eco1`` 63 s; the
22 base parts as before, ``function-ssbic`` the longest at 1,680 s. A run of commit 4190845 had
passed only the 22 base parts: its part list was read before the levels at metal revision 1 were
named, which commit 8fbdcdd mended.

Release 1.7 takes those six parts out again, as both block levels are laid out from RTL that
holds the change (runs/top-24-crossings.rst). From a fresh clone of commit 5a8219c with an empty
environment, ``.ci/run`` passed 22 of 22 in 969 s, beside two sign-off runs of the function
checks and the project's own checks on the same 15 cores: ``function-ssbic`` 969 s and
``function-ssbic_i2`` 777 s, ``function-ssbic_tile`` 114 s, the three flows 294 to 331 s, the
early runs 161 to 192 s and each equivalence part under 30 s. The same run of commit 2a5c484,
which adds only records and documents, passed 22 of 22 in 977 s.

The same run on release 1.5 (commit ea0d407, a fresh clone with an empty environment) passed 22
of 22 in 1,431 s, with ``function-ssbic`` at 1,150 s, the three flows at 524 to 571 s and each
equivalence part under 35 s. On commit e3b1dd1 it had failed the two tops' equivalence parts,
which commit c1c1be2 mended (runs/top-22-spare-spacing.rst).

The same run on release 1.2 (commit 3871309, a fresh clone with an empty HOME), before the
derivative, passed 15 of 15 in 657 s: ``function-ssbic_tile`` 92 s, ``function-ssbic`` 655 s,
``flow-ssbic_tile`` 159 s, ``flow-ssbic`` 261 s, ``early-ssbic_tile`` 127 s and ``early-ssbic``
163 s, the other parts 12 s or less.

The top's function part sets the length, since the flows finish beside it. About 20 minutes is
far inside the 180 that CI is allowed.

Flow figures
------------

A level passes when its setup and hold slack are not negative and the counts below are zero. The
slack and electrical figures are the worst over the six lines of the final timing (SS, TT and FF
in both modes, each in a session of its own, timed as sign-off times them); the other counts come
from the final stage's summary lines, and the router's violations from the ECO stage's report,
which is the routing stage's when the ECO repairs nothing.

.. list-table::
   :header-rows: 1

   * - figure
     - from
     - tile
     - top
     - derivative
   * - setup and hold WNS
     - ``logs/timing_final.log``
     - 2.1 ps, 5.8 ps
     - 6.4 ps, 11.1 ps
     - 11.9 ps, 14.7 ps
   * - slew and capacitance violations
     - ``logs/timing_final.log``
     - 0, 0
     - 0, 0
     - 0, 0
   * - unconstrained endpoints, constraints that match nothing
     - ``tile final:``, ``top final:``
     - 0, 0
     - 0, 0
     - 0, 0
   * - supply pins on no supply net, unrouted nets
     - ``tile final:``, ``top final:``
     - 0, 0
     - 0, 0
     - 0, 0
   * - router violations
     - ``reports/eco_drc.rpt``
     - 0
     - 0
     - 0

A figure that a log does not give fails, as does a report that cannot be read or a timing log
without its six lines. A miss passes only where ``signoff/pending`` lists it under
``LEVEL/FIGURE``. The keys have no colon, because these are the project's own figures. Failures
of the project checks pass the same way under ``LEVEL/CHECK``.

Mutants and coverage
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - all mutants
     - control mutants
     - coverage
   * - ``ssbic_tile``
     - 30 of 30
     - 14 of 20 (at least 14) by the tile testbench
     - passes
   * - ``ssbic``
     - 30 of 30
     - passes
     - passes
   * - ``ssbic_i2``
     - 30 of 30
     - passes
     - passes

Seven of the tile's 20 control mutants now lie in the raw delay's pointer and select register,
and the testbench catches all seven, because a wrong rotation moves the delay. The six survivors
let a stage register or the west power-sum register load during a bypass; ``signoff/pending``
lists each for the next release, since the testbench is frozen. Release 1.3's eight survivors of
the same kind were traced in runs record tile-08.

Not run in CI
-------------

The whole sign-off, the project's own clock tree, flat timing, scan shift and four-state checks,
and the views other than the tile's LEF and Liberty, at every level. For the derivative that
leaves out of CI its gate simulation, crossings, timing, power, IR drop, DRC and LVS checks, its
flat timing and view agreement, and its views. ``make signoff`` runs them all.
