Release 1.0: both levels from a clean checkout
==============================================

Two changes came before the release. Every tile instance sat 148.6 to 159.0 ps behind its clock
pin at SS in the block, under the window's 150 ps, so the tile's clock root gained a BUFx12f;
with two, the block read 186.2 to 196.8 ps and the tile alone 194.7 to 205.1 ps, over 200. Fed at
the bumps, the block's grid dropped 2.07% on VDD and 2.17% on VSS at the tiles' pins, over the
top's 2%, so the top's M7 straps went from 10.752 to 5.376 um apart.

The first ``make signoff`` in a clean checkout (commit 1d73a83, 2,131 s to that point) signed both
levels off as ``SIGNOFF OPEN`` and then stopped in the project's flat timing check:

.. code-block:: text

   FAIL inputs: cannot read build/ssbic/final.spef

Nothing in ``make signoff`` had asked for the top's final SPEF, which only its final timing and
views need. ``make signoff`` now builds the top's final timing too (commit ae23ad6). The second
clean run, on ae23ad6, took 2,047 s, gave both sign-off verdicts and stopped before the own checks:

.. code-block:: text

   SIGNOFF OPEN ssbic_tile (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN ssbic (not signed off): 28 passed; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults
   make[1]: *** No rule to make target '/final.spef', needed by 'own-checks'.  Stop.

The own checks named the levels' SPEF through variables that make had not read yet. Commit
021f274 names the paths. ``make signoff`` in a clean checkout of 021f274 then ran through in
2,176 s, with the same verdicts, and ended on the own checks:

.. code-block:: text

   FAIL model_agreement: 126336 comparisons at tile pins, 238 over 10 ps, largest 13.2 ps, ...
   own-checks: 1 failed
   exit 2 after 2176 s

Its layouts are byte for byte those of the earlier clean runs and of the working build (the final
DEF of each level has the same SHA-256). ``lock`` is not applicable in a clean checkout,
which has no locked copy beside it; it passes in the working checkout.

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
     - 0.37%, 0.39%
     - 1.75%, 1.85%
   * - power at TT (mW)
     - 18.8
     - 322.6
   * - placed cells
     - 18,899
     - 21,350 of its own
   * - die area (um2)
     - 3,856
     - 86,357

Release runs
------------

``signoff run --release`` on each level, on the same layouts:

.. code-block:: text

   signoff run signoff/ssbic_tile.toml --release
   FAIL  mutants      1 of 2 items passed, 1153 s
           fail control: 50 % (at least 70), 10 of 20 caught (0 others proved equivalent)
   SIGNOFF FAIL ssbic_tile (not signed off): 27 passed; failed: mutants; not applicable: frozen, macros, antenna, rebuilt, levels, faults

   signoff run signoff/ssbic.toml --release
   FAIL  levels       0 of 1 items passed, 0 s
           fail ssbic_tile: .../release-tile/report.json says FAIL
   SIGNOFF FAIL ssbic (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

At a release the tile testbench does not count, so the tile's control mutants fall back to the
block testbench's 10 of 20, and the release fails on them and on the block's ``levels``, which
follows the tile. Both are the open item of ``signoff/pending``; the release lists no other bar.

What limits the figures: the tile's setup by the Hilbert filter's carry-save sums, its hold by the
west neighbour's inputs; the block's setup by the wrap paths of row 0, its hold by the sample
inputs at FF.

Own checks
----------

In that run every own check passes but ``model_agreement``:

.. code-block:: text

   PASS slvt_share: 20.5% of 18899 cells in ssbic_tile (3882 SLVT)
   PASS slvt_share: 8.6% of 21350 cells in ssbic (1841 SLVT)
   PASS insertion: 179.7 to 188.7 ps from the clk pin
   PASS block_insertion: 431.2 ps from the clk pin at most
   PASS block_skew: 37.8 ps over 54083 flops
   PASS tile_insertion: 16 tiles, 171.0 to 180.1 ps from their pins, skew at most 8.9 ps
   PASS flat_setup: worst 6.9 ps (func SS)
   PASS flat_hold: worst 9.7 ps (shift FF)
   PASS tile_input_hold: worst 17.8 ps at g_row[0].g_col[0].u_tile/clean_in[6], func FF, without reconvergence credit
   func SS: 26368 comparisons, 133 over 10 ps, largest 13.2 ps
   shift SS: 15744 comparisons, 105 over 10 ps, largest 13.1 ps
   FAIL model_agreement: 126336 comparisons at tile pins, 238 over 10 ps, largest 13.2 ps, setup g_row[0].g_col[2].u_tile/west_real_in[26]: model 393.3, flat 406.5 ps (func SS) (within 10 ps)
   PASS scan_shift: 170 chains shift, 184 to 323 flops
   PASS xcheck: out_valid, ring_out_valid and ring_out_data known in every cycle after reset

The misses are all at SS, on a few bits a tile (``return_in``, ``return_out`` and one exchange
bit), and in every one the view is the pessimistic side. On the worst path the view gives the
sending tile's ``east_real_out[26]`` a slew of 42.8 ps where flat timing has 26.8 ps, which slows
the channel's input buffer, and gives the receiving pin a setup constraint about 6 ps tighter
than its flat path. Before the clock root buffer the same check agreed within 2.3 ps. The item
stays in ``signoff/pending``.

Correction: the 2.3 ps figure could not be reproduced. The tile rebuilt without its root buffer
parts from flat timing by up to 18.3 ps in the release block, and the parting came from the flat
read, which lost the coupling capacitance of nets across the tiles' pins
(runs/top-15-view-parting.rst).
