Release 1.7: the crossings mended, both block levels laid out anew
==================================================================

Two faults of the top's clock-domain crossings were reported at both block levels of release 1.6
(design review, rows C1 and C2):

* Each side decided "both resets together" alone, from its own reset and a synchronized copy of
  the other's. With one reset's edge near the other's, one side cleared its handshake toggle and
  the other kept its own, and after an odd number of earlier transfers the receiver took a commit
  or snapshot that nobody sent. Seen: settings applied with no ``COMMIT`` written and ``STATUS``
  0x00 after a core reset (ring reset released, core reset 1 ns later); ``MON_COUNT`` 1 and the
  old sums after both resets (snapshot side); the same after overlaps of up to 2.9 ring cycles.
* ``commit_word_copy`` took ``N`` in the cycle in which the acknowledge arrived, whatever a read
  frame for this node was doing, so a four-byte read of ``COMMIT_WORD`` across the end of a
  transfer returned bytes of the previous and the new ``N`` (0x00001590 for 4240 and 5425).

The fix needs RTL changes in the top, so both levels are laid out again rather than patched in
metal. The new RTL also takes in metal revision 1's function (release 1.6), and ``REVISION``
reads 0x02. The tile does not change.

RTL
---

* Each side exports a copy of its synchronized reset that releases one cycle late
  (``ssbic_reset_sync.rst_n_late``); the other side synchronizes that copy.
* Receivers (``u_commit_sync.commit_follow`` in the core, ``u_registers.snapshot_follow`` on the
  ring side): set while the receiver is in reset and sees the sender in reset, cleared when it
  sees the sender out of reset. While set, the acknowledge loads the synchronized request and
  nothing is applied or taken.
* Senders: the request toggle changes on a send, and clears only while the sender is in reset,
  sees the receiver's follow flag, and has been in reset for ``SETTLE`` cycles (6 ring cycles, 72
  core cycles), counted by a run of flops that shifts in ones during reset, so that a four-state
  start fills it too. The wait exceeds the round trip in which a receiver sees a release and its
  flag falls at the sender (at most 4 cycles of the slow clock and 4 of the fast one), so a sender
  never acts on a flag left from an earlier reset (row C3).
* The ring side copies ``N`` and clears ``COMMIT_BUSY`` only when no read frame for this node is
  in progress, and sends a queued commit only once that acknowledge is taken. An acknowledge that
  the core loads while it follows copies nothing.
* ``u_commit_sync``'s ``commit_word`` keeps no reset: clearing it on a core reset (tried first)
  made the ``resets`` runs read 0 for a commit that the core acknowledged just before a core
  reset, since the ring side copies it two ring cycles later.

Testbench
---------

The ``resets`` runs gain 24 pairs of single resets and short overlaps in both orders (an overlap
of 16 ring cycles to a gap of 4, a third in each seed) at odd and even toggles, and the
``commits`` runs (seeds 1 and 2) a four-byte read of ``COMMIT_WORD`` 1 to 8 ring cycles after a
commit frame (doc/verification.rst, *Resets close together*). On the RTL before the mend, six
runs fail: the three ``resets`` runs on 4 of the 24 pairs and the two ``commits`` runs on torn
values, and ``ring`` on ``REVISION`` alone. After the mend, 14 of 14 pass at four and at two
iterations (``tb/run_bench.sh``, commit 5a8219c): 26.2 s and 18.6 s of CPU.

Four-state check
----------------

``scripts/xcheck.py`` passes on the RTL and on both final netlists. On a synthesized copy of the
RTL whose core waits 400 cycles before it may clear the snapshot request (longer than the joint
reset at power-up), the netlist check fails:

.. code-block:: text

   xcheck: ring_out_valid 1 ring_out_data 00000x01 at 485.00 ns
   FAIL xcheck: 1 cycles with an unknown control output (none after reset)

On that copy the RTL check still passes, because a four-state ``if`` on an unknown condition
takes neither branch's new value in the simulator; the netlist check is the one that shows the
toggles known.

Layout
------

The flow is that of release 1.5, run at ``TOOL_THREADS=8`` on the RTL of 76a8263.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ssbic``
     - ``ssbic_i2``
   * - top's synthesized cells, registers
     - 11,892, 2,937
     - 11,367, 2,661
   * - global routing: setup, hold (layout's timer)
     - 13.6, 7.1 ps
     - 11.9, 7.5 ps
   * - detailed routing violations
     - 0
     - 0
   * - ECO: cells added or resized, nets routed again
     - 1,050, 581
     - 823, 365
   * - final: setup, hold (layout's timer)
     - 7.5, 14.7 ps
     - 6.7, 12.7 ps
   * - final cells of the top, area, SLVT
     - 21,480, 2,808.6 um2, 2.6%
     - 17,849, 2,454.9 um2, 2.3%
   * - clock tree: insertion, skew of the top's registers
     - 421.6 ps, 26.7 ps
     - 344.1 ps, 18.3 ps

Sign-off
--------

``signoff run --only logic,layout,timing,decks --record`` and ``--only power,ir --record`` on the
layouts of 76a8263, each with its own ``--out``, after a whole run of the tile (``SIGNOFF PASS``,
28 passed, its figures within the record):

.. list-table::
   :header-rows: 1

   * - figure
     - ``ssbic``
     - ``ssbic_i2``
   * - checks (logic, layout, timing, decks)
     - 21 passed
     - 21 passed
   * - setup at SS, func / shift
     - 10.7 / 366.5 ps
     - 13.2 ps (func)
   * - hold at FF
     - 14.6 ps
     - 13.2 ps
   * - crossings
     - 10 of 10
     - 10 of 10
   * - DRC, LVS, routing
     - 0 violations, pass, pass
     - 0 violations, pass, pass
   * - power at TT (goal)
     - 302.1 mW (312.2)
     - 157.5 mW (161.3)
   * - static drop VDD, VSS
     - 1.692%, 1.674%
     - 1.691%, 1.673%

The first ``--only`` runs of the two tops came before the tile's whole run in this build folder,
so their power left the tiles out (20.7 and 16.8 mW) and was recorded so; ``--only power,ir
--record`` after the tile's run wrote the figures above.

``signoff run --only function,project --record`` at commit 5a8219c, each level with its own
``--out``: lock, design, bench (16 of 16: the 12 runs, the snapshot sender's two, the model
check's two), coverage, gatesim (24 of 24, from three random starts and all ones), mutants and
levels pass at both levels; goals fail there only because a function run measures no layout
figure, and the whole runs below judge them.

.. list-table::
   :header-rows: 1

   * - figure
     - ``ssbic``
     - ``ssbic_i2``
   * - lines, branches
     - 447 of 447, 185 of 185
     - 447 of 447, 185 of 185
   * - mutants, all
     - 30 of 30 (2 proved equivalent)
     - 30 of 30 (1 proved equivalent)
   * - mutants, control
     - 19 of 20
     - 19 of 20
   * - ``FIGURE cycles`` of the workload run
     - 12,221
     - 12,221

The control survivor at both levels is ``u_snapshot_sync.settle[45]`` stuck at 0: the sender then
never clears its request in a joint reset. In two-state simulation that changes no output, since
the request keeps its value and the receiver follows it, so no bench run can catch it. The
four-state check of netlists does: it fails on the copy that waits 400 cycles (above), which
never clears either.

Own checks
----------

``make own-checks`` on the final layouts: 0 of 3 levels failed beyond ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - check
     - ``ssbic``
     - ``ssbic_i2``
   * - scan chains of the top
     - 10, longest 324
     - 10, longest 292
   * - clock tree: block insertion, skew; tile pins to flops
     - 430.2 ps, 36.1 ps; 173.6 to 189.4 ps
     - 362.2 ps, 37.5 ps; 173.6 to 189.4 ps
   * - flat setup, hold, tile-input hold
     - 9.2, 8.0, 18.8 ps
     - 9.2, 8.0, 23.9 ps
   * - views against flat timing
     - 126,336 comparisons, largest 1.4 ps
     - 61,248 comparisons, largest 1.1 ps
   * - four-state check, RTL and netlist
     - pass, pass
     - pass, pass
   * - spares (open, ``signoff/pending``)
     - 174 of 8,682 beyond 16 um, farthest 50.1 um
     - 9 of 8,709 beyond 16 um, farthest 16.6 um

At the block, 135 of the 174 cells beyond 16 um are wrap registers at the ends of the middle
channel's fences, as in release 1.5 (199 then, farthest 31.9 um). The farthest, 41 to 50 um from a
group, are row 3's gain and bypass registers and their AO32 gates, which this placement put in
the channel between tile rows 0 and 1 at x 113 to 123 um. The spare groups were not moved.

Patched levels
--------------

``ssbic_eco1`` and ``ssbic_i2_eco1`` are taken out of the build, CI and ``make signoff``: their
patch, ECO stage and configurations are in ``eco/revision1/`` and run at commit efdf4ea
(runs/top-23-metal-revision-1.rst). Their locked limits stay in ``signoff/``.

Clean sign-off
--------------

``make signoff SIGNOFF_FLAGS=--release TOOL_THREADS=8`` of commit d832de1, in a fresh clone beside
the locked copy with an empty build folder: exit 0 after 3,561 s. The final DEFs equal those of
the working build (tile 71a7b7a5, as release 1.5; block b6f0f809; derivative da075b9a, first
eight hex digits of SHA-256).

.. code-block:: text

   own-checks: 0 of 3 levels failed
   SIGNOFF PASS ssbic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssbic: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ssbic_i2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The figures equal those above: block setup 10.7 ps, hold 14.6 ps, power 302.1 mW, drop 1.692%;
derivative 13.2 ps, 13.2 ps, 157.5 mW, 1.691%; tile 6.5 ps, 7.6 ps, 17.59 mW. Goals 3 of 3 and
record 20 of 20 pass at both block levels; the bench check gave no note on its time.
