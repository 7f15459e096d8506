Integration notes
=================

``ssbic`` is delivered as one hard block, 288.144 um wide and 299.700 um high at four iterations,
with its own power grid up to M9. You place one block per wavelength between the ADC interface
block and the equalizer, with the south edge facing both. Samples enter and leave at the south
edge, the scan chains leave at the west and east edges, and nothing enters from the north.

Figures marked *(estimate)* rest on a Liberty view or on the assumed bump grid. Every figure comes
from the release layouts of commit ae23ad6, and the timing figures without that mark were timed
flat, with both levels' routed netlists and extracted parasitics. Measure them again whenever
either level is routed again.

Outline and pins
----------------

.. list-table:: Pins by edge
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - south
     - M5
     - ``in_data``, ``out_data`` (576 pins), and in the middle channel ``clk``, the resets,
       ``scan_en``, ``in_valid``, ``out_valid``, ``ring_id`` and the ring pins (29 pins)
   * - west
     - M4
     - 85 scan chains: those of tile columns 0 and 1 beside their rows, and five top chains
       beside the south strip
   * - east
     - M4
     - 85 scan chains: those of tile columns 2 and 3 beside their rows, and five top chains
   * - north
     -
     - none

The sample pins are in the ADC interface block's lane order, lane 0 at the west. Lane ``i`` lies
under tile column ``i / 8`` and its 18 pins stand side by side, first ``in_data[8i]`` to
``[8i+7]``, then ``out_data[10i]`` to ``[10i+9]``, at a pitch of about 0.43 um on M5 tracks. They
run from x = 6.252 um to 281.772 um. The middle channel holds ``clk`` at x = 144.012 um, with the
other control pins from 141.564 um to 148.428 um (floorplan document, *Pins*). Route the sample
buses straight south.

The pin order file lists every signal pin with its edge, its place along the edge, direction,
layer, centre (x and y in um from the block's lower left corner) and lane. You build it with
``make views``, as ``build/views/ssbic/ssbic_pins.csv``. Its columns are ``edge``, ``order``,
``pin``, ``direction``, ``layer``, ``x_um``, ``y_um`` and ``lane``. Pins are listed edge by edge
(south, east, north, west), from west to east on the south and north edges and from south to north
on the west and east edges. ``lane`` is the sample lane (0 to 31) of an ``in_data`` or
``out_data`` bit and empty for every other pin. The script that writes the file stops with an
error when a pin lies on no single edge, when a sample pin is off the south edge, or when the
south edge is out of lane order, so a file that exists matches the layout. Check your floorplan
against it. The tile's file (``build/views/ssbic_tile/ssbic_tile_pins.csv``) gives every sample
and exchange bit its lane in the tile's own numbering, from -7 to 14.

Power
-----

``VDD`` and ``VSS`` are pins on M9, vertical straps 1.6 um wide, each rail at a pitch of 5.6 um
over the whole height. The grid assumes a bump grid of 16 um square bumps on M9 in a checkerboard
at 25 um, VDD and VSS alternating along every row and column, so that each rail's bumps stand on a
50 um square grid. The first VDD bump is centred at (19, 10) um from the block's lower left corner,
so one row of bumps lies over the south strip. Sign-off feeds the grid at these bumps and gives a
static drop of 1.635% on VDD and 1.733% on VSS in the top, against its 2% of the 3% limit, and
0.368% and 0.332% in the tile, against its 1% (floorplan document, *Power grid*), with each tile
at the 17.64 mW of its own workload (runs/top-19-power.rst) *(estimate)*. The drop arises at the
tiles' nodes and follows their power: if your bumps differ, or the tiles draw more than this
workload, the drop must be analysed again.

M8 and M9 carry only the power mesh, and the block obstructs every layer from M1 to M9 over its
whole outline, so route nothing across it.

Clocks
------

Drive ``clk`` at 709 ps (1.41 GHz) from the chip's core clock tree, and ``ring_clk`` at 10 ns from
the ring's clock. The two are asynchronous. Inside, ``clk`` feeds an H-tree from the middle of the
south edge to the sixteen tiles, and the top's own registers hang on a branch delayed to match the
tiles' latency.

.. list-table:: Insertion delay of ``clk`` from the pin to the flops
   :header-rows: 1

   * - corner
     - all 54,083 flops, flat
     - skew, flat
     - tile pin to flop, flat
     - clock tree path of the Liberty view
   * - SS
     - 393.4 to 431.2 ps
     - 37.8 ps
     - 171.0 to 180.1 ps
     - 350.2 to 399.9 ps *(estimate)*
   * - TT
     - 278.6 to 331.1 ps
     - 52.5 ps
     - 121.5 to 134.5 ps
     - 249.7 to 308.6 ps *(estimate)*
   * - FF
     - 215.0 to 275.3 ps
     - 60.3 ps
     - 93.9 to 109.6 ps
     - 194.0 to 257.4 ps *(estimate)*

The flat figures are late arrivals with the constraints' 5% derate, one corner a session
(``scripts/check_clock_tree.tcl``). The block's limit is 650 ps of insertion and 120 ps of skew. The
Liberty figures are the minimum and maximum clock tree path of the ``clk`` pin at a sharp edge,
which a clock tree tool takes as the block's insertion delay. The skew grows towards FF because
the top's delayed branch is matched to the tiles' latency at SS.

Port budgets
------------

Every port budget counts from the mean clock arrival at the top's own registers, among them those
that launch and capture the ports, and not from the clock pin. Balance your tree so that the ADC
interface block's launching registers and the equalizer's capturing registers are clocked at that
time, that is, so that the block's ``clk`` pin leads them by the arrival below.

.. list-table:: Mean clock arrival at the top's registers, after the clock pin
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 366.1 ps *(estimate)*
     - 262.9 ps *(estimate)*
     - 205.5 ps *(estimate)*
   * - ``ring_clk``
     - 65.2 ps *(estimate)*
     - 47.8 ps *(estimate)*
     - 38.4 ps *(estimate)*

.. list-table:: Port budgets
   :header-rows: 1

   * - ports
     - clock
     - budget (max, min)
     - what you must meet
   * - ``in_data``, ``in_valid``
     - ``clk``
     - input delay 284 ps, 0 ps
     - reach the pin at most 284 ps after the mean arrival, and change no earlier than it
   * - ``out_data``, ``out_valid``
     - ``clk``
     - output delay 319 ps, 0 ps
     - capture with at most 319 ps of wire and setup, and ask no hold beyond the mean arrival
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_id``
     - ``ring_clk``
     - input delay 5 ns, 0 ns
     - as a ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - output delay 5 ns, 0 ns
     - as a ring output
   * - ``scan_in``, ``scan_out``
     - ``clk`` (chains 0 to 167) or ``ring_clk`` (168, 169)
     - 4 ns, 0 ns
     - in shift mode only
   * - ``scan_en``
     - ``clk``
     - input delay 100 ps, 0 ps
     - held constant in each mode

The budgets assume a ``BUFx4_ASAP7_75t_R`` driving every input and 4 fF on every output. Input
budgets are 40% and output budgets 45% of the period.

The return path ends at the south edge. The bottom row's ``return_out`` buses are registered in the
south strip beside the ``out_data`` pins, and those registers drive the pins through port buffers.
In the Liberty views ``clk`` to ``out_data`` and ``out_valid`` takes 491.9 to 606.0 ps at SS, 346.8
to 420.0 ps at TT and 264.9 to 316.9 ps at FF from the clock pin, at a sharp edge and 5.76 fF
*(estimate)*. At SS ``out_data`` therefore changes between 126 ps and 240 ps after the mean
arrival, inside the 369 ps that the budget leaves (709 ps less 21 ps of uncertainty and 319 ps).

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node and the configuration registers. Each is
sampled on its own clock by a two-stage synchronizer inside the block, as the interface document
states (:doc:`interface`, *Reset and word numbering*), so you can drive it from any domain.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - reset
     - minimum length
   * - ``rst_n``
     - 128 cycles of ``clk``
   * - ``ring_rst_n``
     - 16 cycles of ``ring_clk``
   * - both together, at power-up
     - both low together for 16 cycles of ``ring_clk``

The data registers have no reset, and neither has the pointer of each tile's raw delay, which
must keep its delay across a reset. In a four-state gate-level simulation ``out_data`` therefore
stays unknown until the registers are started at values (any values), as is usual for registers
without reset; ``out_valid`` and the ring outputs are known after reset in any case.

Both clocks must run during every reset. At power-up, assert both resets together and hold them
for 16 cycles of ``ring_clk`` (160 ns), which covers the core's 128 cycles. The interface sets no
order of release. A commit written while the core is still in reset is applied once it leaves
reset, so you can release the two together or in either order. After ``rst_n`` rises, keep
``in_valid`` low until the core has left reset, and start no ring frame in the first three cycles
of ``ring_clk`` after ``ring_rst_n`` rises.

Ring address
------------

``ring_id[3:0]`` is the block's node address on the configuration ring. Strap it at chip level to
a value that no other node on the same ring uses, and that the host puts in bits 7:4 of a frame's
header. It is read continuously and timed as a ring input, so a tie cell beside the pins serves.

Scan
----

In shift mode, hold ``scan_en`` high and run both clocks at 10 ns. The block has 170 chains, each
with its ``scan_in`` and ``scan_out`` pins side by side.

.. list-table:: Scan chains
   :header-rows: 1

   * - chains
     - clock
     - contents
     - pins
   * - ``40 r + 10 c + j`` (0 to 159)
     - ``clk``
     - chain ``j`` of the tile in row ``r`` and column ``c``, 322 or 323 flops
     - west edge for columns 0 and 1, east for 2 and 3, beside row ``r``
   * - 160 to 167
     - ``clk``
     - the top's own, at most 400 flops
     - 160 to 163 west, 164 to 167 east, beside the south strip
   * - 168, 169
     - ``ring_clk``
     - the top's own, at most 400 flops
     - 168 west, 169 east, beside the south strip

The ASAP7 scan flop has only an inverted output, so a chain with an odd number of flops returns
the complement of what was shifted in. In shift mode the sample ports keep their functional
budgets. In functional mode the scan inputs are ignored and the scan outputs carry no function.

Spare cells
-----------

The tile and the top carry groups of spare cells in their base layers (floorplan document,
*Spare cells*), listed in ``NAME_spares.tsv`` of the hand-off views. The tile's groups hold 19
cells; the top's are compact, 13 cells at the smallest drive, one of each function. A function fix that the base
layers must not see is made in metal as follows:

#. Find the group nearest to the logic to change in the table, and take cells of the kinds that
   the fix needs.
#. Disconnect each chosen input from its tie net and connect it to the fix's net. Connect the
   output to the load. Leave the unused inputs of a chosen cell on the tie.
#. For a new register, connect the spare flop's data input and its output. Its clock and scan
   enable are connected already, and it is on a scan chain, so the chain order and the scan
   patterns change only if its output is moved off the chain's next scan input. Keep the chain
   link and take the function's value from the output with an extra load.
#. Clear the do-not-touch mark on the changed cells and nets, route the changed nets
   incrementally, and sign off the level again with a ``[frozen]`` table that keeps the base
   layers, listing the changed cells under its exceptions.

A change that needs more cells than one group holds takes them from neighbouring groups, at the
cost of longer wires. The spare flops are RVT and the logic cells LVT, and neither can change
class in a metal fix.

What the chip holds constant
----------------------------

.. list-table::
   :header-rows: 1

   * - input
     - value
   * - ``ring_id``
     - the node address, tied from power-up
   * - ``scan_en``
     - low in functional mode, high in shift mode, never changed while ``clk`` runs at 709 ps
   * - ``scan_in``
     - any value in functional mode, for example tied low

Hand-off views
--------------

``make views`` writes the views of both levels from their final databases into
``build/views/ssbic/`` and ``build/views/ssbic_tile/``. It builds whatever is out of date first,
and each view is written again only when the content of its inputs changes. You need the tile's
views for flat timing and for LVS of the block, because the block's netlist and SPEF stop at the
tiles. For flat timing in OpenSTA, read the block's SPEF and then the tile's once for each
instance (``read_spef -path``), both with ``-keep_capacitive_coupling``: without it, each net
across a tile pin loses the coupling capacitance that the tile's extraction puts at the pin's
node, up to 3.6 fF, and flat timing comes out up to 13 ps optimistic at SS on the tiles' long
output nets (runs/top-15-view-parting.rst).

.. list-table:: Views of each level (``NAME`` is ``ssbic`` or ``ssbic_tile``)
   :header-rows: 1

   * - file
     - content
   * - ``NAME.gds``
     - final GDS, the block's with the tiles merged in
   * - ``NAME.lef``
     - abstract
   * - ``NAME.v``
     - routed netlist
   * - ``NAME_slow.spef``, ``NAME_typical.spef``, ``NAME_fast.spef``
     - extracted parasitics
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - constraints of each mode
   * - ``NAME_pins.csv``
     - pin order
   * - ``NAME_spares.tsv``
     - spare cells: group, kind, instance, place, orientation and the nets on their pins
   * - ``NAME_slow.lib``, ``NAME_typical.lib``, ``NAME_fast.lib``
     - timing views at SS, TT and FF

.. list-table:: What each view models and leaves out
   :header-rows: 1

   * - view
     - models
     - leaves out
   * - GDS
     - every layer of the block and its tiles, with the kit's cells
     - metal fill and a seal ring
   * - LEF
     - outline, signal pins at the edges, ``VDD`` and ``VSS`` on M9 (tile: M5), and obstructions
       over the whole outline on every used layer (block: M1 to M9, tile: M1 to M5)
     - antenna figures of the pins, and any routing over the block
   * - netlist
     - every cell instance, the tap, fill and decap cells included, which have no timing model.
       The block's netlist instantiates ``ssbic_tile``, whose netlist is the tile's
     - the tiles' contents, in the block's netlist
   * - SPEF
     - one extraction of the routed nets with the kit's only set of rules, copied under each
       corner's name. The block's file holds the top's nets only. Read the tile's file once for
       each tile instance (``read_spef -path g_row[r].g_col[c].u_tile``)
     - any difference between corners in wire resistance or capacitance
   * - SDC
     - clocks, uncertainty, 5% derate, port budgets with the register that they count from
       resolved, drivers, loads, exceptions, and ``scan_en`` held for the mode
     - the layout's timing with ``scan_en`` free. It names registers and tile pins inside the
       block, so it applies to the netlist, not to the Liberty view
   * - Liberty
     - port-to-register arcs (setup and hold at the inputs, clock to output at the outputs) and the
       clock pins' latency, at one corner, written in the functional mode with ``scan_en`` free and
       without the driving cell. Inside the block the tiles are timed by their own views
     - paths inside the block, power, the setup of ``scan_in`` and ``scan_en`` (only their hold
       is modelled), and exceptions given with ``-to`` or ``-through``, so the view may be
       tighter than the block

Derivative at two iterations
----------------------------

``ssbic_i2`` is the same module ``ssbic`` at two iterations, delivered as its own hard block of
288.144 by 243.270 um with eight instances of the same tile. You place it as the four-iteration
block: the south edge carries the same 604 pins in the same order and positions, the scan chains
leave at the west and east edges beside the two rows (90 chains, ``scan_in[89:0]`` and
``scan_out[89:0]``), and nothing enters from the north. The north 90 um of the block hold no
logic, only fill, decap and the power grid, and the LEF obstructs every layer there as over the
rest of the block.

The ports, registers, ring frames, resets, clocks, port budgets and constants are those of the
four-iteration block, and so are the notes above. What differs is in the table.

.. list-table:: Derivative against the four-iteration block
   :header-rows: 1

   * - item
     - ``ssbic``
     - ``ssbic_i2``
   * - outline
     - 288.144 x 299.700 um
     - 288.144 x 243.270 um
   * - latency
     - 63 cycles
     - 33 cycles
   * - scan chains
     - 170
     - 90
   * - ``GAIN2``, ``GAIN3``, ``BYPASS`` bits 3:2
     - used by rows 2 and 3
     - stored and read back, used by no row
   * - assumed bump grid
     - first bump, of VDD, at (19, 10) um
     - see the floorplan document, *Power grid*

``make views`` writes its views into ``build/views/ssbic_i2/``. They keep the module's name, so
the files are ``ssbic.gds``, ``ssbic.lef`` and so on, as in the table above, and its LEF macro and
Liberty cell are ``ssbic``: a chip uses one of the two blocks, not both.

Revisions
---------

Release 1.7 lays both block levels out anew from RTL that holds metal revision 1's function
(release 1.6) and mends the crossings under two resets close together (interface document,
*Reset and word numbering*, *Crossings*) and the tearing of ``COMMIT_WORD`` by a read frame
(*Commit*). The outline, the pins and their order, the power grid and the tile are those of
releases 1.5 and 1.6; every mask of the top is new, and the tile's masks are unchanged.

Telling the releases apart
~~~~~~~~~~~~~~~~~~~~~~~~~~

Read 0x21 with a read frame of one byte. Every release reads ``ID`` at 0x00 as 0x5C.

.. list-table::
   :header-rows: 1

   * - 0x21 reads
     - release
     - lost-window count
     - resets close together, ``COMMIT_WORD`` read
   * - 0x00
     - 1.5
     - clears on a core reset only
     - can fire a transfer; a read frame can tear ``COMMIT_WORD``
   * - 0x01
     - 1.6 (metal revision 1 of 1.5)
     - clears on a core reset and with every applied commit
     - as 1.5
   * - 0x02
     - 1.7
     - as 1.6
     - fire no transfer; ``COMMIT_WORD`` is read whole

Before release 1.7, keep the two resets either together for 16 cycles of ``ring_clk`` or apart by
more than 4, and read ``COMMIT_WORD`` only while ``COMMIT_BUSY`` is clear. In release 1.5 the
count can only be cleared by a core reset, which stops the traffic, so check ``REVISION`` before
you rely on the restart.

Restarting the lost-window count
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``COMMIT`` restarts the count, and it is a full commit. After a ring reset alone the programmer
registers hold their defaults while the core keeps your last settings, so a bare ``COMMIT`` would
load the defaults into the core. Restart the count as follows:

#. Write the settings in force: ``LEVEL``, ``GAIN0`` to ``GAIN3``, ``BYPASS``, ``MON_WINDOW`` and
   ``MON_CTRL``, from firmware's own copy.
#. Write ``COMMIT``, in the same frame or in a later one.
#. Read ``STATUS`` until ``COMMIT_BUSY`` is clear. ``COMMIT_WORD`` then holds ``N``.
#. Read ``MON_COUNT`` and ``MON_LOST`` in one read frame (start 0x1F, two bytes), so that both
   come from one snapshot, and note ``MON_COUNT``.
#. Repeat that read until ``MON_COUNT`` has advanced by two. Its ``MON_LOST`` counts the windows
   lost since the commit.

The second advance is needed because one snapshot that the core sent before the commit can still be
taken after your first read, for example when your own read frames held it back, and it carries the
old count. The wait is about two windows of ``2^W`` valid words, 1.49 ms at ``W`` = 20 with every
word valid. Keep the monitor enabled while you wait, because no window ends while it is disabled.
