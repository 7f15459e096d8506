Release 1.2
===========

``make signoff`` in a clean checkout of 2768aa4 beside the locked limits, in an empty build
folder, with 8 threads a layout step: 2,262 s, exit 0. Both final DEFs have the SHA-256 of
releases 1.0 and 1.1 (tile 871a3aa5..., block 76e554fe...), so the layouts are unchanged.
``signoff run --release`` of both levels followed in the same checkout, each with an ``--out`` of
its own, one after the other.

.. code-block:: text

   signoff run signoff/ssbic_tile.toml                      (make signoff)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        30 of 30 items passed, 47 s
   PASS  bench        8 of 8 items passed, 51 s
   PASS  coverage     3 of 3 items passed, 52 s
   PASS  power        3 of 3 items passed, 123 s
   PASS  gatesim      10 of 10 items passed, 132 s
   PASS  ir           2 of 2 items passed, 160 s
   OPEN  mutants      1 of 2 items passed, 189 s
           fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
   PASS  record       14 of 14 items passed, 0 s
   figures: ... power_mw=20.358 period_ns=0.709 setup_slack_ns=0.006908 hold_slack_ns=0.009771
   SIGNOFF OPEN ssbic_tile (not signed off): 27 passed; open: mutants

   signoff run signoff/ssbic.toml                           (make signoff)
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 65 s
   PASS  gatesim      24 of 24 items passed, 178 s
   PASS  power        4 of 4 items passed, 200 s
           note: each ssbic_tile counts with the 20.36 mW of its own run
   PASS  ir           2 of 2 items passed, 333 s
   PASS  mutants      2 of 2 items passed, 554 s
   PASS  drc          3 of 3 items passed, 871 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail ssbic_tile: build/signoff/ssbic_tile/report.json says OPEN
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=346.86 period_ns=0.709 setup_slack_ns=0.029863 hold_slack_ns=0.013795
            ... throughput_gsps=45.134
   SIGNOFF OPEN ssbic (not signed off): 29 passed; open: levels

   own-checks: 0 failed
   PASS flat_parasitics: 50772 drivers across tile pins see at least their tiles' nets
   PASS flat_setup: worst 6.9 ps (func SS)
   PASS flat_hold: worst 9.7 ps (shift FF)
   PASS tile_input_hold: worst 17.9 ps at g_row[0].g_col[0].u_tile/clean_in[6], func FF, without reconvergence credit
   PASS model_agreement: 126336 comparisons at tile pins, 0 over 10 ps, largest 3.0 ps, setup g_row[0].g_col[1].u_tile/scan_out[0]: model 5763.1, flat 5760.0 ps (shift FF)
   PASS tile_insertion: 16 tiles, 171.0 to 180.1 ps from their pins, skew at most 8.9 ps
   PASS block_skew: 37.8 ps over 54083 flops
   PASS scan_shift: 170 chains shift, 184 to 323 flops

   signoff run signoff/ssbic_tile.toml --release            (200 s)
   FAIL  mutants      1 of 2 items passed, 197 s
   SIGNOFF FAIL ssbic_tile (not signed off): 27 passed; failed: mutants

   signoff run signoff/ssbic.toml --release                 (833 s)
   FAIL  levels       0 of 1 items passed, 0 s
           fail ssbic_tile: .../rel12-tile/report.json says FAIL
   SIGNOFF FAIL ssbic (not signed off): 29 passed; failed: levels

.. list-table:: Release figures (sign-off, both levels)
   :header-rows: 1

   * - figure
     - tile
     - block
   * - setup slack, worst mode and corner (ps)
     - 6.9
     - 29.9
   * - hold slack, worst mode and corner (ps)
     - 9.8
     - 13.8
   * - static IR drop, VDD and VSS
     - 0.361%, 0.395%
     - 1.886%, 1.996%
   * - power at TT (mW)
     - 20.36
     - 346.86
   * - placed cells
     - 18,899
     - 21,350 of its own
   * - die area (um2)
     - 3,856
     - 86,357

The block's static drop is 1.886% on VDD (13.2 mV, at ``g_row[1].g_col[2]``) and 1.996% on VSS
(14.0 mV, at ``g_row[0].g_col[1]``), against the top's 2%. Release 1.0 read 1.75% and 1.85%
with each tile at 18.8 mW, the power of the block's workload (runs/top-13-release.rst); since
release 1.1 each tile counts at the 20.36 mW of its own workload, and the drop rose with the
power. The README's IR row kept release 1.0's figure through release 1.1; it now gives this
run's. The VSS drop is 0.004 points under its share: more power in the tiles, or other bumps,
would break it.

Every own check passes, with the figures of release 1.1 but the view agreement (runs record
top-14) and tile-input hold, 17.9 ps against 17.8: flat setup +6.9 ps and hold +9.7 ps, tile
insertion 171.0 to 180.1 ps in every instance, block skew 37.8 ps, SLVT 20.5% and 8.6%, 170
chains shift.

The tile's mutant check was also run alone at signoff 1.6d (``--only mutants``, 82 s): 12 of
20, and its second analysis of 92, 93 and 94 still stops at ``prlimit --cpu=11`` with
``patience = 10`` (``spread92.log`` in frame 4 at 10.5 s), so the pending row stays as it was.

After the release, ``flat_parasitics`` was made stricter (commit 30388b1): a driver whose load
the timer does not report now fails the check, where it was skipped, and nets with no delay arc
at their driver are counted apart. Run again on these layouts, the own flat timing check gave
the same figures, and named the nets that it had skipped in silence, one a tile and session, 96
in all:

.. code-block:: text

   PASS flat_parasitics: 50772 drivers across tile pins see at least their tiles' nets, 96 nets driven by ports or tie cells not judged

Its first form counted those drivers as unread and failed (``the load of 96 drivers across tile
pins was not reported, first g_row[0].g_col[0].u_tile_35037/H``, a tie cell's output), which
showed the new failure; the fault case still fails the check (15 of 8,462 drivers, ``return_out[37]``).
