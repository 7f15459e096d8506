Tile mutant survivors, traced
=============================

Release 1.0 left the tile open on its control mutants: 12 of 20 caught, against 14. The pending
row gave the reason as a proof that does not finish at the tile's size, on an argument made on
the cycle model (runs record tile-06). The check's own logs of the release run say otherwise.
Each survivor's ``proofN.log`` ends ``Networks are NOT EQUIVALENT``, with the miter's output
asserted in frame 5 to 108 in under 0.1 s. The second analysis, ``spreadN.log``, also asserts its
output for 96, 100, 101, 105 and 107, in frames 6 to 12, and stops at its CPU limit
(``prlimit --cpu=11`` in the command file beside it) for 92, 93 and 94. Every survivor therefore
has an input sequence under which a tile output differs, and this record finds out which.

Neither the RTL, the draw nor the layouts changed for this record.

Method
------

``make mutant-traces`` (``scripts/mutant_traces.py``) reads the netlist that the mutant check
wrote, ``mutants/mutated.v`` of the tile's last whole sign-off, in which every mutant sits behind
a select. For each survivor it builds the miter of that netlist with the mutant's select on
against the same netlist with every select off, from a start of zeros as the check does. Clock
gates become enables: the gate's latch is open while the clock is low, so a gated edge comes
exactly when the enable or the test input is high before the edge. It then asks four questions
of the miter with the open tools' model checker:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - question
     - inputs
     - engines, in order, each with a CPU limit
   * - ``free``
     - all free, as in the check's first proof
     - the check's own ``dprove -r -m -j -F 2 -V 0 -A 8 -E 500`` (900 s), then bounded model
       checking to 60 frames (900 s)
   * - ``scan_low``
     - ``scan_en`` held low, as in the check's second analysis
     - the check's own ``pdr`` (120 s), ``dprove`` without a frame bound (900 s), bounded model
       checking (900 s)
   * - ``strap_0``
     - ``scan_en`` held low, ``tile_first`` held at 0
     - ``dprove`` (900 s), then bounded model checking (900 s)
   * - ``strap_1``
     - ``scan_en`` held low, ``tile_first`` held at 1
     - as ``strap_0``

A difference is written out as a shortened counterexample (the model checker drops the input
bits that do not matter) and replayed in the simulator on netlists written from the two halves of
the miter, which names the first port that differs and its edge. The run on the check folder of
the release's whole sign-off took 29 minutes with six model checker runs side by side; its summary
and every trace are in ``build/mutant-traces/``. ``make mutant-traces`` in the clean checkout
of release 1.1 (runs record top-14) repeated every verdict, frame and port; only the bounded
depth of 93 with ``tile_first`` held, which its CPU limit sets, reached frame 9 instead of 8. It
exits non-zero, because 93 and 94 stay undecided with ``scan_en`` low. After release 1.1 the script
writes each mutant's replay netlists once instead of once a question; run again on mutants 90
and 105, it gave the same verdicts, frames and ports.

Results
-------

Frame 0 is the first edge from the start of zeros. In the traces, each character is one edge,
from the first edge at which the shortened counterexample sets a control input to the edge at
which the port differs; ``.`` is an input whose value does not matter.

.. list-table::
   :header-rows: 1
   :widths: 8 22 18 18 14 20

   * - mutant
     - what it changes
     - ``free``
     - ``scan_low``
     - ``strap_0``, ``strap_1``
     - cause
   * - 92
     - stage 12 loads at every edge
     - ``clean_out`` differs at frame 16
     - proved equal (pdr, 4.4 s)
     - proved equal
     - needs ``scan_en`` high
   * - 93
     - stage 5 loads at every edge
     - ``west_sum_out`` and ``east_sum_out`` differ at frame 50
     - undecided; no difference in frames 0 to 8
     - undecided; no difference in frames 0 to 8
     - every difference found needs ``scan_en`` high
   * - 94
     - stage 11 loads at every edge
     - ``clean_out`` differs at frame 16
     - undecided; no difference in frames 0 to 14
     - undecided; no difference in frames 0 to 14
     - every difference found needs ``scan_en`` high
   * - 96
     - stage 9 loads at every edge
     - ``west_sum_out`` differs at frame 12
     - ``west_sum_out`` differs at frame 12
     - proved equal
     - needs ``tile_first`` to change
   * - 100
     - stage 3 loads at every edge
     - ``east_real_out`` differs at frame 12
     - ``west_real_out`` differs at frame 6
     - proved equal
     - needs ``tile_first`` to change
   * - 101
     - the west power-sum register loads at every edge while ``tile_first`` is high
     - ``west_sum_out`` differs at frame 130
     - ``west_sum_out`` differs at frame 11
     - proved equal
     - needs ``tile_first`` to change
   * - 105
     - stage 3 loads at every edge
     - ``east_real_out`` differs at frame 12
     - ``west_real_out`` differs at frame 6
     - proved equal
     - needs ``tile_first`` to change
   * - 107
     - stage 9 loads at every edge
     - ``west_sum_out`` differs at frame 12
     - ``west_sum_out`` differs at frame 12
     - proved equal
     - needs ``tile_first`` to change

Mutants 96 and 107 make the same change (stage 9's enable high), and so do 100 and 105 (stage
3's); the check draws them from different operators of the same line. The stage of each mutant
was read from the check's netlist: 93 removes ``flag[4] & flag[5]`` from stage 5's enable, 94
``flag[10] & flag[11]`` from stage 11's, 96 ``flag[8] & flag[9]`` from stage 9's and 100
``flag[2] & flag[3]`` from stage 3's.

The traces, with the control inputs edge by edge:

.. code-block:: text

   92 free:      frames 0 to 16, clean_out at frame 16
                 rst_n 11111111111110...  bypass 011..............  scan_en ...111111011110..
   93 free:      frames 38 to 50, west_sum_out and east_sum_out at frame 50
                 rst_n 111111..0....  bypass 011..........  scan_en .....010111..
   94 free:      frames 0 to 16, clean_out at frame 16
                 rst_n 111111111111.0...  bypass 011..............  scan_en ...111.10111101..
   96 scan_low:  frames 0 to 12, west_sum_out at frame 12
                 rst_n 1111111111...  bypass .11..........  tile_first .........010.
   100 scan_low: frames 0 to 6, west_real_out at frame 6
                 rst_n 1111...  bypass 011....  tile_first 000010.
   101 scan_low: frames 0 to 11, west_sum_out at frame 11
                 rst_n 111111111...  bypass .11.........  tile_first 00000000001.
   105 scan_low: frames 0 to 6, west_real_out at frame 6
                 rst_n 1111...  bypass 011....  tile_first 000010.
   107 scan_low: frames 0 to 12, west_sum_out at frame 12
                 rst_n 1111111111...  bypass .11..........  tile_first .........010.

The free traces of 96, 100, 101, 105 and 107 raise ``scan_en`` as well; their ``scan_low`` traces
show that they need only ``tile_first``. The shortened traces also set data bits: for 92, all of
``clean_in`` and ``gain`` in frames 1 and 2 and some neighbour inputs later, which only make the
two words differ. Two runs of the script before this one (the first let a register that a mutant
never loads start unknown, see the checks document, *Mutant traces*) gave other frames and the same
cause for each of the eight.

Causes
------

*Needs tile_first to change (96, 100, 101, 105, 107).* The specification, *Lane exchange*: "The
tile input ``tile_first``, tied high at column 0 only, makes the tile drive ``west_real_out`` from
G and ``west_sum_out`` from P directly". The strap selects both the west exchange registers' load
rule and their source, so a change of ``tile_first`` while stage 3 or 9 holds leaves the unmutated
register with a word of the other source, which the mutant overwrites. With ``scan_en`` low and
``tile_first`` held at 0 or at 1, each of the five is proved equal to the design. The tile
testbench holds ``tile_first`` for a whole run, as the specification does, and cannot catch them;
they remain survivors.

*Needs scan_en high in functional mode (92; 93 and 94 as far as traced).* The interface
document, *Ports*: "In functional mode ``scan_en`` is low and the scan outputs carry no
function". With ``scan_en`` high every stage loads at every edge, so a stage that the load rule
holds can take a word that its source loaded in scan, which the mutant then copies one edge
early. With ``scan_en`` held low, 92 is proved equal in 4.4 s. For 93 and 94 neither a proof nor
a difference was found: the proof engines stop at their limits (pdr at 120 s, dprove after 230
to 330 s), and bounded model checking finds no difference in frames 0 to 8 (93) and 0 to 14 (94)
before its 900 s. On the RTL, stage 5 (93) and stage 11 (94)
take a function of stage 4 and stage 10, and the load rule holds stage ``s`` at an edge only when
the flags held stage ``s - 1`` at the edge before, so a forced load writes what the stage already
holds; the model checker did not confirm this for them.

This is the case that the check sets aside "when a clock gate's test pin rises" (signoff help
function, *mutants*), once its second analysis finishes. It does not finish: its ``pdr`` runs
under ``prlimit --cpu=11``, and at 10 s it is still in frame 4 for 92 and 93 and frame 5 for 94,
adding about 50 clauses a line to the last frame (8,759 clauses for 92), where the whole invariant
of the own miter of 92 has 2,837. The tile's configuration was given ``patience = 10``, once,
to let that analysis run ten times as long. The command files of the run with it show the same
limits as without (``--cpu=11`` for the eight second analyses, ``--cpu=20`` for the 53 proofs), the
same eight survivors, and the same run time (87 s with it, 99 s without, on a loaded machine). The
sign-off help says that patience multiplies every tool's time-out; for this analysis it does not.
The pending row therefore starts with ``tool:``, and the traces above, with the own proof of 92,
stand in. The setting stays in ``signoff/ssbic_tile.toml``, where it asks for what the tile's
size needs.

*Allowed by the specification and missed by the bench.* None. Every difference found needs
``tile_first`` to change or ``scan_en`` high in functional mode, so no case was added to the tile
testbench.

The tile testbench as the tile's bench
--------------------------------------

The tile testbench is now the bench of ``designs/ssbic_tile.json``; it needs no ``instance``,
since the tile stands in it as ``dut``. It gained a ``workload`` run (unbypassed traffic with gain
changes, no reset after the first), which gives the tile's power figure, so five runs in all,
about 2 s together. Sign-off's gate-level check runs it on both tile netlists:

.. code-block:: text

   signoff run signoff/ssbic_tile.toml --only gatesim -j 2
   PASS  gatesim      10 of 10 items passed, 123 s
           pass synth/test=workload,seed=5,cycles=20000: passes from seed1, seed2, seed3, ones
           pass final/test=resets,seed=4,tile_first=1,cycles=40000: passes from seed1, seed2, seed3, ones

   signoff run signoff/ssbic_tile.toml --only power -j 2
   PASS  power        3 of 3 items passed, 95 s
           pass total: 20.36 mW on the run test=workload,seed=5,cycles=20000, mode func, corner TT

The power figure was 18.75 mW on the block testbench's workload, in which the tile sat in row 0,
column 0; the tile's own workload bypasses no word.

.. list-table:: Mutants and coverage, draw of seed 1 unless named
   :header-rows: 1

   * - benches
     - all mutants
     - control mutants
     - lines, branches
   * - block testbench alone (release 1.0, ``--release``)
     - 30 of 30
     - 10 of 20
     - 100%, 100%
   * - tile testbench alone
     - 30 of 30
     - 12 of 20
     - 100%, 100%
   * - tile testbench with the block testbench as ``[[extra_bench]]``
     - 30 of 30
     - 12 of 20
     - 100%, 100%
   * - the same, draw of seed 2
     - 30 of 30
     - 16 of 20
     -
   * - the same, draw of seed 3
     - 30 of 30
     - 16 of 20
     -

In the three draws with both benches, a run of the tile testbench caught every mutant that was
caught; the block testbench, whose runs come after, caught none that the tile testbench had
missed. The block testbench catches ten of seed 1's control mutants (90, 91, 97, 98, 102, 103,
104, 106, 108, 109), all of which the tile testbench also catches, with 95 and 99 besides. It was
therefore taken out of the tile's configuration, which shortens the mutant check (87 to 99 s
against 254 s with it), and stays the block's bench.

Attempts on the item
--------------------

* The block testbench, 10 of 20 (release 1.0).
* The tile testbench at every port and cycle, 12 of 20 (runs record tile-06).
* The traces of this record, with the specification's holds: no survivor is caught by a case
  that the specification allows.
* ``patience = 10`` for the second analysis, which did not change its limit.
