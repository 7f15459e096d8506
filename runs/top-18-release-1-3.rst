Release 1.3
===========

``make signoff`` in a clean checkout of 37a4761 beside the locked limits, in an empty build
folder, with 8 threads a layout step: 7,812 s, exit 0. It built the tile, the four-iteration block
and the derivative from RTL to GDS, signed off the tile and then each block level, and ran the own
checks of all three levels. CI ran on the same commit beside its first 20 minutes, and the tile's
``--release`` run beside its last 8, so the time is longer than the work alone. The final DEFs
have the SHA-256 of release 1.2 for the tile (871a3aa5...) and the block (76e554fe...), and the
derivative's is e0963882..., the same as in the working build of runs record top-17.
``signoff run --release`` of the three levels followed in the same checkout, each with an
``--out`` of its own.

.. code-block:: text

   signoff run signoff/ssbic_tile.toml                      (make signoff)
   OPEN  mutants      1 of 2 items passed
           fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
   figures: ... power_mw=20.358 period_ns=0.709 setup_slack_ns=0.006908 hold_slack_ns=0.009771
   SIGNOFF OPEN ssbic_tile (not signed off): 27 passed; open: mutants

   signoff run signoff/ssbic.toml                           (make signoff)
   OPEN  levels       0 of 1 items passed, 0 s
   figures: ... power_mw=346.86 period_ns=0.709 setup_slack_ns=0.029863 hold_slack_ns=0.013795
            ... throughput_gsps=45.134
   SIGNOFF OPEN ssbic (not signed off): 29 passed; open: levels

   signoff run signoff/ssbic_i2.toml                        (make signoff)
   OPEN  levels       0 of 1 items passed, 0 s
   PASS  record       ...
   figures: ... power_mw=179.19 period_ns=0.709 setup_slack_ns=0.027968 hold_slack_ns=0.015711
            ... throughput_gsps=45.134
   SIGNOFF OPEN ssbic_i2 (not signed off): 29 passed; open: levels

   own-checks: ssbic_tile, 0 failed
   own-checks: ssbic, 0 failed
   own-checks: ssbic_i2, 0 failed
   own-checks: 0 of 3 levels failed

   signoff run signoff/ssbic_tile.toml --release            (450 s)
   FAIL  mutants      1 of 2 items passed, 416 s
   SIGNOFF FAIL ssbic_tile (not signed off): 27 passed; failed: mutants

   signoff run signoff/ssbic.toml --release                 (1,940 s)
   FAIL  levels       0 of 1 items passed, 0 s
           fail ssbic_tile: .../rel13-tile/report.json says FAIL [open: follows the tile's verdict ...]
   SIGNOFF FAIL ssbic (not signed off): 29 passed; failed: levels

   signoff run signoff/ssbic_i2.toml --release              (1,325 s)
   FAIL  levels       0 of 1 items passed, 0 s
           fail ssbic_tile: .../rel13-tile/report.json says FAIL [open: follows the tile's verdict ...]
   SIGNOFF FAIL ssbic_i2 (not signed off): 29 passed; failed: levels

The derivative's record check now compares its figures with those that runs record top-17 wrote,
so its whole run counts 29 passed where that run counted 28. Every figure of runs records top-16
and top-17 came out again:

.. list-table:: Release figures (sign-off and own checks)
   :header-rows: 1

   * - figure
     - tile
     - ``ssbic``
     - ``ssbic_i2``
   * - setup slack, worst mode and corner (ps)
     - 6.9
     - 29.9
     - 28.0
   * - hold slack, worst mode and corner (ps)
     - 9.8
     - 13.8
     - 15.7
   * - flat setup, hold and tile-input hold (ps)
     -
     - 6.9, 9.7, 17.9
     - 6.9, 9.8, 23.0
   * - views against flat timing
     -
     - 0 of 126,336 over 10 ps, largest 3.0 ps
     - 0 of 61,248 over 10 ps, largest 2.1 ps
   * - power at TT (mW)
     - 20.36
     - 346.86
     - 179.19
   * - block skew, insertion (ps)
     - 8.9, 179.7 to 188.7
     - 37.8, 431.2
     - 29.0, 355.8
   * - SLVT share
     - 20.5%
     - 8.6%
     - 10.3%
   * - placed cells
     - 18,899
     - 21,350 of its own
     - 16,999 of its own
   * - scan chains shifting
     - 10
     - 170
     - 90

``make views`` in the same checkout wrote the views of all three levels, the derivative's into
``build/views/ssbic_i2/``.
