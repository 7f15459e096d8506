Release 1.0
===========

Release 1.0 is the block at four iterations, routed at both levels, with its hand-off views, its
integration notes and the records of its sign-off. It is not signed off: both levels stand at
``SIGNOFF OPEN`` on one item, the tile's control mutants, which the block's ``levels`` check
follows.

Contents
--------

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
--------------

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
--------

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
----------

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
