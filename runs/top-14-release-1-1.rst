Release 1.1
===========

``make signoff`` in a clean checkout of d5c9d58 beside the locked limits, in an empty build folder,
with 8 threads a layout step: 1,953 s, exit 2 on the one failing own check. Both final DEFs have
the SHA-256 of release 1.0 (tile 871a3aa5..., block 76e554fe...), so the layouts are unchanged.
``signoff run --release`` of both levels followed in the same checkout, each with an ``--out`` of
its own, and ``make mutant-traces`` on the whole run's mutant check beside them.

.. code-block:: text

   signoff run signoff/ssbic_tile.toml                      (make signoff)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        8 of 8 items passed, 35 s
   PASS  slack        30 of 30 items passed, 35 s
   PASS  coverage     3 of 3 items passed, 44 s
   PASS  gatesim      10 of 10 items passed, 93 s
   PASS  power        3 of 3 items passed, 110 s
   OPEN  mutants      1 of 2 items passed, 154 s
           fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
   PASS  record       14 of 14 items passed, 0 s
   figures: ... power_mw=20.358 period_ns=0.709 setup_slack_ns=0.006908 hold_slack_ns=0.009771
   SIGNOFF OPEN ssbic_tile (not signed off): 27 passed; open: mutants

   signoff run signoff/ssbic.toml                           (make signoff)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 58 s
   PASS  gatesim      24 of 24 items passed, 148 s
   PASS  power        4 of 4 items passed, 170 s
           note: each ssbic_tile counts with the 20.36 mW of its own run
   PASS  mutants      2 of 2 items passed, 604 s
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=346.86 period_ns=0.709 setup_slack_ns=0.029863 hold_slack_ns=0.013795
   SIGNOFF OPEN ssbic (not signed off): 29 passed; open: levels

   own-checks: 1 failed
   FAIL model_agreement: 126336 comparisons at tile pins, 238 over 10 ps, largest 13.2 ps

   signoff run signoff/ssbic_tile.toml --release            (248 s)
   FAIL  mutants      1 of 2 items passed, 245 s
   SIGNOFF FAIL ssbic_tile (not signed off): 27 passed; failed: mutants

   signoff run signoff/ssbic.toml --release                 (1,243 s)
   FAIL  levels       0 of 1 items passed, 0 s
           fail ssbic_tile: .../signoff-release/ssbic_tile/report.json says FAIL
   SIGNOFF FAIL ssbic (not signed off): 29 passed; failed: levels

Every other figure of the own checks equals release 1.0's (runs record top-13): flat setup
+6.9 ps and hold +9.7 ps, tile insertion 171.0 to 180.1 ps in every instance, block skew 37.8 ps,
SLVT 20.5% and 8.6%, 170 chains shift.
