Tile sign-off
=============

The tile was rebuilt after two changes and then signed off as a whole (``signoff run
signoff/ssbic_tile.toml --record``, tile RTL of commit b00073c, flow of commit 7396205, the
block testbench on the top RTL before commit 5910334). The first whole
run, on the layout of commit bd0b045, failed ``structure`` on the constant sign bits of the power
sums and ``sdc`` on tile ports that the configuration gave no budget. The configuration now lists
both, and ``tile_first`` got an input delay of 100 ps in place of a zero-width one.

The rebuild on that constraint took the routed tile to 30.5% SLVT: setup repair on the global
routes swapped 2,214 cells to SLVT although it was asked to keep thresholds. SLVT cells are now
barred while that repair runs, and repair keeps 8 ps of setup and 10 ps of hold in hand.

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
           fail control: 50 % (at least 70), 10 of 20 caught (0 others proved equivalent)
   SIGNOFF OPEN ssbic_tile (not signed off): 25 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - first run (bd0b045)
     - rebuilt
   * - setup slack, worst corner (ps)
     - 7.5
     - 7.2
   * - hold slack, worst corner (ps)
     - 6.9
     - 7.2
   * - SLVT share (flow count)
     - 20.2%
     - 21.3%
   * - cells (synthesized, routed)
     - 16,002 / 18,295
     - 15,989 / 18,688
   * - power at TT (mW)
     - 18.5
     - 18.8

The ten surviving control mutants all sit in the clock-gate enables of the estimate stages
(``stage_load`` and the west exchange gates). Each one keeps a gate open where the rule would close
it, or closes it only for a word whose estimate is forced to zero, so no port of the block
changes and no testbench run can catch it. The item stays open in ``signoff/pending``.

Correction (runs records tile-06 and tile-08): two of the ten change tile ports that the block
never reads and the tile testbench catches them. The check's proofs of the other eight finish
and find a difference, which needs ``tile_first`` to change or ``scan_en`` high in functional
mode.
