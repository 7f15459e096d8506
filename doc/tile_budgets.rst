Tile budgets
============

The tile is one hardened layout, placed 16 times. Every data port goes register to register across
a channel to a neighbouring tile or to the top: a register inside the tile launches or captures it,
and only buffers lie between that register and the pin. This page derives the tile's size and the
port delays in ``constraints/ssbic_tile.sdc`` from that rule, and states what the top must hold so
that the two levels add up.

Size
----

The tile is square and is sized for 68% utilization with its scan flops and spare cells counted,
before taps, clock tree, port buffers and repair. Synthesis gives the count, the swap to scan
flops adds 0.073 um2 to each flop (SDFHx1 against DFFHQNx1), and the spare groups are those of
the floorplan document (*Spare cells*). The utilization is the project's own check's measure:
cell area over core area, taps and fill left out.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells and registers after synthesis
     - 15,691 cells, 3,241 flops
   * - cell area after synthesis
     - 2,334.1 um2
   * - cell area with scan flops
     - 2,570.3 um2
   * - spare cells
     - 16 groups, 304 cells, 34.8 um2
   * - core at 68%
     - 3,831 um2, 61.9 um a side
   * - core as built
     - 62.10 um a side (115 rows of 0.54 um pairs), 67.6% with the spare cells
   * - die
     - 63.18 um a side, the core plus 0.54 um on every side
   * - after placement
     - 71.2%, within the own check's 66% to 72%

The die side stays a multiple of 0.54 um, so that rows, sites and the rail pitch fit without
remainder. When the RTL grows, you change ``TILE_SIDE`` in ``flow/tile/config.mk`` by the same rule,
and the top's outline follows from the tile's LEF.

Clock
-----

The clock pin is at the middle of the south edge. The tree is built inside the tile with its skew
bounded, so that every register, and the port registers in particular, sits at one latency. A
buffer between the pin and the tree's root brings the latency into the middle of the window with
the sharp edge that the top's tree gives at the pin. The window is met at the slow corner; the
latency shrinks with the cell delays at TT and FF. The measured figures are in the run records
(``runs/``).

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - pin to register, slow corner
     - 150 to 200 ps
   * - skew inside the tile
     - at most 60 ps
   * - port registers
     - within about 10 ps of each other

Port budgets
------------

Port delays count from the mean clock arrival at the tile's registers (``at_mean_arrival``), so the
tile's own tree latency cancels out between two tiles. The period is 709 ps and the setup
uncertainty 21 ps.

.. list-table:: Setup (slow corner)
   :header-rows: 1

   * - part of the path
     - budget
     - covers
   * - launch inside the sending tile
     - 170 ps
     - clock-to-output of an RVT or LVT scan flop (80 to 110 ps), the port buffer and wire
   * - channel
     - 358 ps
     - channel wire, repeaters and the skew between the two tiles' clock pins
   * - capture inside the receiving tile
     - 160 ps
     - port buffer and wire, hold padding (up to about 45 ps), setup time (about 27 ps)

So every data output has ``set_output_delay -max 518`` (709 - 21 - 170) and every data input
``set_input_delay -max 528`` (709 - 21 - 160). A neighbour across a 10 um channel needs about 40 ps
of the 358. The longest user of the channel budget is the future wrap, from column 0 across the row
to column 3.

Hold
----

A sending flop clocked 150 ps after the clock pin and a receiving flop at 200 ps fail hold at the
fast corner, so each side takes a fixed share:

* every data output changes no earlier than 30 ps after its tile's mean clock arrival
  (``set_output_delay -min -30``), which the flop's own clock-to-output gives at both corners;
* every data input is timed as changing no earlier than 20 ps after its tile's mean clock arrival
  (``set_input_delay -min 20``), and the tile pads its input paths where that is not enough.

Between the two, the top has 10 ps: on every path between tiles, or between the top's registers
and a tile, the receiving side's mean clock arrival may lag the sending side's by at most the
channel's minimum delay plus 10 ps. The top's strip and wrap registers therefore hang on a branch
of the tree matched to the tiles' latency. Each tile check derates its own tree by 5% each way, so
the on-chip variation of both trees is counted on each side and flat timing has that much in hand.

Other inputs
------------

.. list-table::
   :header-rows: 1

   * - port
     - input delay
     - reason
   * - ``tile_first``
     - 100 ps max, 0 ps min
     - tied in the top, so it settles long before the edge; inside the tile it feeds only register
       loads and two clock-gate enables
   * - ``scan_en``
     - 338 ps max, 5 ps min
     - static in each mode; the layout times it at the functional clock, and its buffer tree inside
       the tile has 350 ps
   * - ``scan_in``, ``scan_out``
     - as data ports
     - shift runs at 10 ns, so the functional budget covers it
