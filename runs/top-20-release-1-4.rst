Release 1.4
===========

``make signoff`` in a clean checkout of a7059e4 beside the locked limits, in an empty build
folder, with 8 threads a layout step: 9,136 s (05:34:59 to 08:07:15), exit 0, read from its
closing lines: the script that ran it was stopped before it ended, so that the ``--release`` runs
could start in the working checkout while the own checks were still running. It built the tile, the four-iteration
block and the derivative from RTL to GDS, signed off the tile and then each block level, and ran
the own checks of all three levels. CI ran on the same commit beside its first 27 minutes, and
``make mutant-traces`` in the working checkout beside the block's sign-off, so the time is longer
than the work alone. The final DEFs are byte for byte those of the working build that runs
records tile-09 and top-19 describe: SHA-256 tile 9633c21c523607e9..., block 520b212f57c074ca...,
derivative bc4ecbe92bd57f02.... ``signoff run --release`` of the three levels ran in the working checkout on those byte-identical
layouts, one at a time and each with an ``--out`` of its own, the tile's beside the own checks of
the clean run.

.. code-block:: text

   signoff run signoff/ssbic_tile.toml                      (make signoff)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       14 of 14 items passed, 0 s
   figures: ... power_mw=17.643 period_ns=0.709 setup_slack_ns=0.002092 hold_slack_ns=0.005791
   SIGNOFF PASS ssbic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/ssbic.toml                           (make signoff)
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=303.17 period_ns=0.709 setup_slack_ns=0.006441 hold_slack_ns=0.011129
            ... throughput_gsps=45.134
   SIGNOFF PASS ssbic: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff run signoff/ssbic_i2.toml                        (make signoff)
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=157.82 period_ns=0.709 setup_slack_ns=0.011934 hold_slack_ns=0.014673
            ... throughput_gsps=45.134
   SIGNOFF PASS ssbic_i2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   own-checks: ssbic_tile, 0 failed      (utilization fails as listed under ssbic_tile/utilization)
   own-checks: ssbic, 0 failed
   own-checks: ssbic_i2, 0 failed
   own-checks: 0 of 3 levels failed

   signoff run signoff/ssbic_tile.toml --release            (308 s)
   SIGNOFF PASS ssbic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/ssbic.toml --release                 (1,687 s)
   SIGNOFF PASS ssbic: 30 passed; not applicable: frozen, antenna, rebuilt, faults

   signoff run signoff/ssbic_i2.toml --release              (1,288 s)
   SIGNOFF PASS ssbic_i2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every figure of runs records tile-09 and top-19 came out again, and the record check found each
level's figures equal to runs/signoff.csv (14, 20 and 20 items). CI on the same commit passed 22
of 22 parts in 1,636 s (runs/ci.rst).

Not run: the sign-off at three iterations. Open: the tile's own utilization check, listed in
signoff/pending, and the six surviving control mutants listed there for the next release.

