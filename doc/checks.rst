Project checks
==============

``ssbic_tile``, ``ssbic`` and the derivative ``ssbic_i2`` are signed off by the sign-off command, which times the layout, checks
the netlists and the layout, and runs the testbench. A few targets of the specification lie
outside what it measures: the floorplan and scan targets, the SLVT share, the delay-matching
bits, the clock tree figures, flat timing across the hierarchy, the scan shift and the four-state
behaviour after reset. The scripts in ``scripts/`` check these. Each prints its progress, one
closing line per check (``PASS name: figure`` or ``FAIL name: figure (limit)``) and exits non-zero
on any failure. A missing file, an unread report section or a figure that cannot be found is a
failure, never a pass.

``make own-checks`` runs them on the tile and then on each block level with its tiles, the
derivative's with the same scripts, which read the row count from the layout or from
``--iterations``. Each level's results go into ``build/checks/LEVEL/``. A failure counts unless
``signoff/pending`` lists it as ``LEVEL/CHECK`` (``.ci/own_check.py``), as in CI.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 16 38 20 26

   * - check
     - holds the design to
     - limit from
     - seen to fail on
   * - ``utilization``
     - tile cells (taps and fill aside) over the core, 66% to 72% when placed
     - floorplan, *Outline*, and tile budgets, *Size* (68% at the floorplan, with scan flops and
       spare cells)
     - not planted
   * - ``spares``
     - every spare group whole and fixed, every spare input but the flop's clock and scan pins
       driven by a tie cell, outputs open, and a group within 16 um (along x and y) of every cell
       of the level's own logic, buffers and inverters aside
     - floorplan, *Spare cells*
     - a spare inverter's input taken off its tie, and a layout without spares
   * - ``outline``
     - tile square within 1%, block aspect at most 1.2
     - floorplan, *Outline*
     - the tile's die widened by a tenth
   * - ``layers``
     - router settings and signal pins up to M5 (tile) or M7 (top), supply grid on M5 (tile) or
       M8 and M9 (top), no signal wire on M8 or M9
     - floorplan, *Routing layers*
     - the router's layers raised to M6 in the settings
   * - ``pins``
     - tile: south and north pins on M5, west and east on M4, every facing pair at one
       coordinate. Top: sample, ring, clock and reset pins on the south edge in lane order, scan
       pins on the west and east edges beside their rows
     - floorplan, *Pins*
     - ``clean_out[5]`` moved 1 um east
   * - ``macros``
     - 4 tiles a row at R0, aligned in rows and columns, channels at most 10 um (top), no macro
       (tile)
     - floorplan, *South strip and channels*
     - one tile mirrored to MX
   * - ``scan_flops``
     - every flop an SDFH scan flop
     - specification, *Clocking, scan and layout*
     - a flop without scan added on the clock
   * - ``scan_chains``
     - 10 chains a tile, 8 on ``clk`` and 2 on ``ring_clk`` in the top, each traced from
       ``scan_in`` to ``scan_out`` through at most 400 flops on one clock, every scan flop on a
       chain, every ``SE`` from ``scan_en``, tile chains wired to their top ports
     - specification, *Clocking, scan and layout*
     - a scan input fed from the chain's port (fork)
   * - ``slvt_share``
     - SLVT cells at most 28% of a partition's cells
     - specification's targets
     - every RVT cell turned SLVT
   * - ``delay_bits``
     - delay-matching flops of the tile at most 1,500 bits
     - specification, *Tile*
     - two more stages on the raw delay line (1,526 bits)
   * - ``insertion``, ``skew``, ``boundary``
     - tile: clk pin to every flop 150 to 200 ps at SS, skew at most 60 ps, port registers within
       10 ps
     - tile budgets, *Clock*
     - three buffers on the clock of the flop that captures ``raw_in[0]``
   * - ``block_insertion``, ``block_skew``, ``tile_insertion``
     - top, flat: at most 650 ps to any flop, skew at most 120 ps, every tile instance 150 to
       200 ps from its pin with skew at most 60 ps
     - floorplan, *Clock plan*
     - not planted
   * - ``flat_setup``, ``flat_hold``, ``tile_input_hold``
     - flat timing of the top at SS, TT and FF in ``func`` and ``shift``: no negative setup or
       hold slack, none at any tile input
     - tile budgets, *Hold*
     - not planted
   * - ``model_agreement``
     - setup and hold slack at every tile input and output, and at the top's scan ports, from the
       tiles' Liberty views within 10 ps of flat timing, and no check timed flat that the views
       leave out
     - specification's hand-off
     - the slow tile view given for the fast corner
   * - ``flat_parasitics``
     - in every flat session, each driver of a net across a tile pin sees at least the
       capacitance of the tile nets on it, as the tile's SPEF totals them
     - specification's hand-off
     - the coupling capacitance of the tile output net that has the most taken out of a copy of
       the tile's SPEF
   * - ``scan_shift``
     - a random pattern comes out of every chain of a stitched netlist, shifted by at most 400
       flops
     - specification, *Clocking, scan and layout*
     - one scan input tied low
   * - ``xcheck``
     - ``out_valid`` and ``ring_out_valid`` known in every cycle after the joint reset, and
       ``ring_out_data`` whenever it is valid, through ring frames, a commit and each reset alone
     - interface, *Reset and word numbering*
     - ``ring_out_valid`` without its reset

Running the checks
------------------

Run every command from the repository's root. The Tcl checks take their inputs from environment
variables, because neither ``openroad`` nor ``sta`` passes arguments to a script. A layout can be
an ``.odb`` that ``openroad`` can read or a DEF, which is read over the kit's LEFs.

Floorplan and scan, on the placed tile and top (about 5 s):

.. code-block:: sh

   CHECK_LEVEL=ssbic_tile CHECK_DATABASE=build/ssbic_tile/place.def \
   CHECK_SETTINGS=flow/tile/config.mk openroad -no_init -exit scripts/check_floorplan.tcl

   CHECK_LEVEL=ssbic CHECK_DATABASE=build/ssbic/place.def CHECK_LEFS=build/ssbic_tile/ssbic_tile.lef \
   CHECK_SETTINGS=flow/top/config.mk openroad -no_init -exit scripts/check_floorplan.tcl

``CHECK_SETTINGS`` names the flow's settings file. Every ``MAX_ROUTING_LAYER`` and every range
``*_ROUTE_LAYERS`` or ``*_CLOCK_LAYERS`` in it (or ``MAX_ROUTING_LAYER`` in the environment) counts
by its highest layer. Before the chains are stitched, set ``CHECK_SCAN=unstitched``. The check then
prints ``NOT RUN scan_chains: not stitched`` and judges the rest. Without that setting an
unstitched layout fails ``scan_chains``.

SLVT share and delay-matching bits, on a netlist (the SLVT count also on a DEF):

.. code-block:: sh

   python3 scripts/count_slvt.py build/ssbic_tile/synth.v
   python3 scripts/count_slvt.py build/ssbic/final.v
   python3 scripts/count_delay_bits.py build/ssbic_tile/synth.v --patterns scripts/delay_registers.txt

The SLVT count leaves out ``ssbic_tile`` instances at the top, since each partition is counted on
its own. ``scripts/delay_registers.txt`` lists the delay-matching registers by their RTL names,
one pattern a line. A pattern is matched against each flop's instance name, its output net and
the nets one inverter or buffer further on. Keep the list with the tile RTL: a pattern that
matches no flop fails the check, so that a renamed register cannot drop out of the count.

Clock tree of the tile, after the tree is built (about 20 s), and of the flat top, in ``sta``:

.. code-block:: sh

   CHECK_LEVEL=ssbic_tile CHECK_DATABASE=build/ssbic_tile/final.def \
   CHECK_SPEF=build/ssbic_tile/final.spef CHECK_SDC=constraints/ssbic_tile.sdc \
   openroad -no_init -exit scripts/check_clock_tree.tcl

   CHECK_LEVEL=ssbic CHECK_TILE_NETLIST=build/ssbic_tile/final.v CHECK_TOP_NETLIST=build/ssbic/final.v \
   CHECK_TILE_SPEF=build/ssbic_tile/final.spef CHECK_TOP_SPEF=build/ssbic/final.spef \
   CHECK_SDC=constraints/ssbic.sdc sta -no_init -exit scripts/check_clock_tree.tcl

Without ``CHECK_SPEF`` the tile's wires are estimated from placement. These estimates read the
boundary spread about twice as wide as extraction on the same tile (17 against 8 ps), so give the
SPEF wherever there is one. ``CHECK_CORNER`` (default ``SS``) selects the kit's Liberty. In the
top, a tile's pin is taken at the first cells that its clock net reaches inside the tile.

Flat timing (one ``sta`` session for each view, corner and mode, twelve in all):

.. code-block:: sh

   CHECK_TILE_NETLIST=build/ssbic_tile/final.v CHECK_TOP_NETLIST=build/ssbic/final.v \
   CHECK_TILE_SPEF=build/ssbic_tile/final.spef CHECK_TOP_SPEF=build/ssbic/final.spef \
   CHECK_TILE_LIB='build/ssbic_tile/ssbic_tile_{speed}.lib' CHECK_SDC=constraints/ssbic.sdc \
   sta -no_init -exit scripts/flat_timing.tcl

In a file name, ``{corner}`` stands for ``SS``, ``TT`` or ``FF`` and ``{speed}`` for ``slow``,
``typical`` or ``fast``. ``CHECK_CORNERS`` and ``CHECK_MODES`` narrow the runs, ``CHECK_JOBS``
(default 3, at most 4) sets how many sessions run at once, ``STA_EXE`` names the timer and
``CHECK_FOLDER`` (default ``build/checks/flat_timing``, and ``build/checks/LEVEL/flat_timing`` under
``make own-checks``) keeps each session's log and slack table.
On the placed top with the routed tile, one session took about two minutes. The model view is the top as the sign-off command times it, with each tile by its
Liberty view. The flat view reads both netlists, the top's SPEF, and the tile's SPEF once for
each instance (``read_spef -path``), so the two levels' parasitics join at the tiles' pins. Both
are read with their coupling capacitance kept (``-keep_capacitive_coupling``), which the timer
counts to ground as it does for a level read alone. Read without that option, a net that crosses
a tile pin lost the coupling capacitance that the tile's extraction places at the pin's node, up
to 3.6 fF a net, and flat timing was up to 13.2 ps more optimistic than the views at the tile's
long output nets (runs/top-15-view-parting.rst); ``flat_parasitics`` now fails such a read.
``CHECK_SPEF_COUPLING=reduce`` reads the parasitics the earlier way, for ``make view-parting``
only, and fails that check. A net that a port of the top or a tie cell drives has no delay
arc at its driver and is counted apart; any other driver whose load the timer does not report
fails the check. A tile
input has no timing node of its own in the flat view, and its slack there is the worst at the
cells that it drives inside the tile; a tile output is read at its driver. Both views are read
without the credit for clock reconvergence, which flat timing takes from the tile's own tree and
no Liberty view can carry: with it, a pin took the credit of another path at the same register
(55 ps on ``bypass``), and row 3's ``clean_out`` to ``return_in`` loop took 26 ps that the view
cannot show. The check prints that loop credit for information. Paths from or to the top's scan
ports are shifted to the model view's time at the port, because the two views pick a different
register near the mean clock arrival as the ports' reference (15 to 40 ps apart). Checks that the
tile view keeps in every mode, such as data inputs in shift mode, are counted and not judged.
``CHECK_REUSE=1`` compares the tables of an earlier run without timing again.

Scan shift and the four-state check run on a simulator that you name by a command line in ``SIM``
(or ``--sim``), in which ``{filelist}`` stands for the file list, ``{top}`` for the testbench
module and ``{dir}`` for the working folder. The team's command lines are in ``tools/``. Both
checks compile the kit's cell models, with copies for the LVT and SLVT names, because the kit ships
RVT models only.

.. code-block:: sh

   python3 scripts/scan_shift_sim.py build/ssbic_tile/final.v --top ssbic_tile
   python3 scripts/scan_shift_sim.py build/ssbic/final.v build/ssbic_tile/final.v --top ssbic
   python3 scripts/xcheck.py rtl/ssbic*.sv
   python3 scripts/xcheck.py --netlist build/ssbic/final.v build/ssbic_tile/final.v
   python3 scripts/xcheck.py rtl/ssbic*.sv --iterations 2
   python3 scripts/xcheck.py --netlist build/ssbic_i2/final.v build/ssbic_tile/final.v --iterations 2

The scan shift holds ``scan_en`` high, shifts 880 random words through all chains at once and
finds, for each chain, the length and inversion that explain what comes out. A chain that gives
no such answer, or more than 400 flops, fails. The lengths can be compared with those that the
floorplan check traces. The four-state check drives ``in_data`` unknown whenever ``in_valid`` is
low and ``ring_in_data`` unknown between bytes.

Mutant traces
-------------

At release 1.3 the sign-off command's mutant check left eight of the tile's control mutants as
survivors, and its second analysis, which would set aside those that show only with ``scan_en``
high, stopped at its CPU limit. The check passes from release 1.4 on (14 of 20), and six
survivors remain. ``make mutant-traces`` (``scripts/mutant_traces.py``) traces survivors in place
of that analysis. It reads the netlist that the mutant
check wrote, builds each survivor's miter against the unmutated design with the open tools' model
checker, and asks whether a tile output can differ with every input free, with ``scan_en`` held
low, and with ``scan_en`` low and ``tile_first`` held at 0 and at 1. Each difference is replayed
in the simulator, which must show a port that differs; a question left undecided, a difference
that the replay does not show, or a missing input makes it exit non-zero. The run and its figures
are in runs record tile-08 (about 33 minutes with six model checker runs side by side).

Seen to fail on a bad input: mutant 90 (stage 7 never loads), which the tile testbench catches,
differs in all four questions (``east_sum_out`` at frame 6 with ``scan_en`` low and
``tile_first`` at 0, ``west_sum_out`` at frame 5 with it at 1), where the survivors that need
``tile_first`` to change are proved equal. A first version of the script let a register that the
mutant never loads start unknown; the model checker then found a difference at frame 0 that the
replay did not show, and the script failed on it, as it must.

Faults
------

``tests/cases/faults/check_faults.sh`` shows that each check fails on a bad input. For each fault it
runs the check on the good input, plants the fault in a copy under ``build/checks/faults`` and
runs the check again, which must fail:

.. code-block:: sh

   tests/cases/faults/check_faults.sh                         # every fault
   tests/cases/faults/check_faults.sh floorplan delay_bits    # some of them

The inputs default to the flow's files in ``build/`` and can be set by ``TILE_LAYOUT``,
``TOP_LAYOUT``, ``TILE_LEF``, ``TILE_SETTINGS``, ``TOP_SETTINGS``, ``TILE_CTS_LAYOUT``,
``TILE_CTS_SPEF``, ``TILE_SDC``, ``TOP_SDC``, ``TILE_SYNTH``, ``TILE_NETLIST``, ``TOP_NETLIST``,
``TILE_SPEF``, ``TOP_SPEF``, ``TILE_LIB``, ``RTL``, ``TILE_GDS``, ``TOP_FINAL_LAYOUT`` and
``PLATFORM_DIR``. A line ``PASS fault`` that adds "but fails on the good input too" shows the
check working but the design not yet meeting it.

The checks made for a metal-only change (release 1.6; no level of release 1.7 uses them) have
faults of their own: ``masks`` runs the mask list (``scripts/mask_changes.py``) on a
missing GDS, on one with a shape on a layer that the kit does not have and on one with a shape
added on a base layer; ``spare_table`` gives the spare table a spare input left on no net; and
``spare_copy`` connects a spare gate of the block's netlist and shows that the equivalence copy
keeps it, while it still takes every spare off the base netlist. With ``CHECK_SPARES_USED=1``
the ``spares`` check counts the spare gates that drive a net as used, and without that setting a
patched layout fails it, with each used pin named.
