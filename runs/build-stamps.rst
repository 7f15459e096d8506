Build stamps recorded when a stage finishes
===========================================

Each stage of the flow has a content stamp, a file that holds the SHA-256 sum of the stage's
inputs and settings. The stage's target depends on its stamp, and ``$(call stamp,FILE,INPUTS,WORDS)``
writes the sum to FILE with a new date unless ``FILE.done`` already holds that sum. The last line of
the stage's recipe, ``$(call stamp_done,$<)``, copies FILE to ``FILE.done``. A stage is therefore
redone when its inputs change and also when its last run was killed or failed, because then its sum
was never copied. The check also fails when an input of the sum is missing, where it used to sum the
files that were there.

Before this change the check wrote the sum itself and the stage ran afterwards. A stage that was
killed left a stamp that matched its inputs, and the next make judged the stage by the dates of its
outputs alone. That misses a stage with several outputs. The route stage writes ``route.odb`` and
then ``route.def``, and a kill between the two leaves a new database with the DEF missing or, on a
second route, left over from the earlier one. The extraction that follows sums ``route.def``, so with
an old DEF it would quietly extract the earlier route.

A stamp serves exactly one recipe, because the first of several recipes to finish would record the
sum for all of them. Three stamps were shared, and each is now split into one stamp per output:

.. list-table::
   :header-rows: 1

   * - shared stamp
     - stamps now
   * - ``ssbic_tile/stamps/views.sum``
     - ``abstract.sum``, ``views_slow.sum``, ``views_typical.sum``, ``views_fast.sum``
   * - ``views/stamps/LEVEL-views.sum``
     - ``LEVEL-abstract.sum``, ``LEVEL-views-slow.sum``, ``LEVEL-views-typical.sum``, ``LEVEL-views-fast.sum``
   * - ``views/stamps/LEVEL-constraints.sum``
     - ``LEVEL-constraints-func.sum``, ``LEVEL-constraints-shift.sum``

Interrupted route of the tile
-----------------------------

The tile was built up to its clock tree, and then its route stage was started and killed with its
whole process group at the moment ``route.odb`` appeared. Killing the group with SIGKILL stands in
for a crash or a power loss, because make gets no chance to delete the target. The same was done
once with the makefiles of 2e3ad62 and once with this change, with 4 threads:

.. code-block:: text

   setsid make tile-route TOOL_THREADS=4 > route.log 2>&1 &
   while [ ! -e build/ssbic_tile/route.odb ]; do sleep 0.02; done; kill -KILL -- -$!
   make tile-route TOOL_THREADS=4
   make tile-route TOOL_THREADS=4

Both kills came about 24 s after the start and left the same files: a 30,620,745-byte
``route.odb``, the stamp ``route.sum``, and no ``route.def``. The makefiles of 2e3ad62 then took the
stage as done, and the tile's next stage failed in extraction on every later make, until the stage's
files were deleted by hand:

.. code-block:: text

   $ make tile-route TOOL_THREADS=4
   $ make tile-eco TOOL_THREADS=4
   extraction of build/ssbic_tile/route.def: log in build/ssbic_tile/logs/extraction_route.log
   [ERROR ORD-0003] build/ssbic_tile/route.def does not exist.
   make: *** [flow/tile.mk:117: build/ssbic_tile/route.spef] Error 1

With this change, the second make redid the stage and the third found nothing to do:

.. code-block:: text

   $ make tile-route TOOL_THREADS=4
   route has no finished run on these inputs
   route of ssbic_tile: log in build/ssbic_tile/logs/route.log
   tile repair: setup WNS 0.0 ps, TNS 0.0 ps, hold WNS -2.4 ps
   tile repair: 18943 cells, 2878.2 um2, utilization 74.6%, SLVT 19.4%
   $ make tile-route TOOL_THREADS=4
   $

.. list-table:: Route stage of the tile killed as ``route.odb`` appeared
   :header-rows: 1

   * - make after the kill
     - before the change
     - after the change
   * - second ``make tile-route``
     - nothing run, exit 0
     - route redone in 24.0 s, ``route.def`` written (15,821,398 bytes), ``route.sum.done`` written
   * - ``make tile-eco``
     - extraction fails, ``route.def does not exist``
     - extraction and ECO run (in the build below)
   * - third ``make tile-route``
     - not run
     - nothing run, 0.9 s

From that state, ``make tile views-tile`` and then ``make views-level TOP_LEVEL=ssbic_i2`` built the
rest of the tile, its views and the whole derivative with its views, in 14 min 40 s. All 56 stamps
then had a record that matched, and the same two commands ran nothing in 7.9 s. The final DEFs are
byte for byte those of release 1.5 (SHA-256 tile 71a7b7a540bff4e5..., derivative
f4118ac8328dde95..., as in runs/top-22-spare-spacing.rst).

The check was seen to fail once on a missing input. With ``route.def`` moved away, ``make tile-eco``
stopped at the extraction's stamp:

.. code-block:: text

   sha256sum: build/ssbic_tile/route.def: No such file or directory
   make: *** [flow/tile.mk:116: build/ssbic_tile/stamps/extraction_route.sum] Error 1

Builds from before the change
-----------------------------

A build made before this change has stamps but no ``.done`` records, so the next make reports
``NAME has no finished run on these inputs`` for every stage it reaches and runs each of them once
more, as long as a build in an empty folder would take. The tile's synthesis to clock tree took
51.5 s that way, and gave the same ``synth.v`` and ``cts.odb`` byte for byte.

If you know that every stage of your build finished, you can adopt it instead. The command below
records each stamp's sum as done, and it leaves the records that exist alone. Run it once in the
checkout, with your build folder in place of ``build/``:

.. code-block:: shell

   find build/ -path '*/stamps/*.sum' -exec sh -c 'test -e "$1.done" || cp "$1" "$1.done"' sh {} \;

The stamp of a stage that you know was interrupted must be deleted first, so that the stage is
redone. A stage whose inputs changed since its stamp was written is redone as usual. The split
stamps above have new names and no record, so the tile's abstract and timing views, each block
level's abstract and timing views, and the constraints of both modes are written once more, in a few
seconds each. After adoption, ``make tile-cts`` on the tile built before the change ran nothing, in
0.9 s.

Not run
-------

The four-iteration block and the ECO levels were not built with this change, and neither CI nor
``make signoff`` was run. The derivative runs every recipe of the top and views makefiles that the
block runs. Only the route stage was killed. A kill during the stamp check or during the copy of a
record was not tried. A torn ``.new`` file is written again by the next check, and a torn record
differs from the stamp, which makes the stage run again. A stage whose outputs are changed by hand after it
finished is still not redone, as before, because the stamp sums the inputs alone.
