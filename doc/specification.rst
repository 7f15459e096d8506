Lomnice-SSBIC specification
===========================

Lomnice-SSBIC removes signal-signal beat interference (SSBI) from one wavelength of a
four-wavelength direct-detection receiver. It sits between the ADC interface block and the
equalizer, takes 32 unsigned 8-bit photocurrent samples in every cycle of the 1.41 GHz core clock
(45.1 GSa/s) and returns 32 signed 10-bit corrected samples in every cycle, with no stalls.

The block is built in ASAP7 as one hardened tile (``ssbic_tile``) placed 16 times, in four lane
groups across and four iterations upward, and the top level (``ssbic``), which holds the sample
interface, the carrier subtraction, the monitor, the configuration ring node and the clock tree.
Ports, registers, the ring frame format and the resets are specified in the interface document
(:doc:`interface`).

Algorithm
---------

The carrier-subtracted photocurrent is ``raw = 2|E0| Re(Es) + |Es|^2``. The second term is the
SSBI. Each iteration estimates it from the current cleaned signal and subtracts the estimate from
``raw``:

1. scale the cleaned signal by a programmable gain to recover ``Re(Es)``,
2. form ``Im(Es)`` with a fixed 15-tap Hilbert FIR,
3. sum the two squares,
4. smooth the sum with a fixed 5-tap low-pass FIR,
5. subtract the result from the delay-matched ``raw``.

The first iteration starts from ``raw`` itself. With the default of four iterations the result of
the fourth is the output.

Samples and words
-----------------

A word is the 32 samples that enter in one cycle. Lane ``i`` of word ``w`` is sample
``n = 32 w + i``, so lane 0 is the earliest sample of its word. The filters see one continuous
sample stream: lane 31 of word ``w`` and lane 0 of word ``w + 1`` are neighbours.

Every cycle after the core leaves reset carries one word, valid or not. Word numbering starts
at word 0, which is defined in the interface document together with the reset synchronizer.

Arithmetic
----------

Every signal between stages is a 10-bit two's complement integer. Each stage keeps full
precision internally, then rounds and saturates:

* ``rnd(x, s)`` divides ``x`` by ``2^s`` and rounds to the nearest integer, ties away from zero:
  ``rnd(x, s) = sign(x) * floor((|x| + 2^(s-1)) / 2^s)``.
* ``sat(x)`` limits ``x`` to the range -512 to 511.

Constants are 10-bit signed values. The Hilbert taps are the ideal response ``2 / (pi k)`` for odd
``k`` with the Hamming taper ``0.54 + 0.46 cos(pi k / 8)``, scaled by 512 and rounded. The
low-pass taps are scaled by 512 and sum to 512, so its DC gain is one.

.. list-table:: Constants
   :header-rows: 1

   * - name
     - value
     - scaling
   * - ``h1``, ``h3``, ``h5``, ``h7``
     - 315, 78, 24, 5
     - 1/512
   * - ``c0``, ``c1``, ``c2``
     - 176, 128, 40
     - 1/512
   * - gain
     - programmable, -512 to 511
     - 1/128

Function
--------

For each word ``w``, the settings in force are those of the latest commit whose word index ``N``
is at most ``w`` (the defaults before any commit). Write ``level(w)``, ``gain_k(w)`` and
``bypass_k(w)`` for them, with ``k`` the iteration (row) from 0.

Carrier subtraction, for every lane of word ``w``:

* ``raw[n] = sat(x[n] - level(w))`` when ``in_valid`` was high with word ``w``,
* ``raw[n] = 0`` otherwise, and for every word slot before word 0.

Here ``x[n]`` is the unsigned sample. Iteration ``k`` takes ``clean_k`` (with ``clean_0 = raw``)
and gives ``clean_(k+1)``. For sample ``n`` of word ``w = floor(n / 32)``:

.. code-block:: text

   re[n]    = sat(rnd(clean_k[n] * gain_k(w), 7))
   im[n]    = sat(rnd(h1*(re[n-1] - re[n+1]) + h3*(re[n-3] - re[n+3])
                    + h5*(re[n-5] - re[n+5]) + h7*(re[n-7] - re[n+7]), 9))
   p[n]     = sat(rnd(re[n]^2 + im[n]^2, 6))
   est[n]   = sat(rnd(c0*p[n] + c1*(p[n-1] + p[n+1]) + c2*(p[n-2] + p[n+2]), 9))
   zero     = bypass_k(w) or bypass_k(w - 1)
   clean_(k+1)[n] = zero ? raw[n] : sat(raw[n] - est[n])

Note that ``re[n+j]`` of another word is formed with that word's own gain, so a gain change
applies word by word exactly as the hardware computes it. Note also that the estimate is
subtracted from ``raw``, not from ``clean_k``, so a bypassed iteration passes ``raw`` on.

The output of word ``w`` is ``clean_I`` for its 32 samples, with ``I`` the iteration count.
``out_valid`` is ``in_valid`` delayed by the latency. Words before word 0 are computed like any
other word (all zero ``raw``, default settings), and their values reach words 0 and 1 through the
filter windows. A reference model must therefore run the stream from a few words before word 0.

Bypass
------

Bypass of iteration ``k`` forces its estimate to zero for every bypassed word and for the first
word after the bypass clears, so ``clean_(k+1)`` equals ``raw`` for those words. To run fewer
iterations, bypass the lowest ones.

The bypass flag travels with its word through the tile pipeline, and it gates the clock of the
estimate path. The register of each stage loads a word unless both that word and the word before
it are bypassed, so the gate of a stage closes one word after the first bypassed word has passed
it. The last word that is not bypassed still needs the real parts and power sums of the next word
from its neighbours and over the future wrap, and this rule computes them. No word whose estimate
is used ever reads a gated register, except across a reset that clears the flags while a span is
inside the tile. The block never shows such a word, because a core reset lasts at least 128
cycles and flushes the pipeline with zero words.

Settings by word
----------------

A commit (interface document, *Commit*) applies from one input word ``N``. The carrier level
applies to ``raw`` of words ``N`` and later. The gain and bypass of row ``k`` travel with the data
and apply to row ``k``'s processing of words ``N`` and later. Words near ``N`` therefore mix old
and new settings in their filter windows, exactly as the formulas above state, and every output
word stays bit-exact. The core records ``N`` in the ``COMMIT_WORD`` register.

The monitor settings (window and enable) also apply from word ``N``, and the lost-window count
restarts with them (interface document, *Monitor*).

Tile
----

One tile is one iteration for 8 lanes. Local lane ``j`` of the tile in column ``c`` is lane
``8 c + j`` of the word. Each multiply-and-sum takes two cycles: a compressor tree into a
carry-save register, then the carry-propagate add, rounding and saturation. A 10 by 10 array
followed by a 20-bit add and saturation does not fit one 709 ps cycle at SS.

.. list-table:: Tile pipeline, in cycles after the input register
   :header-rows: 1

   * - stage
     - register
   * - 0
     - ``raw_in``, ``clean_in``, ``gain``, ``bypass``
   * - 1, 2
     - gain product in carry-save form, then ``re`` (register G)
   * - 3, 4
     - ``re`` sent to both neighbours, then the window of 22 samples complete
   * - 5, 6
     - Hilbert sum in carry-save form, then ``im``
   * - 7, 8
     - ``re^2 + im^2`` as one array in carry-save form, then ``p`` (register P)
   * - 9, 10
     - ``p`` sent to both neighbours, then the window of 12 samples complete
   * - 11, 12
     - low-pass sum in carry-save form, then ``est``
   * - 13
     - ``clean_out`` and ``raw_out``

The tile latency is 14 cycles. ``raw`` is delayed by 13 cycles in flops (1,040 bits), ``re`` is
aligned with ``im`` and ``p`` with its window, and the delay matching comes to about 1,360 flop
bits a tile, under the limit of 1,500, or about 1,380 with the raw delay's pointer and select
register counted. The count is checked at every synthesis.

*Raw delay.* The first 12 cycles of the delay are a rotating buffer, the last is ``raw_out``'s
register. The buffer has twelve entries of 80 bits. A pointer counts 0 to 11 and wraps to 0, and
from any value above 11 it goes to 0 at the next edge; a select register of 12 bits holds the
pointer's value one-hot, loaded at each edge from the pointer's next value. At each edge the
entry that the select register names takes the input register's ``raw``, and the other eleven
hold, each with its clock stopped by a clock gate of its own whose enable is its select bit
(``scan_en`` opens every gate, so that all entries load at every edge when it is high). The
subtraction and ``raw_out``'s register read the named entry through a one-hot multiplexer, before
it is written again: it holds the word written 12 edges earlier, which is what stage 12 of a
shift register would hold. The multiplexer is a plain AND-OR of the select bits, with no
assumption that exactly one is set. The pointer and the select register have no reset, as the
data registers have none, so a reset in mid-traffic leaves the delay unchanged, as the port rule
below requires. From any start the select register is one-hot after the first edge, so the delay
is known as soon as a shift register's would be. The buffer replaces a shift register that
clocked its 1,040 flops at every edge (2.92 mW of the tile's 20.36 mW at TT, runs/tile-09): it
clocks 80 of its 960 entry flops at an edge, and the ports carry the same values in every cycle
while ``scan_en`` is low.

Two consequences must be known to a user. In four-state simulation the pointer starts unknown
and, having no reset, stays unknown, so ``raw_out`` and ``clean_out`` of every tile, and
``out_data``, stay unknown too, while every control output is known after reset. A four-state
gate-level simulation must therefore start the tile's registers at values, as is usual for
registers without reset. With ``scan_en`` high every entry loads at every edge, so the buffer
delays by one edge instead of 12, and ``raw_out`` and ``clean_out`` follow the table below only
once ``scan_en`` has been low for the 13 edges before.

The return path passes each tile as one register from ``return_in`` on the north edge to
``return_out`` on the south edge. In the top row, ``clean_out`` is joined to ``return_in``, so the
result comes back down the columns one register a row.

Lane exchange
-------------

Every exchange output comes straight from a register and every exchange input goes straight into
a register, with only buffers between them. Each tile sends ``re`` of local lanes 0 to 6 west and
of local lanes 1 to 7 east, and ``p`` of local lanes 0 and 1 west and of lanes 6 and 7 east.

.. list-table:: Exchange buses (10 bits a sample, sample ``j`` at bits ``10 j + 9 : 10 j``)
   :header-rows: 1

   * - port
     - sample ``j`` holds
   * - ``west_real_in``
     - ``re`` of local lane ``j - 7`` (the west neighbour's lane ``j + 1``)
   * - ``east_real_in``
     - ``re`` of local lane ``8 + j`` (the east neighbour's lane ``j``)
   * - ``west_real_out``
     - ``re`` of own lane ``j``
   * - ``east_real_out``
     - ``re`` of own lane ``j + 1``
   * - ``west_sum_in``
     - ``p`` of local lane ``j - 2``
   * - ``east_sum_in``
     - ``p`` of local lane ``8 + j``
   * - ``west_sum_out``
     - ``p`` of own lane ``j``
   * - ``east_sum_out``
     - ``p`` of own lane ``6 + j``

With register G holding word ``w`` in cycle ``w``, an interior tile sends G delayed by one cycle
both ways, the neighbour captures it, and in cycle ``w`` the window of word ``w - 2`` is complete.
The power-sum exchange follows the same scheme one register later (P instead of G). The wraps
differ:

* History wrap (column 3 to column 0). Column 0 needs column 3's samples of the previous word.
  The top adds one register per row on ``east_real_out`` and ``east_sum_out`` of column 3 before
  ``west_real_in`` and ``west_sum_in`` of column 0, placed at mid-row, which also splits the long
  wire.
* Future wrap (column 0 to column 3). Column 3 needs column 0's samples of the next word. The
  tile input ``tile_first``, tied high at column 0 only, makes the tile drive ``west_real_out`` from
  G and ``west_sum_out`` from P directly, without the extra register. This path is one cycle across
  the whole row, with repeaters in the channels, and is the longest top-level path.

Tile ports, cycle by cycle
--------------------------

This section states what every tile output carries in every cycle, valid or not, so that a tile
can be tested alone at its ports. Edges are the rising edges of ``clk``. A register's content
"after edge ``t``" is what it holds from edge ``t`` to edge ``t + 1``.

*Input and control registers.* At every edge the input register takes ``raw_in``, ``clean_in``
and ``gain``, the flag register ``b0`` takes ``bypass``, and the reset register takes ``rst_n``.
The flags ``b1`` to ``b13`` form a shift register behind ``b0``, so ``bs`` is the flag of the word
in stage ``s`` (``b13`` is the flag of the word before the one in stage 12). At an edge at which
the reset register holds 0, that is at the edge after one that sampled ``rst_n`` low, all
fourteen flags are cleared instead of shifted. Only the flags are reset. The data registers have
no reset and follow the load rule during a reset as at any other time, with the flags as they
stand before each edge. They are unknown after power-up until a word has reached them.

*Load rule.* The registers of stage ``s``, for ``s`` from 1 to 12, load at an edge unless both
``b(s-1)`` and ``bs`` are set just before that edge, that is unless both the word arriving and the
word held are bypassed. Otherwise they keep their content. When ``scan_en`` is high, every stage
loads at every edge. The input register, the flags, ``raw_out``'s register, ``clean_out`` and
``return_out`` load at every edge, and the ``raw`` delay's entries one at an edge, in turn, as
*Raw delay* says (every entry at every edge when ``scan_en`` is high).

.. list-table:: Tile registers and what each loads, by stage
   :header-rows: 1

   * - stage
     - loads (when its load rule allows)
   * - 1
     - ``clean`` and ``gain`` of the input register, as the product in carry-save form
   * - 2 (G)
     - ``re = sat(rnd(clean * gain, 7))`` of the product held in stage 1, for local lanes 0 to 7
   * - 3
     - G
   * - 4
     - the window: ``west_real_in`` sample ``j`` as local lane ``j - 7``, stage 3 as lanes 0 to 7,
       ``east_real_in`` sample ``j`` as lane ``8 + j``, all taken at the same edge
   * - 5
     - the Hilbert sum of the window held in stage 4, in carry-save form, and the window's lanes 0
       to 7
   * - 6
     - ``im`` of lanes 0 to 7 (the formula of *Function* on the window that stage 5 holds), and
       ``re`` of lanes 0 to 7 from stage 5
   * - 7
     - ``re^2 + im^2`` of stage 6, in carry-save form
   * - 8 (P)
     - ``p = sat(rnd(re^2 + im^2, 6))`` of the sum held in stage 7, 9 bits unsigned
   * - 9
     - P
   * - 10
     - the power window: ``west_sum_in`` samples 0 and 1 as local lanes -2 and -1, stage 9 as
       lanes 0 to 7, ``east_sum_in`` samples 0 and 1 as lanes 8 and 9, bits 8 to 0 of each sample
   * - 11
     - the low-pass sum of the window held in stage 10, in carry-save form
   * - 12
     - ``est`` of lanes 0 to 7 (the formula of *Function* on the window that stage 11 holds), 9
       bits unsigned

A carry-save register holds a function of what it loaded, so a model may keep the loaded values
in its place and compute the sum when the next stage loads.

The two west exchange registers follow the load rule of another stage. In a tile with
``tile_first`` low, the real-part register loads G's lanes 0 to 6 under the rule of stage 3, and
the power-sum register loads P's lanes 0 and 1 under the rule of stage 9. With ``tile_first``
high, the real-part register loads ``re`` of the product in stage 1 (what G loads at the same
edge) under the rule of stage 2, and the power-sum register loads ``p`` of the sum in stage 7
(what P loads at the same edge) under the rule of stage 8.

.. list-table:: Tile outputs in every cycle
   :header-rows: 1

   * - output
     - after edge ``t`` it carries
   * - ``raw_out``
     - ``raw_in`` sampled at edge ``t - 13``
   * - ``clean_out``
     - for the word whose ``raw`` (``raw_in`` sampled at edge ``t - 13``) the delay reads just
       before edge ``t``:
       that ``raw`` if ``b12`` or ``b13`` is set just before edge ``t``, else
       ``sat(raw - est)`` with ``est`` from stage 12
   * - ``return_out``
     - ``return_in`` sampled at edge ``t``
   * - ``east_real_out`` sample ``j``
     - stage 3, lane ``j + 1``
   * - ``west_real_out`` sample ``j``
     - the west real-part register, lane ``j``
   * - ``east_sum_out`` sample ``j``
     - stage 9, lane ``6 + j``, with bit 9 zero
   * - ``west_sum_out`` sample ``j``
     - the west power-sum register, lane ``j``, with bit 9 zero
   * - ``scan_out``
     - zero in the RTL; the chains are stitched in the layout

So during a bypass the exchange outputs and the stage registers hold the last word that their
stage loaded, and they move again at the first edge at which the arriving word is not bypassed.
``clean_out`` carries ``raw`` for every bypassed word and for the first word after the bypass
clears, and for that word the estimate path has already loaded the new word's neighbours, so the
first word whose estimate is used reads only registers loaded after the bypass. After a reset the
flags are clear, every stage loads, and the outputs keep following the table. After power-up an
output is known once every register on its path has loaded, which takes at most 14 edges with
the load rule allowing every load, counted from the first edge at which the flags are cleared.
Until then the flags, and with them the load rule, are unknown.

Top
---

The top holds these units, all in the core clock domain unless stated:

* Input stage. ``in_data`` and ``in_valid`` are registered beside the pins.
* Carrier subtraction. ``raw`` is formed per lane and registered, and feeds both ``raw_in`` and
  ``clean_in`` of row 0.
* Row controls. Each row's gain and bypass registers present each word's settings to the row's
  four tiles at the cycle in which the row captures that word.
* Wrap registers. One register per row on the history wrap.
* Return path end. The bottom row's ``return_out`` buses are registered at the south edge and
  drive ``out_data``.
* Monitor. Sums of the samples and of their squares over a window of ``2^W`` valid words. The
  squares and partial sums are formed under each column and combined at the centre. The sums are
  kept in carry-save form and resolved once per window, the deferred carry-propagate
  accumulation of *Delayed addition accumulation*. The result crosses to the ring domain as a
  snapshot.
* Ring node and configuration registers, in the ``ring_clk`` domain, with the commit and snapshot
  crossings.
* Reset synchronizers for ``rst_n`` and ``ring_rst_n``, two plain flops each. Every register
  takes a synchronous reset, because the ASAP7 scan flops have no asynchronous reset, so an
  asynchronous assertion would gain nothing. Datapath registers have no
  reset: a word with ``in_valid`` low, and every word while the core is in reset, enters as zeros,
  so the pipeline flushes to a known state.

Size
----

At four iterations the tile synthesizes to 15,989 cells and is routed with 18,899, and the top
synthesizes to 11,811 cells of its own and is routed with 21,350, repair and clock buffers
included. The block therefore places 323,734 cells (16 tiles and the top). The requirements
estimate the top at 26,000 cells. The units above need fewer, and no logic is added to reach the
estimate.

Derivative at two iterations
----------------------------

The requirements accept an iteration count ``I`` of 2 to 4. Besides the default block at
``I = 4``, the project builds and signs off the derivative ``ssbic_i2``: the same top ``ssbic``
elaborated at ``I = 2``, with eight instances of the same tile in four lane groups across and two
iterations upward. One project define, ``SSBIC_ITERATIONS``, sets the default of the top's
``ITERATIONS`` parameter and the testbench's iteration count; it is 4 when unset, and the
derivative's design file sets it to 2 for the RTL, the testbench and synthesis. Instance names,
constraints and scripts are those of the four-iteration block.

.. list-table:: The derivative against the default block
   :header-rows: 1

   * - item
     - ``I = 4`` (``ssbic``)
     - ``I = 2`` (``ssbic_i2``)
   * - rows of tiles, tiles
     - 4, 16
     - 2, 8
   * - samples, rate
     - 32 a cycle in, 32 out, 45.1 GSa/s at 709 ps
     - the same
   * - latency ``L = 3 + 15 I``
     - 63 cycles
     - 33 cycles
   * - output
     - ``clean_4``
     - ``clean_2``
   * - rows whose gain and bypass are used
     - 0 to 3
     - 0 and 1
   * - ``GAIN2``, ``GAIN3`` and ``BYPASS`` bits 3:2
     - used
     - stored, read back and committed, but used by no row
   * - ``scan_in``, ``scan_out``
     - 170 bits: tile chains 0 to 159, top chains 160 to 169
     - 90 bits: tile chains 0 to 79, top chains 80 to 87 (``clk``) and 88, 89 (``ring_clk``)
   * - ports, registers, ring, resets, monitor
     - as in the interface document
     - the same

Every other statement of this document holds at ``I = 2`` with ``I`` put in. The register map,
the ring frames and the defaults are the same: a register of an absent row is written, read back
and taken by a commit like any other, so firmware written for four rows runs unchanged, and the
output is that of the two rows present. To run one iteration, bypass row 0.

Revisions
---------

``REVISION`` at 0x21 tells the releases of the block levels apart (interface document,
*Registers*). The tile is the same in all three.

.. list-table:: Revisions
   :header-rows: 1

   * - release
     - ``REVISION``
     - what differs
   * - 1.5
     - 0x00 (address unlisted)
     - the lost-window count clears on a core reset alone
   * - 1.6, metal revision 1 of release 1.5
     - 0x01
     - the lost-window count also restarts with every commit that the core applies
   * - 1.7, laid out anew
     - 0x02
     - as 1.6; two resets close together or overlapping briefly fire no transfer, and a read frame
       returns ``COMMIT_WORD`` whole (interface document, *Reset and word numbering*, *Commit*)

Latency
-------

A word sampled from ``in_data`` at one rising edge of ``clk`` is driven on ``out_data`` after
``L - 1`` further edges and sampled by the receiver at the ``L``-th, with
``L = 3 + 15 I`` cycles (63 at four iterations): the input register, the carrier subtraction
register, 14 cycles in each row, one return register in each row and the output register.

Clocking, scan and layout
-------------------------

The core clock ``clk`` runs at 709 ps and the ring clock ``ring_clk`` at 10 ns, asynchronous to
it. In scan shift both run at 10 ns with ``scan_en`` high. Every flop is scanned, with at most 400
flops a chain, each chain inside one tile or the top and inside one clock domain, so no lockup
latches are needed. A tile has 10 chains. The top has 8 chains in the ``clk`` domain and 2 in the
``ring_clk`` domain. Clock gates take ``scan_en`` on their test input. Every flop is on a chain, the
reset synchronizers' included, and no chain ends on a synchronizer's first stage.

The floorplan, the pin order, the clock trees, the power grid and their budgets are derived in the
floorplan document (:doc:`floorplan`) and the tile budgets in :doc:`tile_budgets`.
