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
       (``traffic_start_ns``, ``traffic_end_ns``) for the power window. A commit about every 1,200
       cycles, so that 8 pairs of monitor reads are checked across a restart of the lost count.
     - throughput, activity for power
   * - ``resets``
     - A random start state (seed 1). Firmware writes only gain 0 and commits. A commit written
       while ``rst_n`` is low, with a gain written after it, loads only the committed values, and
       a second commit written then is queued and applied. ``rst_n`` alone for 128 cycles at
       seven-cycle steps over the whole commit transfer and at single cycles around its commit
       word. ``ring_rst_n`` alone and both resets together for 16 ring cycles at every ring cycle
       from inside the commit frame to the end of the transfer. Each reset 0 to 88 cycles after a
       monitor window ends. After every reset a sample word enters at word 0 and a ring frame
       starts at the first cycle the node accepts. The three seeds share the steps. Then pairs of
       single resets and short overlaps (*Resets close together*), a third of the cases in each
       seed.
     - R3, S1, C1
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
       Below four iterations, the settings of the absent rows (*Two iterations*). Seeds 1 and 2
       read ``COMMIT_WORD`` in a four-byte frame 1 to 8 ring cycles after a commit frame, across
       the end of its transfer, and must see the previous ``N`` and the new one, each whole.
     - R1, R2, D1, C2
   * - ``monitor``
     - ``MON_WINDOW`` clamps. ``W = 7`` with 8 pairs of back-to-back eight-byte reads, then
       quiet windows, windows stretched by gaps, a change to ``W = 8``, a commit that keeps the
       window running, and the monitor disabled. Commits around the lost count's restart
       (*Lost-window count*).
     - R4, E4, E5
   * - ``ring``
     - Frames for other nodes, reads and writes of this node, a write then a read of the same
       register one idle cycle apart, short and over-long frames, a short read for the monitor
       with a write frame for another node one idle cycle behind it, and ``ring_rst_n`` at every
       byte of a write frame, a read frame and a read frame that follows a write frame. Half of
       the resets end inside a frame of bytes shaped like write headers, which the node must
       ignore. Every register is read back after each reset. The two seeds share the positions.
       ``REVISION`` in reads and writes around 0x21 (*Lost-window count*).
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
random two-state start of the design (one seed each, one to four minutes a run). The request
flops of the crossings clear in a joint reset and the acknowledge flops follow them (interface
document, *Crossings*), so a four-state start also leaves no unknown control output after reset
(the project's four-state check).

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

Release 1.7 changes the top's RTL twice more, for reasons found by review and shown by failing
tests: it takes in metal revision 1's function (the lost count's restart and ``REVISION``), and it
mends the crossings under two resets close together and the tearing of ``COMMIT_WORD``
(*Resets close together*; runs record top-24).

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

Lost-window count
-----------------

The lost-window count restarts at the edge of every commit that the core applies, and
``REVISION`` at 0x21 reads 0x02 (interface document, *Monitor* and *Registers*). These came into
the RTL from metal revision 1 of release 1.6, whose own bench edits (``eco/revision1/``) are
now part of ``tb/``.

Model and checks
~~~~~~~~~~~~~~~~

The model's register map reads 0x02 at 0x21 and ignores writes there, as at every read-only
address, so each byte read at 0x21 is compared at once, like ``ID``. The checker places the end of
a window at the slot of its last word, as before, and holds ``MON_LOST`` to these rules.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - rule
   * - edge of a window
     - The core sends the snapshot of a window that ends at slot ``e``, or counts the window as
       lost, at the edge of slot ``e + 4``.
   * - clear
     - The count clears at the edge of every applied commit (slot ``N``) and in a core reset. A
       snapshot sent, or a window lost, at the edge of slot ``N`` itself belongs to the old count.
   * - one read
     - ``MON_LOST`` is at most the number of windows that may have been lost (a read frame for this
       node in progress, or a reset near) after the last clear before the snapshot's edge.
   * - two reads, no clear between their snapshots
     - As in release 1.5: ``MON_LOST`` does not fall, and ``MON_COUNT`` moves by the windows that
       ended less the rise of ``MON_LOST``.
   * - two reads with a clear between
     - The windows that ended between the two snapshots are those taken (``MON_COUNT``), those in
       the later ``MON_LOST``, and those lost before the clear. The last number must lie between
       zero and the windows that may have been lost there.

A commit that must meet the edge of a window is aimed with the samples. The testbench follows the
window from a commit that restarted it, holds ``in_valid`` low one word before the window's end,
and lets the last word in at the slot that it predicts for ``N - 4`` (or ``N - 30``). It predicts
``N`` from the ring edge that takes the last byte of the commit frame, with a delay in ring edges
and an offset in core edges that fit every commit read before in the run, and it counts a case
only once ``COMMIT_WORD`` and the window's end confirm it.

Cases
~~~~~

The cases are in the ``workload``, ``monitor`` and ``ring`` runs, whose seeds share them, and in a
testbench of the snapshot sender. Each ``monitor`` run fails if its own cases
did not occur, and prints how often they did.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - run
     - cases
     - review rows
   * - ``workload``
     - A commit about every 1,200 cycles among monitor reads at ``W = 7``, so that 8 pairs of reads
       are checked across a clear.
     -
   * - ``monitor``, seed 1
     - A commit among back-to-back reads in mid-window (``W`` and the enable unchanged), with
       windows lost before and after it, then quiet windows and a commit on a quiet ring. A commit
       while a read frame, sent at once behind the commit frame, holds the snapshot of a window
       that ends 30 cycles before ``N``, whose older count is read after ``N`` (2 such reads, with
       ``MON_LOST`` 2 and 1). A commit that disables the monitor after windows were lost, then one
       that enables it again.
     - E4
   * - ``monitor``, seed 2
     - Two commits whose ``N`` is the edge that sends the snapshot of the window ending at
       ``N - 4``, after windows were lost. A ring reset alone, then the settings in force
       written again and ``COMMIT``. A core reset alone, then the same. A ring reset alone, then
       ``COMMIT`` alone, which loads the defaults into the core.
     - E4, E5
   * - ``ring``
     - ``REVISION`` alone, in 0x1F to 0x22, and after the ring resets (both seeds). 0x1A to 0x21 and
       0xFC to 0x03 (seed 1). 0x21 to 0x28 and the addresses one bit away from 0x21 (seed 2).
       Writes to 0x21 and to 0x1F to 0x22, and a read and a write frame for other nodes at 0x21,
       which must pass unchanged.
     -
   * - ``snapshot_tb``, seeds 1 and 2
     - Commits in the same cycle as a snapshot send and as a lost window, a commit at 255,
       saturation, core resets alone (below).
     - E4

Two cases cannot be reached at the top. A commit in the same cycle as a lost window needs the
previous snapshot still held at the edge of ``N``, so the ring side must stay busy, without an idle
ring cycle, from about 100 cycles before ``N`` (a window of 128 words less the crossing). A commit
reaches the core about 52 cycles after the last byte of its frame, and the ring side takes a held
snapshot during that write frame. A queued commit and a ring reset leave the same gap. A commit at
255 needs 255 lost windows, about 40,000 cycles of back-to-back reads at ``W = 7``. The snapshot
sender's testbench covers both.

Snapshot sender testbench
~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/ssbic_snapshot_tb.sv`` drives ``ssbic_snapshot_sync`` alone and plays the ring side on the
core clock, its follow flag included. A cycle model of the request toggle (with the 72 cycles of
reset before it may clear and the synchronized follow flag), the snapshot registers and the count
checks every output in every cycle once the first joint reset has cleared the request, and fails
any change of the request that is neither a send nor that clear. A run alternates mixed traffic
with phases that fill the count. In mixed traffic, windows end 1 to 40 cycles apart, the ring side
takes each snapshot 2 to 8 cycles after it sees it and now and then stays busy for up to 600
cycles, and commits come alone, with a send or with a loss. Resets come in turn short or long,
alone or joint, with the request set. In a fill phase the ring side stays busy until the count
has stayed at 255 for a while, then takes the held snapshot, which carries 255, and a commit
follows at 255. It is an ``[[extra_bench]]`` of both block configurations (two runs, the second
from a random start), so it counts for coverage and mutants but not at a release.

.. list-table:: Snapshot sender runs (``tb/ssbic_snapshot_tb.sv`` built alone, commit 5a8219c)
   :header-rows: 1

   * - figure
     - seed 1
     - seed 2, random start
   * - windows, sent, lost
     - 3,401, 547, 2,854
     - 3,020, 450, 2,570
   * - commits, with a send, with a loss, at 255
     - 75, 18, 37, 5
     - 64, 18, 27, 4
   * - windows lost at 255, snapshots sent with 255
     - 69, 1
     - 98, 1
   * - request set before a reset: cleared by a joint reset, kept by a shorter joint reset, kept
       by a long reset alone
     - 3, 3, 2
     - 2, 2, 2
   * - request changes checked
     - 550
     - 452
   * - CPU time
     - 0.03 s
     - 0.02 s

Each run fails if one of these cases did not occur. The testbench failed on three wrong copies of
the sender's count (without the clear on a commit, with the count saturating at 254, and with the
clear taking precedence over a snapshot sent in the same cycle), each on ``snapshot_lost``, and on
three wrong copies of its request (no wait before the clear, no follow flag, a wait 8 cycles
short), each on the new check of the request.

Resets close together
~~~~~~~~~~~~~~~~~~~~~

The ``resets`` runs end with pairs of a 17-cycle ``ring_rst_n`` and a 129-cycle ``rst_n`` (longer
where the overlap needs it). The offset of a pair is the second assertion less the first release,
from an overlap of 16 ring cycles to a gap of 4, in both orders, at the resolution of one ``clk``
cycle. A pair with a toggle set follows a 16-cycle joint reset, so that the toggles' values are
known going in: one commit sets the commit toggle, and stopping the monitor after an odd number of
windows sets the snapshot toggle, with nothing in transfer. There are 24 cases, 12 an order: eight
spans of offset take a pair with a toggle set (four 1.25-cycle spans from an overlap of 3 to a gap
of 2, overlaps of 3 to 9, 9 to 14.5 and 14.5 to 16, and gaps of 2 to 4), of which five set both
toggles, two the commit toggle alone and one the snapshot toggle alone; four spans take a pair with
both clear (overlaps of 15.5 to 16 and 4 to 8, offsets within a quarter cycle of 0, gaps of 3.5 to
4). Each offset is drawn inside its span, and each seed takes every third case and prints what it
covered. Gaps under 4 ring cycles are taken as ambiguous, as the interface allows.

After each pair, at least six ring cycles after the core's release, the run checks ``STATUS``
0x02, ``COMMIT_WORD`` 0, ``MON_COUNT`` and ``MON_LOST`` 0 and the output words against the model
at the default settings, then commits once: the commit must be placed by ``COMMIT_WORD`` and the
output words, and ``STATUS`` bits 1:0 must read 0.

.. list-table:: Offsets covered by the three seeds at four iterations (ring cycles)
   :header-rows: 1

   * - order
     - gaps
     - overlaps
   * - ring reset first
     - 0.68 to 3.84
     - 0.25 to 15.68
   * - core reset first
     - 0.15 to 4.00
     - 0.66 to 15.97

The ``COMMIT_WORD`` sweep of the ``commits`` runs (seeds 1 and 2) writes ``COMMIT``, then sends a
four-byte read frame of 0x10 after 1 to 8 ring cycles. The reply must be the previous ``N`` or the
new one, whole, and each run must see both. Clock drift gives each step its own ``clk`` phase,
which the run prints by quarter. At four iterations the previous ``N`` comes back at gaps 1 to 6
and the new one at 7 and 8.

Seen to fail
~~~~~~~~~~~~

On the RTL before the crossings mend (release 1.6's function), the testbench fails six runs. All
three ``resets`` runs fail on 4 of the 24 pairs: seed 1 (ring reset first, gap 1.08, snapshot
toggle set) reads ``STATUS`` 0x06 and ``MON_COUNT`` 1; seeds 2 and 3 (core reset first with an
overlap of 1.54, ring reset first with a gap of 0.66) see a commit that nobody sent in the output
words, then ``STATUS`` 0x04 and ``MON_COUNT`` 1. Both ``commits`` runs with the sweep fail on a
torn value:

.. code-block:: text

   ERROR resets: STATUS reads 06 after the pair, not 02
   ERROR commits: COMMIT_WORD read 5 ring cycles after a commit frame returns 000041d3, neither 00003fd3 nor 000041a5

The ``ring`` runs fail there only on ``REVISION`` (0x01 where 0x02 is expected). On release 1.5's
RTL, the ``ring`` runs fail on every byte read at 0x21 and the ``workload`` and ``monitor`` runs
on ``MON_LOST``, which keeps counting over the commits.

The project's four-state check of netlists fails on a copy of the RTL whose core waits 400 cycles
before it may clear the snapshot request, longer than the joint reset at power-up: ``STATUS``
then reads unknown (runs record top-24).

CPU time
~~~~~~~~

The new cases add 19.7% to the instructions of the 12 runs at four iterations (131.7 billion
against 110.0, counted with ``valgrind --tool=callgrind`` on ``tb/run_bench.sh``'s builds), so
that runs which took about 31 s on the idle machine should take about 37 s. The 12 runs took
26.2 s of CPU at four iterations and 18.6 s at two in ``tb/run_bench.sh`` at commit 5a8219c, on a
machine shared with layout checks; the machine's speed swung by about a quarter while these were
measured. They stay under sign-off's 40 s, but not well under it.

To fit, the reset pairs take one random offset in each span and 16 pairs with a toggle set over
the three seeds; more points need more run time.

Weaknesses:

* The reset pairs are thin: one offset a span and seed, 16 pairs with a toggle set in all.
* No new pair has a transfer in flight, so "taken once or dropped" is shown only by the joint
  trials of the ``resets`` runs, which keep both resets low about 0.35 ns short of 16 ring
  cycles and so are themselves in the ambiguous range.
* The snapshot toggle's parity in a pair is taken from the model's count of windows, which
  assumes that no window was lost; no read frame for this node outlasts a window there, but this
  is argued, not observed.
* A reset that is released and asserted again within a round trip of the synchronizers, with the
  other reset between, is not tested; the interface's wait before a sender clears its request is
  what covers it (*Crossings*).
* A commit in the same cycle as a lost window, and a commit at 255, are checked only by the
  snapshot sender's testbench, which does not count at a release.
* Each snapshot sender run sends the snapshot that carries 255 only once.
* The aimed commits of the ``monitor`` runs rest on the predicted ``N``. Only the confirmed cases
  are counted, and each ``monitor`` run fails without its own.

Sign-off
~~~~~~~~

``signoff run --only function,project --record`` at commit 5a8219c on each level's
configuration (runs record top-24):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - check
     - ``ssbic``
     - ``ssbic_i2``
   * - bench
     - PASS, 16 of 16
     - PASS, 16 of 16
   * - lines, branches
     - 447 of 447, 185 of 185
     - 447 of 447, 185 of 185
   * - mutants, all
     - 30 of 30 (2 equivalent)
     - 30 of 30 (1 equivalent)
   * - mutants, control
     - 19 of 20
     - 19 of 20
   * - gate simulation, synthesized and final netlists
     - 24 of 24
     - 24 of 24

The control survivor at both levels is the snapshot sender's wait (``settle[45]`` stuck at 0), with
which the request is never cleared in a joint reset. It changes no output in two-state
simulation, because the request keeps its value and the receiver follows it, so no run of the
testbench can catch it; the four-state check of netlists fails on a copy that never clears
(*Seen to fail*). Coverage and mutants count the snapshot sender's testbench too, and their notes
say that the block testbench alone reaches the same figures.
