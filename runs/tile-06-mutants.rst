Tile control mutants
====================

The tile's whole sign-off was open on one item: 10 of 20 control mutants caught, against 14.
Every survivor sat in the clock-gate enables of the estimate stages, which the block testbench
cannot see, because they change tile ports only in cycles that the block never reads. The
specification now states every tile output in every cycle (*Tile ports, cycle by cycle*), and a
tile testbench written from it (``tb/ssbic_tile_tb.sv`` with a cycle model in
``tb/ssbic_tile_model.sv``) drives the tile alone and checks every port at every cycle. It is an
``[[extra_bench]]`` of ``signoff/ssbic_tile.toml``, and neither the RTL nor the mutant draw
changed.

The bench runs bypass spans of one, two and three words, back-to-back spans and spans of up to 300
words, random neighbour inputs (bit 9 of the power sums included, which the tile must ignore),
gain changes in every word and held ones, ``tile_first`` low and high, and resets of 1 to 40
cycles in mid-traffic. ``scan_en`` stays low and ``scan_out`` is not checked, because the layout's
netlist drives it from a chain's last flop.

.. code-block:: text

   signoff run signoff/ssbic_tile.toml --only design,bench,mutants,coverage -j 4
   PASS  coverage     lines 100.0% (109/109), branches 100.0% (23/23)
   OPEN  mutants      1 of 2 items passed
           fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
           note: survivor 92 (control): rtl/ssbic_tile.sv:72: stage_load[12] stuck at 1
           note: survivor 105 (control): rtl/ssbic_tile.sv:72: stage_load[3] stuck at 1
           note: survivor 107 (control): rtl/ssbic_tile.sv:72: stage_load[9] stuck at 1

.. list-table::
   :header-rows: 1

   * - bench
     - control mutants caught
     - all mutants caught
     - run time
   * - block testbench alone
     - 10 of 20
     - 30 of 30
     - 14.5 s (12 runs)
   * - with the tile testbench
     - 12 of 20
     - 30 of 30
     - 0.6 s more (4 runs of 40,000 cycles)

The tile testbench catches mutants 95 and 99, which make a stage hold more often than the rule
allows. They show only after a reset whose clearing edge meets the first or last word of a span
in stages 10 to 12, which the ``resets`` runs reach about 30 times a stage.

The eight survivors cannot be caught with this draw. Each makes one gated register load at every
edge (``stage_load`` stuck at 1, or one flag of ``flag[s-1] & flag[s]`` stuck at 0, or the west
power-sum gate's enable stuck at 1), and each such register takes its data from another gated
register: stages 2, 3, 5 to 9, 11 and 12 and the two west exchange registers. The flags shift at
every edge, so stage ``s`` holds at edge ``e`` only when stage ``s - 1`` held at edge ``e - 1``.
The value that stage ``s`` would load is then the one it already holds, so no register and no
port differs in any cycle. Only stage 1, whose source is the input register, and stages 4 and 10,
which also take the neighbours' inputs, change the tile's outputs when forced to load, and their
mutants are caught. A copy of the cycle model with one stage forced to load at every edge failed
every run for stages 1, 4 and 10 and no run for the others. The eight stay survivors and the item
stays in ``signoff/pending``.

Correction (runs record tile-08): the argument above holds only on the cycle model, which keeps
``scan_en`` low and ``tile_first`` fixed. The check's own proofs do finish, and find a difference
for all eight with every input free: five need ``tile_first`` to change and three need
``scan_en`` high in functional mode. Runs record tile-08 gives their traces.

Attempts on this item: the block testbench (10 of 20), the tile testbench at every port and cycle
(12 of 20), and the forced-load cycle model, which shows the eight silent on the model.

Whole sign-off
--------------

The whole run on the tile of the flow of commit 2fad5cc, whose layout equals the one of
tile-05 (the ECO found nothing to repair), with the tile testbench in place:

.. code-block:: text

   signoff run signoff/ssbic_tile.toml --record -j 6
   PASS  drc          3 of 3 items passed, 924 s
   PASS  gatesim      24 of 24 items passed, 941 s
   OPEN  mutants      1 of 2 items passed, 1095 s
           fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)
   figures: ... power_mw=18.753 period_ns=0.709 setup_slack_ns=0.007161 hold_slack_ns=0.007167
   SIGNOFF OPEN ssbic_tile (not signed off): 26 passed; open: mutants
