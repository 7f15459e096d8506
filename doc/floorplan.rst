Floorplan
=========

``ssbic`` is a grid of hardened tiles, four lane groups across and one row for each iteration,
above a south strip that holds the top's own logic. Samples enter at the south edge, climb the
columns one row per iteration and come back down the columns to the south edge. The only traffic
across the block is the lane exchange between neighbouring tiles, through the vertical channels,
and the two wraps of each row. The floorplan follows that flow: the sample pins lie under the
columns they feed, the wrap register of each row sits in the middle channel, and the clock enters
at the middle of the south edge.

The floorplan script derives every size below from the tile's LEF and from ``ITERATIONS`` when
it runs, so the numbers here are those of the current tile (63.18 um square). You build the top
with ``make top-place`` (``ITERATIONS=2`` or ``3`` for the smaller sizes), and ``make
top-outlines`` builds all three sizes.

Outline
-------

.. list-table:: Outline rules
   :header-rows: 1

   * - item
     - rule
     - value at 4 iterations
   * - tile
     - read from the tile's LEF
     - 63.180 x 63.180 um
   * - tile pitch across
     - tile width plus 9 um, rounded up to 0.432 um (sites and M5 tracks)
     - 72.576 um (channel 9.396 um)
   * - tile pitch upward
     - tile height plus 9 um, rounded up to 0.048 um (M4 tracks)
     - 72.192 um (channel 9.012 um)
   * - side margins
     - 6.048 um west, at least that east
     - 6.048 um
   * - south strip
     - 20 um, rounded up to 0.048 um
     - 20.016 um
   * - north margin
     - at least 4 um, the rest of a whole row, and at fewer iterations the height that the aspect
       limit adds
     - 4.248 um
   * - core
     - the die less 1.08 um (four rows) on every side
     - 291.168 x 301.860 um

The tiles are placed at R0 with their lower left corners on the grid points above, so that the
tile pins fall on the top's routing tracks and facing pins line up across each channel. Channels
must stay between 8 and 10 um, and the die's aspect at most 1.2. The floorplan script stops with
an error when either is broken.

With fewer rows the array is as wide but shorter, and the die grows north of the array until the
aspect is 1.19. The south strip keeps its 20 um at every size, for the reasons given under
*Derivative at two iterations* below:

.. list-table:: Outlines by size
   :header-rows: 1

   * - ``ITERATIONS``
     - die (um)
     - aspect
     - south strip (um)
     - north of the array (um)
   * - 4
     - 293.328 x 304.020
     - 1.036
     - 20.016
     - 4.248
   * - 3
     - 293.328 x 246.510
     - 1.190
     - 20.016
     - 18.930
   * - 2 (``ssbic_i2``)
     - 293.328 x 246.510
     - 1.190
     - 20.016
     - 91.122

A channel is wide enough for rows of repeaters and the row's clock branch beside 1 um halos
(1.08 um above and below a tile), and narrow enough that an exchange wire from register to
register across it needs no buffer. Standard-cell rows run through every channel, and every row
piece has a tap cell.

South strip and channels
------------------------

The south strip holds the input registers beside their pins, the carrier subtraction, the output
registers, the monitor's per-column squarers under their columns, and the ring node, configuration
registers and crossings in the middle. At four iterations the top's own logic takes about
2,630 um2 when routed, 19,600 cells, of which 7,800 are repeaters, port buffers, clock buffers
and hold buffers added in layout. Placement may also use the channels, which is where the
repeaters of the wraps go.

Each row's history wrap register is held in the middle channel beside its row by a placement
region. Without it, the placer puts the register beside column 0, and the wire from column 3
alone crosses the whole row. The region is made after the scan swap, which rebuilds every flop
under its own name. Up to the first layouts of release 1.5 it was made before the swap, so it
held none of the 360 registers, and placement spread them over the channel west of column 1 and
the channels between the rows; with it held, the block's slowest path at the slow corner gained
8 ps (runs/top-22-spare-spacing.rst).

Pins
----

Every sample, clock, reset and ring pin is on the south edge, on M5. The scan pins are on the
west and east edges, on M4.

Lane ``i`` lies under tile column ``i / 8`` (integer division). Its 18 pins stand side by side,
first ``in_data[8i]`` to ``in_data[8i+7]``, then ``out_data[10i]`` to ``out_data[10i+9]``, from
west to east. The 144 pins of a column spread evenly over the width of its tile, one slot of
tile width / 144 each (0.43 um at the current tile), snapped to the nearest M5 track.

The remaining south pins stand in the middle channel, between columns 1 and 2, where the clock
tree's trunk starts.

.. list-table:: Middle channel pins, from ``clk`` outward
   :header-rows: 1

   * - side
     - pins in order
   * - middle
     - ``clk``
   * - west of ``clk``
     - ``rst_n``, ``scan_en``, ``in_valid``, ``out_valid``, ``ring_clk``, ``ring_rst_n``,
       ``ring_id[0]`` to ``ring_id[3]``
   * - east of ``clk``
     - ``ring_in_valid``, ``ring_in_data[0]`` to ``[7]``, ``ring_out_valid``,
       ``ring_out_data[0]`` to ``[7]``

Each scan chain has its ``scan_in`` and ``scan_out`` pins next to each other, and the chains of a
row spread evenly, from south to north, over the height of that row's tiles.

.. list-table:: Scan pins
   :header-rows: 1

   * - chains
     - edge
     - beside
   * - ``40 r`` to ``40 r + 19`` (columns 0 and 1 of row ``r``)
     - west
     - row ``r``
   * - ``40 r + 20`` to ``40 r + 39`` (columns 2 and 3 of row ``r``)
     - east
     - row ``r``
   * - ``40 I`` to ``40 I + 3``, and ``40 I + 8``
     - west
     - south strip
   * - ``40 I + 4`` to ``40 I + 7``, and ``40 I + 9``
     - east
     - south strip

Routing layers
--------------

Signals use M2 to M7, and the clock M4 to M7. M8 and M9 carry only the power mesh. The tiles use
M1 to M5 inside, so the top routes over them on M6 and M7, which is where the wraps cross each row.

The global router keeps 10% of every layer's tracks in reserve. With 15% or more it left one or two
edges over the reduced capacity in the south strip, beside the middle channel under row 0, where
the strip's logic, the clock root and the pins of the middle channel meet. Real tracks were free
there, and the detailed router has ended with no violation at every setting tried.

Scan
----

Besides the 160 tile chains, which the RTL wires straight from ``scan_in`` through each tile to
``scan_out``, the top has its own chains: eight in the ``clk`` domain on ``scan_in[40 I]`` to
``[40 I + 7]`` and two in the ``ring_clk`` domain on ``[40 I + 8]`` and ``[40 I + 9]``. Every
top flop is swapped for a scan flop after the floorplan, the reset synchronizers' included. After global
placement the flops are stitched by location, in bands across the strip, and the layout is then
placed again for timing. At four iterations the ``clk`` chains hold 310 or 311 flops and the
``ring_clk`` chains 183 each, under the limit of 400. The placement script stops the flow if a chain
would end on a synchronizer's first stage.

``scan_en`` reaches every scan flop and the 16 tiles through a buffer tree, which the fan-out limit
of 24 in design repair builds.

Spare cells
-----------

Spare cells are placed in the base layers of the tile and of the top, so that a later fix of the
function can be made by changing the metal layers alone. They stand in groups of 19 cells on two
rows, 3.9 um wide and 0.54 um tall, and a change takes the cells of the nearest group. The mix
follows the changes this design takes: a gated register or a changed select in the tile's
control, an inverted or swapped bit, a term added to a comparison, or an extra pipeline flop.

.. list-table:: One spare group
   :header-rows: 1

   * - cells
     - count
     - use
   * - ``INVx2``, ``BUFx4``
     - 2, 1
     - an inverted bit, a buffer for a longer wire
   * - ``NAND2x1``, ``NOR2x1``
     - 2, 2
     - any two-input function, with the inverters
   * - ``AND2x2``, ``OR2x2``
     - 1, 1
     - an enable or a term added to a condition
   * - ``XOR2x2``, ``XNOR2x2``
     - 1, 1
     - a sign, a parity or a compare bit
   * - ``AO22x1``
     - 1
     - a two-input multiplexer with one inverter (the kit has no multiplexer cell)
   * - ``AOI21x1``, ``OAI21x1``, ``AOI22x1``, ``OAI22x1``
     - 1 each
     - compound gates of the kind synthesis uses in the control logic
   * - ``SDFHx1`` (RVT)
     - 1
     - a register, the design's own scan flop and threshold class
   * - ``TIELOx1``
     - 2
     - one tie for each row of the group

The logic cells are LVT, the class that most of the design's logic takes after threshold
recovery. Every spare input is tied low through the tie cell of its row, never straight to a
rail, and every output is left open. The spare flop takes the clock and ``scan_en`` like every
other flop, and its data input is tied low. It is therefore a scan flop of its partition's
chains, stitched by location with the rest, so full scan holds (*Clocking, scan and layout* in
the specification), and a new register needs only its data input and its output rewired. A
group is 2.17 um2.

The top's logic is spread thin over a 281 um strip and four channels, so the top takes a compact
group of 13 cells on two rows, 2.4 um wide: one each of ``INVx1``, ``BUFx2``, ``NAND2xp5``,
``NOR2xp33``, ``AND2x2``, ``OR2x2``, ``XOR2xp5``, ``AO22x1``, ``AOI21xp5``, ``OAI21xp5`` and
``SDFHx1``, and a ``TIELOx1`` for each row. It has every function of the full group at the
smallest drive; an XNOR2 is the XOR2 and the inverter, and AO22 with the 21 gates stands in for
the 22 gates. A compact group is 1.27 um2, 58% of a full one, so the same spare area gives 1.7
times as many groups.

.. list-table:: Spare cells by partition
   :header-rows: 1

   * - partition
     - synthesized logic
     - groups
     - spare area
     - share
     - where
   * - tile
     - 2,334.1 um2
     - 16
     - 34.8 um2
     - 1.49%
     - a 4 x 4 grid over the core, at a pitch of 15.53 um
   * - top, 4 iterations
     - 1,735.4 um2
     - 27 compact
     - 34.2 um2
     - 1.97%
     - 19 along the middle of the south strip over the array's width, at a pitch of 14.78 um,
       and two in the middle channel beside each row, at a quarter and three quarters of its
       height
   * - top, 2 iterations
     - 1,635.9 um2
     - 25 compact
     - 31.7 um2
     - 1.94%
     - 19 along the strip as at 4 iterations, and three in the middle channel beside each row

Spacing is counted along x and y, from a cell's centre to the centre of the nearest group, as a
metal fix is routed. In the tile, the grid puts a group within one pitch, 15.5 um, of every point
of the core, so every cell has one within 16 um. In the top, the south strip holds the input,
output, monitor, configuration and ring node logic, and each row's history wrap registers are
fenced into the middle channel beside the row. The strip's cells lie up to 9.3 um from its
middle along y, so a row of groups along it reaches every cell within 16 um only at a pitch of
13.3 um or less, 22 groups over the array's width; the 19 that the bound leaves reach up to
16.7 um. A fenced channel, 9.4 um wide and 63.2 um tall, needs three groups to reach all of it.
Every cell of the top within 16 um would take 34 compact groups in the block (43.1 um2, 2.5% of
its synthesized logic) and 28 in the derivative (35.5 um2, 2.2%), over the 2% bound. The block
therefore has 199 of its 8,550 logic cells beyond 16 um, the farthest 31.9 um, most of them wrap
registers and the gates beside them at the ends of the fences; the derivative has 5 of 8,186,
the farthest 16.3 um (*Open items* in the README, runs/top-22-spare-spacing.rst).

A spare insertion stage (``make tile-spares``, ``make top-spares``) runs after the floorplan and
before placement, so that the placer works round the groups. The groups are fixed and marked
do-not-touch with their tie nets, so that design repair, timing repair, the timing ECO and
threshold recovery leave them unchanged. The spare flops are not marked, because the chain stitch
and the clock tree connect them, and threshold recovery never changes a flop.

The cost is small. The spare flops add 16 of 3,257 clock sinks in the tile and 27 in the top, so
they add about 0.5% to the tile's register clock pin power and take one leaf of the tree at most,
within the tree's skew. The tied logic cells draw only leakage, and their inputs never switch.

Power grid
----------

The tiles' supply pins are vertical M5 straps. The top's grid joins them with M6 straps and
climbs through M7 to an M8 and M9 mesh, on which the bumps land.

.. list-table:: Top grid
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch of a VDD and VSS pair (um)
   * - M1, M2
     - rails of the standard-cell rows
     - 0.018
     - 0.54
   * - M5
     - straps in the strip, channels and margins
     - 0.216
     - 2.688
   * - M6
     - straps over the whole die, joined to the tiles' M5 straps
     - 0.288
     - 2.688
   * - M7
     - straps over the whole die
     - 0.544
     - 10.752
   * - M8, M9
     - mesh under the bumps
     - 1.6
     - 5.6

M5, M6 and M7 allow right-way wires only on their tracks, so every strap is centred on one. The
vias from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9 0.114 um, as the DRC deck
needs.

The block assumes a bump grid of 16 um square bumps on M9, in a checkerboard at 25 um: VDD and
VSS alternate along every row and column, so each rail's bumps stand on a square grid of 50 um.
The first VDD bump is centred at (19, 10) um from the die's lower left corner, so one row of bumps
lies over the south strip. Sign-off feeds each rail at these bumps, one point on every M9 strap
under a bump (``signoff/ssbic_bumps.toml``, written by ``scripts/bump_sources.py`` from the top's
final DEF, which fails if a bump covers no strap of its rail).

The static IR-drop limit of 3% a rail is split between the levels, because their drops add: the
tile takes 1% from its M5 pins to its cells, and the top 2% from the bumps to the tile pins and to
its own cells. An estimate on the placed top at four iterations, with the tile's abstract from its
clock tree stage, 1.6 W/mm2 in every tile and the top's own cells at their default switching
activity (114 mW in all), gave 1.60% on VDD and 1.50% on VSS. The worst points lie in the south
strip, whose logic is the densest on the die. This is an estimate, not sign-off's figure: sign-off
measures the drop on the routed block with the workload's activity.

Power
-----

Sign-off measures power at TT on the final netlist with its parasitics and the workload's
activity, which has every word estimated and no reset, so every stage loads at every edge and
every clock gate is open. At release 1.3 the tile took 20.36 mW, the four-iteration block 346.9 mW
(16 tiles and 21.1 mW of the top's own cells) and the derivative 179.2 mW. Taken apart by group
and unit (runs/tile-09-power, ``make power-breakdown``), the tile's power was 44% in its 3,225
registers, 5% in charging their clock pins, 7% in the clock tree and 44% in logic, of which 11%
were repair and port buffers. Its largest unit was the delay matching, at 4.44 mW, and within it
the raw delay's 1,040 flops, clocked at every edge, at 2.92 mW. Because the top's drop arises at
the tiles' nodes, it follows the tile's current (*Derivative at two iterations*).

.. list-table:: Changes for power, by measured cause
   :header-rows: 1

   * - change
     - cause, release 1.3
     - expected saving
   * - raw delay as a rotating buffer of twelve clock-gated entries (specification, *Raw delay*)
     - 2.92 mW in 1,040 flops that load at every edge, and 0.34 mW of their clock-pin charge
     - about 2 mW a tile: 880 of the 960 entry flops stop at each edge, against a
       multiplexer, the written entry's fan-out and 12 clock gates
   * - logic steps up a threshold class in the ECO where 10 ps of setup remain
     - SLVT cells take 15.8% of the tile's power at 20.5% of its logic cells; the kit's SLVT and
       LVT cells spend about 30% and 8% more energy a transition than RVT
     - about 0.3 mW a tile, and less at the top, whose logic is 8.6% SLVT
   * - none to the grid
     - the top's worst drop is set by each tile's current at its node
     - the drop falls with the tile's power, to about 1.75% at 13% less

Candidates that the breakdown did not support:

* Clock gating where registers hold. In the workload no stage holds, so a gate saves nothing
  there, and the stage gates already stop the estimate path during a bypass.
* Activity-aware mapping (*A Power Optimization Toolbox for Logic Synthesis and Mapping*,
  section 4.1, Technology Mapping) and operands' correlation in the XOR trees of the compressors
  (*Improving XOR-Dominated Circuits by Exploiting Dependencies between Operands*, section 5,
  Selective Expansion of XORs). Sign-off counts no glitches, where much of a compressor tree's
  extra switching lies, and the two changes above meet the targets without a new synthesis of the
  logic, so the sums are left as they are.
* The top's delay buffers on its register branch. They take 0.01 mW, and their latency sets hold
  between the strip and row 0.
* The tile's clock tree. It takes 7.5% of the tile, and the change above removes a quarter of its
  switching sinks.

Clock plan
----------

The top's tree is an H-tree from ``clk`` at the middle of the south edge. Its trunk climbs the
middle vertical channel, a vertical H reaches the horizontal channels under every row at equal
length, and in each of these channels a horizontal H reaches the four tiles' clock pins, which are
at the middle of each tile's south edge. The top's own registers hang on a branch delayed to match
the tiles' internal latency of 150 to 200 ps, so that the strip, the wraps and the tiles' boundary
registers are clocked within a few ps of each other. The block's insertion delay must stay at
most 650 ps and its skew at most 120 ps.

The trunk, the H of every row and one buffer under each tile's clock pin are placed by the clock
script itself, so the tree builder does not buffer them again. The tree builder then builds only
the register branch and the ring clock's tree. The register branch leaves the root beside the
trunk, and the script adds delay buffers at its start until its registers' mean arrival equals the
tiles' clock pins plus the tiles' own pin to flop latency, within half a buffer. The flow reads
that latency from the tile's final stage at the slow corner (``TOP_TILE_LATENCY`` in
``flow/top.mk``), so a tile routed again is followed without an edit: 174.9 ps at release 1.4.

.. list-table:: Clock tree of the routed four-iteration top, slow corner, release 1.4 (runs/top-20-release-1-4)
   :header-rows: 1

   * - item
     - value
     - limit
   * - tiles' clock pins
     - 221.1 to 238.1 ps
     -
   * - top registers
     - 396.0 to 411.5 ps
     -
   * - insertion, by the flow's final stage
     - 413.0 ps
     - 650 ps
   * - skew at the top's registers and the tiles' flops, by the flow's final stage
     - 17.0 ps
     - 120 ps

Timed flat, with every tile by its routed netlist and parasitics (the project's clock tree check),
the tree reaches 54,339 flops within 428.7 ps of the ``clk`` pin with a skew of 35.0 ps, and each
tile's flops lie 175.0 to 189.2 ps behind its pin, with at most 14.1 ps between them in one tile.
Release 1.3 measured 431.2 ps, 37.8 ps and 171.0 to 180.1 ps the same way (runs/top-18-release-1-3).

Derivative at two iterations
----------------------------

The derivative ``ssbic_i2`` has two rows of the same tiles under the same rules: the array is as
wide as at four iterations, the channels are the same 9.180 and 9.036 um, and the pins, the wrap
regions and the clock tree follow the same scripts with two rows. The two rows and the 20 um strip
take 153.3 um of height, while the aspect limit asks for at least 240.1 um, so about 90 um are
left over. Where they go is set by ``TOP_SPARE_HEIGHT`` and decided by the data flow.

Every path between the top and the array crosses the strip's north edge: ``raw_in`` and
``clean_in`` of row 0 from the carrier subtraction, and ``return_out`` of row 0 down to the output
registers, 240 bits a column. The sample pins and the output pins are on the south edge, so any
height put into the strip lengthens all of these paths and the pin paths too, while height put
north of the top row lies beside no path at all. Both were placed with the same netlist, die
height and settings:

.. list-table:: Placed top at two iterations, spare height south or north (slow corner, placement parasitics)
   :header-rows: 1

   * - figure
     - in the strip (106.1 um)
     - north of the array (strip 20.0 um)
   * - worst setup slack, whole top
     - 20.3 ps
     - 35.7 ps
   * - sample inputs to their registers
     - 165.7 ps
     - 290.4 ps
   * - strip to row 0 (``raw_in``, ``clean_in``)
     - 384.6 ps
     - 404.0 ps
   * - row 0 ``return_out`` to the output registers
     - 407.2 ps
     - 474.0 ps
   * - output registers to ``out_data``
     - 112.4 ps
     - 136.5 ps
   * - signal wire, half perimeter
     - 279,298 um
     - 226,788 um
   * - top cells after repair
     - 15,826
     - 15,104

Every path group is faster with the height north, the top needs 722 fewer cells, mostly repair
buffers on the stretched south paths, and its wire is 19% shorter. The spare height therefore goes
north of the array, and the strip is 20.016 um as at four iterations. You can repeat the
comparison with ``make top-place TOP_LEVEL=ssbic_i2 TOP_SPARE_HEIGHT=strip`` into a separate
``TOP_BUILD`` and ``make top-script SCRIPT=scripts/spare_height.tcl`` on each placement.

The empty area north of the array holds standard-cell rows with taps, filled with decap and filler
cells, and carries the M5 to M9 grid and the bumps like the rest of the die. The die is 243.270 um
high rather than the 242.190 um that the aspect alone would give, so that the bump grid's tenth row
(see *Power grid*), centred at 235 um, lies inside the die and covers its north edge.

The grid is that of the four-iteration block on the new outline: the same M5 to M9 straps and the
same mesh, with the pins of every tile joined in the same way. The bump grid keeps the block's
checkerboard at 25 um with the first bump, of VDD, at (19, 10) um. On 243.270 um it has 10 rows of
bumps (y = 10 to 235 um) and 11 columns (x = 19 to 269 um), 55 bumps a rail, and its north row
reaches 243 um, so the north edge of the die is covered. Sign-off feeds each rail there
(``signoff/ssbic_i2_bumps.toml``, written by ``scripts/bump_sources.py`` from the derivative's
final DEF).

The worst static drop arises where sign-off draws each tile's current, at the tile's centre, and
comes from the grid below the bumps rather than from the bumps' positions. The top's own cells
see at most 0.52% on either rail, while the tiles' nodes see 1.86 to 2.00% on VSS in row 0 and
1.68 to 1.88% on VDD in row 1, exactly as in the same rows at four iterations. Moving the bump grid
did not lower it:

.. list-table:: Worst static drop of the derivative's top by bump grid (workload, TT, release 1.3's tile)
   :header-rows: 1

   * - bump grid
     - VDD
     - VSS
   * - first bump of VDD at (19, 10) um, 55 a rail (kept)
     - 1.878%
     - 1.996%
   * - the same with the rails swapped
     - 1.895%
     - 2.003%
   * - first bump at (9, 10) um, 55 a rail
     - 1.888%
     - 1.998%
   * - first bump at (31.5, 10) um, 50 a rail
     - 1.888%
     - 2.035%

With release 1.3's tile the drop stood 0.004 points under the top's 2%, on VSS at the tile in row
0, column 1. Release 1.4's tile takes 13% less power, and the drop there fell to 1.733% on VSS
and 1.628% on VDD at two iterations and to 1.733% and 1.635% at four (runs/top-19-power.rst), 0.27
points under the limit, with the same grid and bumps. Any change of the tile's power, its supply
pins or the straps over the tiles must still be checked at both sizes.
