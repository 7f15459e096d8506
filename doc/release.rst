Releases
========

Release 1.7
-----------

Release 1.7 lays the block ``ssbic`` and the derivative ``ssbic_i2`` out anew from RTL that holds
metal revision 1's function and mends two faults of the crossings. The tile, its layout and its
sign-off are release 1.5's, and the outline, the pins and the power grid of both levels are
unchanged. Release 1.6's patched levels are no longer built (``eco/revision1/``, which runs at
commit efdf4ea).

What changed:

* Two single resets close together, or a short overlap of the two, no longer fire a commit or a
  snapshot that nobody sent: each receiver follows the request through a joint reset, and each
  sender clears its toggle only after a round trip of reset while it sees the receiver following
  (interface, *Reset and word numbering* and *Crossings*; design review C1, C3, C4).
* A read frame returns ``COMMIT_WORD`` whole: the ring side copies ``N`` and clears
  ``COMMIT_BUSY`` after the last byte of a read frame for this node, and sends a queued commit once
  that is done (interface, *Commit*; design review C2).
* The lost count restarts with each applied commit, as in release 1.6, and ``REVISION`` at 0x21
  reads 0x02 (specification, *Revisions*).
* The testbench's ``resets`` runs take pairs of single resets and short overlaps in both orders at
  odd and even toggles, and its ``commits`` runs a read of ``COMMIT_WORD`` swept across the end of a
  transfer; the snapshot sender's bench is an extra bench of both levels.
* Documents: the Hilbert taper's formula, when a ring reset drops a commit, ``COMMIT_WORD`` after a
  transfer that ends in a ring reset, which window a core reset cuts, how long a read frame holds a
  snapshot, how to read both sums of one snapshot, and short read frames.

Records: runs/top-24-crossings.rst. A clean ``make signoff SIGNOFF_FLAGS=--release`` of commit
d832de1 rebuilt the three levels byte for byte (the tile as release 1.5) and signed each off at
the release bars (``SIGNOFF PASS``), with the own checks failing at no level beyond
``signoff/pending``.

Release 1.6
-----------

Release 1.6 is release 1.5's base layers with metal revision 1, at the block ``ssbic`` and the
derivative ``ssbic_i2``. The base layers (every layer below M1) are taken as fixed, as they would
be once their masks are made, and the function of the top changes in the metal and via layers
alone. The tile, its layout and its sign-off are release 1.5's. Release 1.5's configurations of
the three levels keep signing off the base; the patched levels sign off as ``ssbic_eco1`` and
``ssbic_i2_eco1``, each with the limits of its base level.

What changed:

* ``MON_LOST`` restarts with each commit that the core applies, and ``REVISION`` at 0x21 reads
  0x01 (specification, *Metal revision 1*; interface, *Registers* and *Monitor*). Release 1.5
  reads 0 at 0x21, which is metal revision 0. Restarting the count is a full commit.
* The change's RTL and bench edits are ``eco/revision1.patch``; make applies it to a copy of
  ``rtl/`` and ``tb/`` in the build folder, so the frozen sources still build release 1.5. The
  RTL edit is written as the smallest difference on the base netlist: a term on the lost count's
  synchronous clear and a decode of 0x21 or-ed into bit 0 of the byte that the ring node loads.
* An ECO stage of each patched level finds the change's nets by function on the base layout,
  connects the nearest free spare cells (13 of 351 at the block, 12 of 325 at the derivative)
  and routes only the changed nets (30 and 28) with every other net held. No cell is added,
  removed, moved or resized; M8, M9 and the vias from M7 up keep every shape. The masks from V1
  to M7 change, 12 at each level; no base layer changes (integration notes, *Changed masks*).
* The project's equivalence copy takes off only spare cells that are still spare, so the used
  ones stay in; the base copies are as before. Both patched netlists are proved equal to the
  patched RTL.
* The patched bench checks ``REVISION`` in read frames and writes, and the restarted count
  around commits, resets and held snapshots, against the model; a bench of the snapshot sender
  alone reaches saturation and commits in the cycle of a lost window (verification,
  *Metal revision 1*).
* A stage's content stamp is recorded only when the stage has finished, so an interrupted stage
  is redone (runs/build-stamps.rst).

Records: runs/top-23-metal-revision-1.rst, runs/build-stamps.rst. A clean ``make signoff
SIGNOFF_FLAGS=--release`` of commit 4190845 rebuilt all five levels byte for byte and signed
each off at the release bars (``SIGNOFF PASS``), with the own checks failing at no level beyond
``signoff/pending``.

Release 1.5
-----------

Release 1.5 puts spare cells into the base layers of the tile and of the top, and brings the tile
back to 68% starting utilization with them. The function, the ports, the registers and the
latency are those of release 1.4. All three levels were laid out again at full size and each
ends its whole sign-off with ``SIGNOFF PASS``.

What changed:

* Spare cells: 16 groups of 19 cells in the tile (34.8 um2, 1.49% of its synthesized logic),
  each group two rows of inverters, a buffer, NAND2, NOR2, AND2, OR2, XOR2, XNOR2, AO22, AOI and
  OAI gates, a scan flop and two tie cells; the tops take compact groups of 13 cells, one of each
  function at the smallest drive, 27 in the block's top and 25 in the derivative's (1.97% and
  1.94%), along the south strip and in the middle channel beside each row (floorplan, *Spare
  cells*). A flow stage of each level places them fixed and do-not-touch before placement. Their
  inputs are tied through tie cells, the spare flops are on the clock and the scan chains, and
  each level's views gain a spare table.
* Each row's history wrap registers stand in the middle channel, as the floorplan intends: the
  fence that holds them is made after the scan swap, which had dropped every register from it
  since the swap was added. The block's slowest path at the slow corner gained 8 ps.
* The tile is 63.18 um square (outline goal 63.25 um). It starts at 67.6% with its spares and
  places at 71.2%, so the own utilization check passes and its row left ``signoff/pending``. The
  block is 293.328 x 304.020 um and the derivative 293.328 x 246.510 um.
* The tile testbench has two ``scan_en`` runs, which raise ``scan_en`` in functional mode and
  check every port once the specification's window after it has passed. The tile's control
  mutants are caught 20 of 20, and the six rows of release 1.4's survivors left
  ``signoff/pending``. The testbench is no longer frozen.
* The own floorplan check gains ``spares``. It passes in the tile and fails at both tops, where
  199 of the block top's 8,550 logic cells and 5 of the derivative's 8,186 lie more than 16 um
  from a group; reaching them all takes more than the 2% bound on spare area
  (``signoff/pending``, runs/top-22-spare-spacing.rst).
* The planted layout faults of the own checks run again: their script had not found the common
  check procedures since it moved under ``tests/cases``.

Records: runs/top-21-spare-cells.rst, runs/top-22-spare-spacing.rst. Each level passes
``signoff run --release`` on its final layout, and a clean ``make signoff`` of commit c1c1be2
rebuilt the three levels byte for byte and signed each off.

Release 1.4
-----------

Release 1.4 is the power release: the tile's power is recovered at its causes and all three
levels are laid out again at full size on the new tile. The function, the ports, the registers
and the latency (63 cycles at four iterations, 33 at two) are those of release 1.3, and the
testbench is frozen at release 1.3's. All three levels are signed off: ``SIGNOFF PASS`` for the
tile, the block and the derivative.

What changed:

* The tile's raw delay is a rotating buffer of twelve clock-gated entries behind ``raw_out``'s
  register, where a shift register clocked 1,040 flops at every edge (specification, *Raw delay*;
  review rows P1 to P5). The release 1.3 breakdown had put 2.92 mW of the tile's 20.36 mW there
  (runs/tile-09-power.rst, ``make power-breakdown``).
* The ECO stage steps logic cells up a threshold class where 10 ps of setup remain, at the tile
  and at both tops, and brings the tile's port registers within 10 ps by the threshold class of
  their leaf clock buffers. Its design repair runs only where sign-off's timing of the routed
  layout finds slew or capacitance violations.
* Each level holds its power target as a goal: tile 18.32 mW, block 312.2 mW, derivative
  161.3 mW. They measure 17.64, 303.17 and 157.8 mW.
* The top's static drop is 1.733% on VSS and 1.635% on VDD at four iterations, and 1.733% and
  1.628% at two, from 1.996% at both; the grid and the bump grid are unchanged.
* The tile's control mutants pass, 14 of 20: seven of the draw now lie in the raw delay's
  pointer and select register, and the testbench catches them all. The ``tool:`` row and the
  two ``levels`` rows left ``signoff/pending``; the six surviving control mutants are listed there
  for the next release, as is the tile's placed utilization (72.8%, over the own check's 72%).
* ``make own-checks`` passes a failure that ``signoff/pending`` lists, as CI does.
* The floorplan document gives the power plan from the breakdown and the release's clock tree
  figures, and the verification document lists the testbench's weaknesses that stay while it is
  frozen.

Release commit: a7059e4. ``make signoff`` in a clean checkout of it, beside the locked limits and
in an empty build folder, built the tile, the block and the derivative from RTL to GDS, ran the
whole sign-off of the tile and then of each block level, and ran the project's own checks of all
three levels, in 9,136 s (8 threads a layout step, beside a CI run of the same commit). It exits
0. ``signoff run --release`` of each level ran in the working checkout on byte-identical layouts,
one level at a time.
SHA-256 of the final DEF: tile
9633c21c523607e9536b801d4130262218667ec807296a77ebb224ad605f71ef, block
520b212f57c074ca67dc18599330ff51bce7fa5e4bcd5a39486ae5a221883697 and derivative
bc4ecbe92bd57f02efb7202448676e06a15030294e197da96e60a1b4520f102e, the same as the working build's
of runs records tile-09 and top-19. The record is runs/top-20-release-1-4.rst.

.. list-table:: Verdicts of release 1.4
   :header-rows: 1

   * - run
     - ``ssbic_tile``
     - ``ssbic``
     - ``ssbic_i2``
   * - ``make signoff``, whole sign-off
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 30 passed
   * - ``signoff run --release``
     - ``SIGNOFF PASS``, 28 passed
     - ``SIGNOFF PASS``, 30 passed
     - ``SIGNOFF PASS``, 30 passed
   * - the project's own checks
     - all pass, the utilization check as listed
     - all pass
     - all pass

.. list-table:: Open items of release 1.4 (``signoff/pending``)
   :header-rows: 1

   * - key
     - figure
     - cause
   * - ``ssbic_tile/utilization`` (own check)
     - 72.8% placed, against 66% to 72%; 69.0% at the floorplan against 68%
     - the raw delay's multiplexer and clock gates; a 68% start needs an outline over the goal
   * - ``next-release:ssbic_tile:mutant-*``
     - six surviving control mutants of a passing draw (14 of 20)
     - they differ only with ``scan_en`` high in functional mode or a changing ``tile_first``;
       the testbench is frozen in this release

Not run: the sign-off at three iterations, which was taken through placement only.

Release 1.3
-----------

Release 1.3 is release 1.2 with the two-iteration derivative ``ssbic_i2`` built and signed off as
a level of its own, on release 1.2's tile, whose layout and views are reused byte for byte. The
four-iteration block stays the default build, and its layouts are byte for byte those of release
1.2. The design is not signed off: no level is.

What changed:

* One project define, ``SSBIC_ITERATIONS`` (``rtl/ssbic_iterations.svh``, 4 when unset), sets the
  default of the top's ``ITERATIONS`` and the testbench's iteration count. The derivative's design
  file sets it to 2, and synthesis and the equivalence reference read the same define, where
  synthesis took a parameter override before. No wrapper top is used, so instance paths,
  constraints and scripts are those of the four-iteration block. This is the one RTL change.
* The top's flow builds a level by ``TOP_LEVEL`` (``ssbic`` or ``ssbic_i2``) into
  ``build/LEVEL``, and ``make signoff``, ``make views``, the own checks and CI take every level.
  Both block configurations share ``signoff/ssbic_common.toml``.
* Height that the aspect limit adds at fewer iterations now goes north of the array, where the
  south strip had taken it. Placed at two iterations, every path group between the pins, the
  strip and row 0 was faster so, with 722 fewer cells and 19% less wire. The derivative's die is
  raised to 243.270 um so that its bump grid's tenth row covers the north edge
  (doc/floorplan.rst, *Derivative at two iterations*).
* The derivative's bump file (``signoff/ssbic_i2_bumps.toml``). Its top's static drop is 1.996% on
  VSS, as at four iterations, at the row-0 tiles' nodes; three other placings of the bump grid gave
  1.998 to 2.035% (runs/top-17-derivative.rst).
* The block testbench runs at any iteration count, checks that the absent rows' registers are
  stored, read back and change no output, and ends its ``gaps`` run with eight gain steps, which
  catch the derivative's two gain-multiply survivors. At four iterations its figures are unchanged.
* ``signoff/pending`` lists the ``levels`` check of both block levels, each pointing at the tile's
  mutant row, and the review table gains rows D1 to D5.
* ``runs/ci.rst`` describes the tile's survivors as the traces of runs/tile-08 show them.

Release commit: 37a4761. ``make signoff`` in a clean checkout of it, beside the locked limits and
in an empty build folder, built the tile, the block and the derivative from RTL to GDS, ran the
whole sign-off of the tile and then of each block level, and ran the project's own checks of all
three levels, in 7,812 s (8 threads a layout step, beside a CI run of the same commit). It exits
0: every own check passes. ``lock`` passes at every level (2 of 2). ``signoff run --release`` of
each level ran in the same checkout on the same layouts. SHA-256 of the final DEF: tile
871a3aa5c153db4b909693dee0f68132427f06db6ad7dca7e24e8b6b4ac465a7 and block
76e554fe08fc36832cb275e02bfd01511a391e07f38b90caaede050a19910919, the same as release 1.2's, and
derivative e09638828026896a7f95cbd96ee0374a76d90dc1d05ebaa427c83b3e6e363c3a. The records are
runs/top-17-derivative.rst and runs/top-18-release-1-3.rst.

.. list-table:: Verdicts of release 1.3
   :header-rows: 1

   * - run
     - ``ssbic_tile``
     - ``ssbic``
     - ``ssbic_i2``
   * - ``make signoff``, whole sign-off
     - ``SIGNOFF OPEN``, 27 passed, open: mutants
     - ``SIGNOFF OPEN``, 29 passed, open: levels
     - ``SIGNOFF OPEN``, 29 passed, open: levels
   * - ``signoff run --release``
     - ``SIGNOFF FAIL``, 27 passed, failed: mutants (12 of 20 control mutants)
     - ``SIGNOFF FAIL``, 29 passed, failed: levels
     - ``SIGNOFF FAIL``, 29 passed, failed: levels
   * - the project's own checks
     - all pass
     - all pass
     - all pass

.. list-table:: Open items of release 1.3 (``signoff/pending``)
   :header-rows: 1

   * - key
     - figure
     - cause
   * - ``ssbic_tile:mutants:control``
     - 12 of 20 control mutants caught, at least 14 needed
     - ``tool:``, as in release 1.2 (runs/tile-08-mutant-traces.rst)
   * - ``ssbic:levels``, ``ssbic_i2:levels``
     - the tile's run is open
     - each follows the tile's verdict and points at its row

Not run: the sign-off at three iterations, which was taken through placement only. The
four-iteration block's figures are unchanged from release 1.2.

Release 1.2
-----------

Release 1.2 is release 1.1 with flat timing read as the two levels' extractions give it, and
with it the comparison of tile-to-tile slack from the tile's views against flat timing closed.
Neither the RTL, the constraints, the flow nor the views changed, and the layouts are byte for
byte those of releases 1.0 and 1.1. The design is not signed off: no level is.

What changed:

* Flat timing reads the block's SPEF and each tile instance's SPEF with the coupling capacitance
  kept (``scripts/check_common.tcl``). Read without it, each net across a tile pin lost the
  coupling that the tile's extraction puts at the pin's node, up to 3.6 fF on the tile's long
  output nets, and flat timing came out up to 13.2 ps optimistic at SS against the views, which
  were right. Measured pin by pin on the release layouts in runs/top-15-view-parting.rst.
* A new own check, ``flat_parasitics``, fails a flat read in which a driver of a net across a
  tile pin sees less capacitance than the tile's SPEF totals for its nets; it was seen to fail
  on the earlier read and on a tile SPEF with one net's coupling removed
  (``tests/cases/faults/check_faults.sh flat_parasitics``).
* ``make view-parting`` writes the tables that compare the views with both flat reads, pin by
  pin and by bit class.
* The pending row ``ssbic/model_agreement`` is gone: 0 of 126,336 comparisons are over 10 ps,
  the largest 3.0 ps (func 1.8, 1.7 and 1.6 ps at SS, TT and FF; shift 2.0, 3.0 and 3.0 ps).
* The README's targets name the run and commit of each figure. Its IR row had kept release
  1.0's 1.85% for the top through release 1.1; with each tile at the 20.36 mW of its own
  workload, the top's static drop is 1.996% on VSS and 1.886% on VDD, 0.004 points under its 2%
  (runs/top-16-release-1-2.rst). The integration notes give the same figures.
* The tile's mutant check was run again at signoff 1.6d: its second analysis still stops at
  ``prlimit --cpu=11`` with ``patience = 10``, and the verdict is the same, 12 of 20.

Release commit: 2768aa4. ``make signoff`` in a clean checkout of it, beside the locked limits and
in an empty build folder, built both levels from RTL to GDS, ran the whole sign-off of the tile
and then of the block, and ran the project's own checks, in 2,262 s (8 threads a layout step).
It exits 0: every own check passes. ``lock`` passes at both levels (2 of 2). ``signoff run
--release`` of both levels ran in the same checkout on the same layouts (200 s for the tile,
833 s for the block). SHA-256 of the final DEF: tile
871a3aa5c153db4b909693dee0f68132427f06db6ad7dca7e24e8b6b4ac465a7, block
76e554fe08fc36832cb275e02bfd01511a391e07f38b90caaede050a19910919, the same as release 1.1's.
The record is runs/top-16-release-1-2.rst.

.. list-table:: Verdicts of release 1.2
   :header-rows: 1

   * - run
     - ``ssbic_tile``
     - ``ssbic``
   * - ``make signoff``, whole sign-off
     - ``SIGNOFF OPEN``, 27 passed, open: mutants
     - ``SIGNOFF OPEN``, 29 passed, open: levels
   * - ``signoff run --release``
     - ``SIGNOFF FAIL``, 27 passed, failed: mutants (12 of 20 control mutants)
     - ``SIGNOFF FAIL``, 29 passed, failed: levels
   * - the project's own checks
     - all pass
     - all pass

.. list-table:: Open items of release 1.2 (``signoff/pending``)
   :header-rows: 1

   * - key
     - figure
     - cause
   * - ``ssbic_tile:mutants:control``
     - 12 of 20 control mutants caught, at least 14 needed
     - ``tool:``, as in release 1.1; the check's second analysis stops at the same CPU limit at
       signoff 1.6d (runs/tile-08-mutant-traces.rst)

The block's ``levels`` check follows the tile's verdict and needs no row of its own.

Release 1.1
-----------

Release 1.1 is release 1.0 with the tile testbench as the tile level's own bench and the tile's
surviving mutants traced. Neither the RTL, the constraints nor the flow changed, and the layouts
are byte for byte those of release 1.0. The design is not signed off: no level is.

What changed:

* The tile testbench (``tb/ssbic_tile_tb.sv``) is the bench of ``designs/ssbic_tile.json``, with a
  fifth run, ``workload``, of unbypassed traffic that gives the tile's power. Sign-off's gate-level
  check runs it on both tile netlists (10 of 10), and a release judges the tile's mutants on it.
  The block testbench left the tile's configuration: in three draws it caught no mutant that the
  tile testbench missed (verification document, *Tile testbench*).
* The tile's power is 20.36 mW on that workload (18.84 mW on the block's), and the block's
  346.9 mW counts each tile at it (322.6 mW before).
* ``make mutant-traces`` traces each surviving mutant with the open model checker and replays it
  in the simulator (runs/tile-08-mutant-traces.rst). Five survivors differ only when
  ``tile_first`` changes, and three with ``scan_en`` high in functional mode, of which one is
  proved equal with it low and two are undecided; the pending
  row says so and starts with ``tool:``, since ``patience = 10`` leaves the check's second analysis
  at its 11 s limit.
* The reasons in the pending list, the README, this document and the run records no longer say
  that the check's proof does not finish.

Release commit: d5c9d58. ``make signoff`` in a clean checkout of it, beside the locked limits and
in an empty build folder, built both levels from RTL to GDS, ran the whole sign-off of the tile
and then of the block, and ran the project's own checks, in 1,953 s (8 threads a layout step).
It exits non-zero on one own check (``model_agreement``). ``lock`` passes at both levels
(2 of 2). ``signoff run --release`` of both levels ran in the same checkout on the same layouts
(248 s for the tile, 1,243 s for the block). SHA-256 of the final DEF: tile
871a3aa5c153db4b909693dee0f68132427f06db6ad7dca7e24e8b6b4ac465a7, block
76e554fe08fc36832cb275e02bfd01511a391e07f38b90caaede050a19910919, the same as release 1.0's.

.. list-table:: Verdicts of release 1.1
   :header-rows: 1

   * - run
     - ``ssbic_tile``
     - ``ssbic``
   * - ``make signoff``, whole sign-off
     - ``SIGNOFF OPEN``, 27 passed, open: mutants
     - ``SIGNOFF OPEN``, 29 passed, open: levels
   * - ``signoff run --release``
     - ``SIGNOFF FAIL``, 27 passed, failed: mutants (12 of 20 control mutants)
     - ``SIGNOFF FAIL``, 29 passed, failed: levels
   * - the project's own checks
     - all pass
     - all pass but ``model_agreement``

.. list-table:: Open items of release 1.1 (``signoff/pending``)
   :header-rows: 1

   * - key
     - figure
     - cause
   * - ``ssbic_tile:mutants:control``
     - 12 of 20 control mutants caught, at least 14 needed
     - ``tool:``. 96, 100, 101, 105 and 107 differ only when ``tile_first`` changes and are proved
       equal with it held at 0 or 1; 92, 93 and 94 differ with ``scan_en`` high in functional
       mode, 92 is proved equal with it low and 93 and 94 are undecided. The check's second
       analysis, which would set the last three aside, stops at its CPU limit, which
       ``patience = 10`` does not raise (runs/tile-08-mutant-traces.rst)
   * - ``ssbic/model_agreement``
     - 238 of 126,336 comparisons of tile-to-tile slack from the views with flat timing over
       10 ps, up to 13.2 ps
     - as in release 1.0 (runs/top-13-release.rst)

The block's ``levels`` check follows the tile's verdict and needs no row of its own.

Release 1.0
-----------

Release 1.0 is the block at four iterations, routed at both levels, with its hand-off views, its
integration notes and the records of its sign-off. It is not signed off: both levels stand at
``SIGNOFF OPEN`` on one item, the tile's control mutants, which the block's ``levels`` check
follows.

Contents
~~~~~~~~

* RTL of the tile and the top (``rtl/``), frozen at commit 96fc835 with one later change, the
  reset synchronizers of commit 5fa5d25 (verification document, *RTL freeze*).
* The block testbench, the tile testbench and their reference models (``tb/``).
* Constraints by mode (``constraints/``), the flows of both levels from synthesis through the ECO
  to GDS (``flow/``), and the sign-off configurations (``signoff/``).
* The hand-off views of both levels, built by ``make views``: GDS, LEF, netlist, SPEF at SS, TT and
  FF, SDC of ``func`` and ``shift``, pin order, and Liberty at SS, TT and FF (integration notes,
  *Hand-off views*).
* The specification, interface, floorplan, tile budgets, integration notes, checks, verification
  and design review documents (``doc/``), and the run records (``runs/``).

Release commit
~~~~~~~~~~~~~~

The release commit is 021f274; the release is named by its commit, and the repository carries no
tag. ``make signoff`` in a clean checkout of it built
both levels from RTL to GDS in an empty build folder, ran the whole sign-off of the tile and then
of the block, and ran the project's own checks, in 2,176 s (8 threads a layout step). It exits
non-zero, because one own check fails (``model_agreement``). An earlier clean run of its parent
ae23ad6 gave the same verdicts and figures and stopped before the own checks on a fault of the
makefile, which 021f274 mends. The layouts of both runs are byte for byte those of the working
build that the records quote. CI (``.ci/run`` from a fresh clone of 1d73a83, whose layouts are the
same) passed 15 of 15 parts in 917 s.

Verdicts
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - ``ssbic_tile``
     - ``ssbic``
   * - ``make signoff``, whole sign-off
     - ``SIGNOFF OPEN``, 26 passed, open: mutants
     - ``SIGNOFF OPEN``, 28 passed, open: levels
   * - ``signoff run --release``
     - ``SIGNOFF FAIL``, 27 passed, failed: mutants (10 of 20 control mutants, the tile testbench
       not counting at a release)
     - ``SIGNOFF FAIL``, 29 passed, failed: levels
   * - the project's own checks
     - all pass
     - all pass but ``model_agreement``

``lock`` was not applicable in that clean checkout, which had no locked copy beside it; a clean
checkout beside the locked copy passes it. The design is not signed off. The run record is ``runs/top-13-release.rst``.

Open items
~~~~~~~~~~

Each row of ``signoff/pending`` at the release, with its figure:

.. list-table::
   :header-rows: 1

   * - key
     - figure
     - cause
   * - ``ssbic_tile:mutants:control``
     - 12 of 20 control mutants caught, at least 14 needed
     - given at the release as eight survivors that change no port, with a proof that does not
       finish. Corrected in release 1.1: the check's proofs find a difference for all eight, five
       when ``tile_first`` changes and three with ``scan_en`` high (runs/tile-08-mutant-traces.rst)
   * - ``ssbic/model_agreement``
     - 238 of 126,336 comparisons of tile-to-tile slack from the views with flat timing over
       10 ps, up to 13.2 ps
     - all at SS, on a few bits a tile, with the view pessimistic: its clock-to-output slew and
       setup constraints on those pins are tighter than the flat paths (runs/top-13-release.rst)

The block's ``levels`` check follows the tile's verdict and needs no row of its own.
