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
settings, gaps and bypass bits. It is not part of the runs. Build it with module
``ssbic_model_check`` as the top, and it prints ``MODEL PASS``.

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
     - ``ssbic_model_check``, outside the runs.
     - formulas, rounding, saturation

Running the testbench
---------------------

``tb/run_bench.sh`` builds the testbench once with Verilator (``--binary --timing``) from every
``rtl/*.sv``, the PDK's clock-gate cell model and the two testbench files, with ``rtl/`` on the
include path, then runs every entry from the project root and prints each run's verdict, time and
figures, and a closing line such as ``12 passed, 0 failed``. A run passes only if its last line is
``BENCH PASS``, it exits with 0 and the simulator printed no error. Builds and logs go to
``build/tb/iN/`` for the iteration count ``N``, so the counts can be built side by side.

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

The 12 runs take 18 to 27 s together at two iterations and 26 to 38 s at four on the shared
15-core machine, depending on its load. The gain steps add about 2 s at four iterations.

Each new check was seen to fail once on a deliberately wrong copy of the testbench at two
iterations: a model in which ``BYPASS`` bit 2 also zeroes row 0's estimate (the three ``commits``
runs fail on data), and a copy that expects ``BYPASS`` bits 3:2 to read 0 and never counts a word
with settings in the absent rows (the ``commits`` runs fail on the read-back and on the count).
The model check also passes at two iterations, in a copy of ``ssbic_model_check`` with its count
set to 2 (8,476 comparisons), and fails when only its whole-stream form is set to 2.
``tb/run_bench.sh`` was seen to fail a stand-in that printed ``BENCH PASS`` and exited with 134,
and one that printed a simulator error before ``BENCH PASS``.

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

The testbench is frozen from release 1.4 on, so these weaknesses, found in release 1.3, stay:

* ``tb/ssbic_model_check.sv`` compares the model with its whole-stream form at four iterations
  only. It passed at two in a copy with its count changed, which is not part of any run.
* At two iterations the ``commits`` run cannot place a commit that changes only the absent rows 2
  and 3, so its lines on those rows carry no information there.
* The gain steps of the ``gaps`` run bring the testbench's CPU time to about 38 s under load,
  close to the 40 s that sign-off allows all runs together.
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
release judges the tile on it. Its five runs take about 2 s together: ``workload`` (unbypassed
traffic with gain changes, which gives the tile's power figure), two ``spans`` runs (bypass spans
of one word and more, back-to-back spans, random neighbour inputs, resets in mid-traffic) and two
``resets`` runs (resets of 1 to 30 cycles meeting span edges), with ``tile_first`` low and high.
Not checked: ``scan_out``, which the layout's netlist drives from a chain's last flop, and
``scan_en`` high, which the scan shift check covers on the netlists.

The block testbench was the tile's bench before (runs records tile-06 and tile-08). In three
mutant draws (seeds 1, 2 and 3) it caught no mutant that the tile testbench missed, so the
tile's configuration no longer runs it; it remains the block's bench, with all sixteen tiles in
place.
