Verification
============

The canceller is verified at the top level by one self-checking testbench (``tb/ssbic_tb.sv``,
top module ``ssbic_tb``, instance ``dut``) against a bit-exact reference model
(``tb/ssbic_model.sv``). Both were written from the specification and the interface document
alone. The tiles are tested where they stand, inside the top.

Reference model
---------------

The model computes one output word from the five input words around it (two before, two after)
and the settings of each of those words, which is exactly the reach of four iterations (36 samples
each way). Settings are held per word, so a commit is modelled by giving every word from its
``N`` on the new level, gains and bypass bits, and the mixed filter windows around ``N`` follow
from the formulas. The same file holds the monitor window sums and the ring node's register map
and frame parser.

``tb/ssbic_model_check.sv`` checks the model on its own: an impulse worked through one iteration
by hand (including a rounding tie), an impulse across a word boundary with that word's own gain,
the zero estimate after a bypassed word, saturation of the carrier subtraction, and 8,448 output
samples compared against a separately written whole-stream form of the formulas with random
settings, gaps and bypass bits. The comparison runs at the iteration count given by
``+iterations=N`` (2 to 4, default 4). ``tb/run_bench.sh`` builds the check and runs it at two and
at four iterations before the testbench runs, and each must print ``MODEL PASS``.

How the testbench checks
------------------------

Every rising edge of ``clk`` is one slot, and the word sampled in slot ``s`` must leave on
``out_data`` and ``out_valid`` at slot ``s + 62`` (latency 63). The testbench records every input
word and every output word, and checks each output word once the settings of its five words are
known. In every cycle it compares ``out_valid`` and all 32 lanes of ``out_data``, including words
with ``out_valid`` low, whose values the formulas also define.

A commit is placed at its word ``N`` in one of two ways:

* normally, by polling ``STATUS`` until ``COMMIT_BUSY`` clears and reading ``COMMIT_WORD``, which
  must lie after the commit's write and within 16 ring cycles of it;
* where ``COMMIT_WORD`` cannot be read (a ring reset clears it, or a second commit follows at
  once), by trying every possible ``N`` and taking the one that explains every checked output
  word. The commit may then also be found not applied, which is allowed only where the
  specification allows it (a ring reset within two cycles of the frame's end, or both resets).

The ring is checked byte by byte in every ring cycle: every byte must leave two cycles after it
arrives, unchanged, except placeholders of read frames for this node, which must carry the
register byte. Registers with a fixed value are compared at once. ``STATUS``, ``COMMIT_WORD`` and
the monitor results change with the crossings, so they are checked once the output checker has
passed the time of the read:

* each ``STATUS`` bit must be 1 (or 0) wherever the history of commits, resets and windows
  forces it, and may be either within six ring cycles of a change;
* every monitor read must equal the sums of one complete window that ended before the read, all
  bytes of one frame from the same window. Between two reads ``MON_COUNT`` must move by the
  windows that ended, less the rise of ``MON_LOST``, and ``MON_LOST`` may rise only by windows
  that ended while a read frame for this node was in progress. A window that ended more than 400
  cycles before a read, with no read in progress, must not be missing.

Rules where the specification leaves the timing open
----------------------------------------------------

The testbench applies these rules. Each follows from the interface document, and each is the
weakest check that the document still supports.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - rule
   * - words in flight when ``rst_n`` is asserted
     - Output words that leave from the first edge in reset on, and whose input words entered
       before the reset or within three slots after it, are not checked. Words that entered
       later must leave as zeros with ``out_valid`` low.
   * - word numbering
     - Word 0 is sampled at the third rising edge of ``clk`` after ``rst_n`` rises. Words
       before it are zero with default settings.
   * - ring node after ``ring_rst_n``
     - The node takes bytes from the third rising edge of ``ring_clk`` after the release, and
       only after it has seen ``ring_in_valid`` low at such an edge. The testbench starts no
       frame on the first three edges, because the document does not say whether an idle cycle
       seen during the synchronizer's two edges counts.
   * - ring bytes in flight when ``ring_rst_n`` is asserted
     - The outputs of the two bytes sampled before the first edge in reset are not checked.
       From then on ``ring_out_valid`` must stay low until the node takes bytes again.
   * - a write frame ending at a ring reset
     - A frame whose last byte arrives within two edges of the reset may or may not be applied.
   * - short read frame
     - Its placeholders may be forwarded as received or replaced.
   * - ``MON_WINDOW`` writes
     - Only values below 32 are written, because it is open whether bits 7:5 take part in the
       clamp to 7 to 20.
   * - monitor samples
     - ``MON_SUM`` and ``MON_SQUARES`` are sums of the unsigned input samples, not of ``raw``.

Runs
----

The runs are listed in ``tb/runs.txt``, one plusargs entry a line, and ``+period_ns`` is added to
each. Every run starts with both resets asserted together for the minimum 16 ring cycles, uses
its own seed for the ring node address (``ring_id``), the phase of ``ring_clk`` against ``clk``
and all stimulus, and ends with ``BENCH PASS`` or ``BENCH FAIL``. Samples are a carrier with a
small four-level signal and noise, unless stated.

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - run
     - what it checks
     - review rows
   * - ``workload``
     - About 13,000 cycles of sustained traffic with ``in_valid`` always high, commits of level and
       gains over the ring, monitor reads at ``W = 7`` and frames for other nodes. Prints the
       output rate (``FIGURE samples_per_cycle``), the cycles measured and the traffic interval
       (``traffic_start_ns``, ``traffic_end_ns``) for the power window.
     - throughput, activity for power
   * - ``resets``
     - A random start state (seed 1). Firmware writes only gain 0 and commits. A commit written
       while ``rst_n`` is low, with a gain written after it, loads only the committed values, and
       a second commit written then is queued and applied. ``rst_n`` alone for 128 cycles at
       seven-cycle steps over the whole commit transfer and at single cycles around its commit
       word. ``ring_rst_n`` alone and both resets together for 16 ring cycles at every ring cycle
       from inside the commit frame to the end of the transfer. Each reset 0 to 88 cycles after a
       monitor window ends. After every reset a sample word enters at word 0 and a ring frame
       starts at the first cycle the node accepts. The three seeds share the steps.
     - R3, S1
   * - ``gaps``
     - Single-cycle ``in_valid`` gaps, long gaps and short bursts, then samples of 0 and 255
       with level -512 and 511 and gains -512 and 511, and uniform samples with random gains.
       Last, every row's gain steps through eight values of 1 to 3.7 in magnitude, in which each
       group of gain bits ``2j + 1`` to ``2j - 1`` takes every value but 000, on small samples.
     - saturation, gain products
   * - ``commits``
     - Commits of level and gains at random ring phases, each placed by ``COMMIT_WORD``, bit-exact
       through the change. Each row's bypass set and cleared over long spans and by two commit
       frames one idle cycle apart, every row bypassed, and the lowest half of the rows bypassed.
       Below four iterations, the settings of the absent rows (*Two iterations*).
     - R1, R2, D1
   * - ``monitor``
     - ``MON_WINDOW`` clamps. ``W = 7`` with 16 pairs of back-to-back eight-byte reads, then
       quiet windows, windows stretched by gaps, a change to ``W = 8``, a commit that keeps the
       window running, and the monitor disabled.
     - R4
   * - ``ring``
     - Frames for other nodes, reads and writes of this node, a write then a read of the same
       register one idle cycle apart, short and over-long frames, a short read for the monitor
       with a write frame for another node one idle cycle behind it, and ``ring_rst_n`` at every
       byte of a write frame, a read frame and a read frame that follows a write frame. Half of
       the resets end inside a frame of bytes shaped like write headers, which the node must
       ignore. Every register is read back after each reset. The two seeds share the positions.
     - R5, S2
   * - model
     - ``ssbic_model_check`` at two and four iterations, before the runs.
     - formulas, rounding, saturation

Running the testbench
---------------------

``tb/run_bench.sh`` builds the testbench once with Verilator (``--binary --timing``) from every
``rtl/*.sv``, the PDK's clock-gate cell model and the two testbench files, with ``rtl/`` on the
include path. It also builds the model check and runs it at two and four iterations. It then runs
every entry from the project root and prints each run's verdict, elapsed and CPU time (user and
system, from ``/usr/bin/time``) and figures, the totals of both times, and a closing line such as
``14 passed, 0 failed``, which counts the two model checks with the 12 runs. A run passes only if
its last line is ``BENCH PASS``, it exits with 0 and the simulator printed no error. Builds and
logs go to ``build/tb/iN/`` for the iteration count ``N``, so the counts can be built side by
side, and the model check's to ``build/tb/model/``. A pattern runs the matching entries alone,
without the model check.

.. list-table::
   :header-rows: 1

   * - option
     - effect
   * - ``--no-build``
     - runs the last build again
   * - ``PATTERN`` (argument)
     - runs only the entries that contain it, for example ``resets``
   * - ``SIM``
     - the compiler, which must take Verilator's options (default ``verilator``)
   * - ``PERIOD_NS``
     - the ``clk`` period passed as ``+period_ns`` (default 0.709)
   * - ``ITERATIONS``
     - the iteration count, 2 to 4, passed to the RTL and the testbench as the define
       ``SSBIC_ITERATIONS`` (default 4)

A run also takes ``+cycles=N`` (workload length) and ``+limit_ns=T`` (watchdog, 400 us).

Results
-------

On the RTL as first landed, all 12 runs pass and take about 20 s together on the 15-core machine,
with ``FIGURE samples_per_cycle 32.00``. Every test also passes in the four-state simulator from a
random two-state start of the design (one seed each, one to four minutes a run). The request and acknowledge flops of the crossings are cleared by the joint reset, so a
four-state start also leaves no unknown control output after reset (the project's four-state
check).

Each check was seen to fail once on a deliberately wrong copy of the testbench: a Hilbert tap of
79 instead of 78 (every run fails on the data), an ID of 0x5D (ring run), a window one word
longer (workload, resets and monitor runs), and inverted ``STATUS`` expectations (every run tried).

Two iterations
--------------

The derivative ``ssbic_i2`` is the same top at ``ITERATIONS`` = 2 (specification, *Derivative at
two iterations*). The testbench takes its iteration count ``I`` from the project define
``SSBIC_ITERATIONS`` (``rtl/ssbic_iterations.svh``, 4 when unset), which the derivative's design
file sets to 2 for the RTL and the testbench alike, so the testbench overrides no parameter. From
``I`` it derives the latency ``3 + 15 I`` (33 cycles), the scan buses of ``40 I + 10`` bits (90)
and the model's iteration count. Two iterations reach 18 samples each way, well inside the
model's five words. You build and run the testbench at two iterations with
``ITERATIONS=2 tb/run_bench.sh``.

At ``I = 2`` the runs differ in three ways:

* ``GAIN2``, ``GAIN3`` and ``BYPASS`` bits 3:2 are stored, read back and committed, but change no
  output. Every run writes and commits all four rows as at four iterations, and the model uses
  only the rows present, so every output word checked with other values in the absent rows
  shows that they change nothing. The ``commits`` run also bypasses rows 2 and 3 alone, and adds
  six commits that give the absent rows gains of -512, 511 and random values with every pattern
  of their bypass bits, one of them with row 0 bypassed and one with a new gain in row 0. After
  each it reads ``GAIN0`` to ``GAIN3`` and ``BYPASS`` and compares them with the values written.
  The run fails if no output word was checked with settings in the absent rows.
* Fewer iterations are run by bypassing the lowest half of the rows, which is rows 0 and 1 at
  four iterations and row 0 at two.
* The reset trials write their commit frames from ``GAIN3`` on. At two iterations such a commit
  changes no output, so the output words could not place it, and a commit that the core applied
  could be taken for a dropped one. Below four iterations the trials therefore write the level
  and the lower gains first. For the same reason the queued commit of the ``resets`` run carries
  a new gain of row 1 instead of row 2.

At four iterations the stimulus is as before, apart from the gain steps at the end of the
``gaps`` run, and each run's log matches the earlier testbench's up to those steps, apart from
its first line, which now gives the iteration count.

.. list-table:: Runs at both iteration counts
   :header-rows: 1
   :widths: 40 18 18 24

   * - figure
     - ``I = 4``
     - ``I = 2``
     - from
   * - runs passed
     - 12 of 12
     - 12 of 12
     - ``tb/run_bench.sh``
   * - ``FIGURE samples_per_cycle``
     - 32.00
     - 32.00
     - ``workload``, seed 1
   * - ``FIGURE cycles``
     - 13419
     - 13419
     - ``workload``, seed 1
   * - ``traffic_start_ns`` to ``traffic_end_ns``
     - 692.0 to 10206.1
     - 670.7 to 10184.8
     - ``workload``, seed 1
   * - output words checked with settings in rows 2 and 3
     - not counted
     - 20,991, 21,343 and 21,103
     - ``commits``, seeds 1 to 3
   * - lines and branches covered
     - 413 of 413, 170 of 170
     - 413 of 413, 170 of 170
     - sign-off, function checks
   * - mutants caught, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20
     - sign-off, function checks

The sign-off figures come from ``signoff run`` with ``--only design,bench,coverage,mutants`` on
each level's configuration, which passed at both counts. The four-iteration figures equal those
of the earlier testbench, with the same control survivor (stage 10's load rule in the tile of
row 3, column 2, flag 10 stuck at 1). At two iterations the testbench before the gain steps left
two survivors in the gain multiply of single tiles: the radix-4 digit for gain bits 7 to 5 at
100 in row 0, column 0, which only gains of 128 to 159 or -384 to -353 use, and a high carry bit
of the product in row 1, column 2. The gain steps of the ``gaps`` run catch both. The derivative's whole sign-off also runs the 12 runs on its netlists in gate
simulation (runs/top-17-derivative.rst).

The ``gaps`` run was shortened in release 1.5 to lower the testbench's CPU time. It waits less
after its commits: 600 instead of 1,500 cycles of single-cycle gaps, 1,500 instead of 3,000 of
bursts, 60 instead of 300 cycles after each of the eight extreme commits, 200 instead of 400 of
full traffic and 100 instead of 200 at the end. Every commit, setting and gain step stays, and
each extreme setting is still in force for about 600 cycles, through the next commit's transfer.
The run now checks 14,262 output words instead of 18,874. With it, ``signoff run`` with ``--only
design,bench,coverage,mutants`` on both configurations gives 423 of 423 lines and 172 of 172
branches, and 30 of 30 mutants over all modules and 20 of 20 in control logic, at both counts, as
in release 1.4. At two iterations the ``gaps`` run still catches the two gain-multiply mutants.

CPU time
~~~~~~~~

The CPU time of a run varies widely on the shared machine, even with the same build and a low
load (the same ``gaps`` build took 2.33 to 5.54 s at four iterations), so the table gives
instruction counts too, which do not depend on the load. They were counted with ``valgrind
--tool=callgrind`` on ``tb/run_bench.sh``'s builds before and after the change. The times are the
medians of three runs of each build, taken in turn, with a load average of 1 to 3 on the 15
cores.

.. list-table:: The 12 runs before and after the shorter ``gaps`` run
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - figure
     - ``I = 4`` before
     - ``I = 4`` after
     - ``I = 2`` before
     - ``I = 2`` after
   * - ``gaps``, instructions (billions)
     - 9.39
     - 7.19
     - 5.07
     - 3.93
   * - all 12 runs, instructions (billions)
     - 123.8
     - 121.6
     - 75.2
     - 74.1
   * - ``gaps``, CPU time (s)
     - 3.82
     - 2.82
     - 1.81
     - 1.18
   * - all 12 runs, CPU time (s)
     - 50.4
     - 46.5
     - 26.0
     - 23.6

The ``gaps`` run executes 23% fewer instructions at both counts, which is 1.8% of the 12 runs'
instructions at four iterations and 1.5% at two. The three ``resets`` runs execute 41% of them
(50.3 and 30.3 billion). The builds before the change took 33.6 s at four iterations and 18.2 s
at two on the idle machine earlier the same day, and sign-off's bench check, on a machine with a load average near
17, reported 40.9 s at four iterations with the shorter run (``signoff run signoff/ssbic.toml
--only design,bench,coverage,mutants``, with its note that over 40 s slows gate simulation and
mutants) and 22.0 s at two.

Each new check was seen to fail once on a deliberately wrong copy of the testbench at two
iterations: a model in which ``BYPASS`` bit 2 also zeroes row 0's estimate (the three ``commits``
runs fail on data), and a copy that expects ``BYPASS`` bits 3:2 to read 0 and never counts a word
with settings in the absent rows (the ``commits`` runs fail on the read-back and on the count).
The model check passes at two and at four iterations (8,476 comparisons each). A copy of the
check that calls the model's ``compute_word`` at four iterations whatever its count fails at two,
with 5,859 comparisons wrong.
``tb/run_bench.sh`` was seen to fail a stand-in that printed ``BENCH PASS`` and exited with 134,
and one that printed a simulator error before ``BENCH PASS``. With that wrong copy of the model
check in its build it closes ``13 passed, 1 failed`` and exits with 1.

Not covered
-----------

* A bypass span of a single word. Through the ring the shortest span between two commits is one
  commit transfer, about 99 words, which the ``commits`` run uses.
* ``MON_LOST`` saturating at 255 and ``MON_COUNT`` wrapping at 256, which need several hundred
  windows.
* That a commit cut by a core reset before its acknowledge is loaded again after the reset, as
  the interface specifies. Its first loading shows only in output words that the reset discards,
  so the testbench checks only the second.
* Three iterations in sign-off. The 12 runs pass at ``ITERATIONS=3`` with ``tb/run_bench.sh``,
  but no design file builds that count.

The testbench was frozen for release 1.4 and is open again from release 1.5: runs and checks may
be added, and none is removed or weakened. Of the weaknesses that release 1.3 left, the model
check now runs at two iterations as well as four, and the ``gaps`` run is shorter (*Two
iterations*). These stay:

* At two iterations the ``commits`` run cannot place a commit that changes only the absent rows 2
  and 3, so its lines on those rows carry no information there.
* The 12 runs are not well under the 40 s of CPU that sign-off allows them together at four
  iterations. They took 33.6 s on the idle machine, and 37 to 51 s when it was shared, and
  sign-off's bench check noted 40.9 s. The ``gaps`` run now executes 5.9% of their instructions
  and the three ``resets`` runs 41%, so a shorter ``gaps`` run alone cannot bring the total well
  under the limit (*CPU time*).
* The raw delay's pointer and select register have no reset, so no run starts them at a known
  value. The runs from random starts in gate simulation, and the tile testbench's ``resets`` run
  from a random start, are what show that they settle after one edge.

RTL freeze
----------

The RTL is frozen at commit 96fc835. The last two RTL changes before it came from reports: the
four-state check found the handshake toggles unknown after reset (commit 5910334), and the
mutant check's reading of the ring node lost every written byte but the first (commit 96fc835).
Coverage is checked in CI from this point on. A later RTL change needs a reason from a report, a
review or a failing test.

One change followed the freeze, in commit 5fa5d25: the two reset synchronizers sample their
resets with plain flops, because the project's scan check found their four flops with an
asynchronous clear off the chains. The testbench's runs, the resets at their minimum lengths
included, pass on it (runs record top-11).

Tile testbench
--------------

``tb/ssbic_tile_tb.sv`` tests the tile alone, against a cycle model of the specification's *Tile
ports, cycle by cycle* (``tb/ssbic_tile_model.sv``). It checks every output in every cycle, valid
or not, which the block testbench cannot, because the block reads a tile's outputs only in the
cycles that carry its words. It is the tile level's own bench (``designs/ssbic_tile.json``), so
sign-off runs it for the tile's bench, gate-level, coverage, mutant and power checks, and a
release judges the tile on it. Its seven runs take about 2 s of CPU together: ``workload``
(unbypassed traffic with gain changes, which gives the tile's power figure), two ``spans`` runs
(bypass spans of one word and more, back-to-back spans, random neighbour inputs, resets in
mid-traffic), two ``resets`` runs (resets of 1 to 30 cycles meeting span edges) and two
``scan_en`` runs (below), each pair with ``tile_first`` low and high. Not checked: ``scan_out``,
which the layout's netlist drives from a chain's last flop.

Scan enable in functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two ``scan_en`` runs (seeds 6 and 7, ``tile_first`` low and high) take the resets and spans of
the ``resets`` runs and also raise ``scan_en`` from edge 200 on, at 2.5% of the edges, for 1 to 40
edges, among live traffic. The cycle model follows the specification's rule for ``scan_en``
(*Tile ports, cycle by cycle* and *Raw delay*): at an edge with ``scan_en`` high every stage and
both west exchange registers load whatever the flags say, and every raw-delay entry loads. The
entry that the delay reads therefore holds the word of the last edge with ``scan_en`` high when
that edge is later than the entry's own turn 12 edges before. The port table leaves ``raw_out``
and ``clean_out`` open until ``scan_en`` has been low for 13 edges (review row P2), but the raw
delay's rule fixes them, so the runs check every port in every cycle, inside that window too.

Each run fails if ``scan_en`` was never raised, or if some stage from 1 to 12 never reached a
clearing edge while it held a load that ``scan_en`` forced against its flags. That case is the one
in which a stage that loads too often shows at the ports, because the reset clears the flags and
the next word's estimate reads the held register.

.. list-table:: ``scan_en`` runs in sign-off's bench check
   :header-rows: 1

   * - figure
     - seed 6, ``tile_first`` 0
     - seed 7, ``tile_first`` 1
   * - pulses (longest), edges with ``scan_en`` high
     - 862 (40), 7,011
     - 835 (40), 6,664
   * - reads of the raw delay inside the window
     - 14,491
     - 13,928
   * - stage loads forced against the flags
     - 22,465
     - 21,574
   * - clearing edges meeting a held forced load, per stage
     - 40 to 52
     - 35 to 47

In the layout's netlist the chains are stitched, so ``scan_en`` high shifts every flop from its
chain instead of loading the stage. The runs take a ``scan_out`` that is not zero as the sign of
stitched chains (the RTL and the synthesized netlist drive zero). From then on the model forgets
every register at an edge with ``scan_en`` high, and the ports are checked again once a reset and
the pipeline have made them known, which checks that the tile recovers after a shift in
functional mode. Sign-off's gate simulation (``signoff run signoff/ssbic_tile.toml --only
gatesim``, on release 1.4's tile netlists) passed 14 of 14: the synthesized netlist as the RTL,
and the final netlist with its ports checked after 22,648 to 33,336 of the 40,000 edges.

The check was seen to fail on bad inputs: a model that ignores ``scan_en`` in the load rule
(``west_real_out`` at edge 367), a model whose raw delay ignores it (``raw_out`` at edge 238),
the final netlist with a model that does not forget (``raw_out`` at edge 237), and RTL copies in
which any one of the 12 stages, or either west exchange register, loads at every edge (both
``scan_en`` runs fail for each of the 14). The five earlier runs print the same lines as before,
because no random number is drawn for ``scan_en`` outside these runs.

.. list-table:: The six control survivors of release 1.4, with ``signoff run
   signoff/ssbic_tile.toml --only bench,coverage,mutants`` at the default draw
   :header-rows: 1
   :widths: 10 50 40

   * - mutant
     - change
     - verdict
   * - 92
     - stage 12 loads at every edge
     - caught, ``clean_out`` at edge 920
   * - 95
     - a stage's load ignores the flags
     - caught, ``west_sum_out`` at edge 568
   * - 97
     - flag 11 stuck at 0 in the load rule
     - caught, ``clean_out`` at edge 567
   * - 99
     - flag 8 stuck at 0 in the load rule
     - caught, ``east_sum_out`` at edge 376
   * - 108
     - flag 2 stuck at 0 in the load rule
     - caught, ``east_real_out`` at edge 265
   * - 109
     - the west power-sum register's gate enable stuck at 1
     - caught, ``west_sum_out`` at edge 376

The check's table names the ``scan_en`` run with ``tile_first`` high for all six. With them the
tile's mutants are caught 30 of 30 over all modules (three others proved equivalent) and 20 of 20
in control logic, coverage passes, and the seven runs took 8.7 s of simulation in the bench check
on the loaded machine.

The traces of runs record tile-09 found 99, 108 and 109 to differ with ``scan_en`` low only when
``tile_first`` changes. No run changes it. The specification ties ``tile_first`` in the top (high
at column 0 only, *Lane exchange*) and gives the west registers' load rule for a tile with it low
or high, so no allowed stimulus changes it, across a reset or otherwise. The three mutants also
differ with ``scan_en`` high, which is how the ``scan_en`` runs catch them.

The block testbench was the tile's bench before (runs records tile-06 and tile-08). In three
mutant draws (seeds 1, 2 and 3) it caught no mutant that the tile testbench missed, so the
tile's configuration no longer runs it; it remains the block's bench, with all sixteen tiles in
place.
