Metal revision 1: a functional change in metal on release 1.5's blocks
=====================================================================

Release 1.6 changes the function of the top in the metal and via layers alone, on the routed
databases of release 1.5's block ``ssbic`` and derivative ``ssbic_i2``, with the spare cells of
their base layers. The tile does not change. The change (doc/specification.rst, *Metal revision
1*): the lost-window count restarts with each commit that the core applies, and ``REVISION`` at
0x21 reads 0x01. The patched levels are ``ssbic_eco1`` and ``ssbic_i2_eco1``; their RTL and bench
edits are ``eco/revision1.patch``, which make applies to a copy of ``rtl/`` and ``tb/`` in the
build folder, so that the frozen sources still build release 1.5 byte for byte.

Patch
-----

Resynthesising the patched RTL and mapping the changed cones onto spares does not fit a compact
group (no adder, no wide multiplexer), so the RTL edit is written as the smallest difference on
the base netlist, in the kinds that the groups hold:

* the lost count's synchronous clear takes the commit's apply as a second term
  (``if (!rst_n || commit_applied)``), where ``commit_applied`` is the existing apply of the
  commit receiver;
* the ring node's read decodes address 0x21, gated by the read replace, and sets bit 0 of the
  byte that it loads (the register map reads 0 there).

The ECO stage (``flow/eco.mk``, ``make top-final TOP_LEVEL=ssbic_eco1``) works on the base
level's final DEF and database:

1. ``flow/scripts/eco_revision1.py`` finds the nets by function, not by name. It simulates the
   netlist bit-parallel over 2,048 random register states, biased so that reads replace often and
   address 0x1E to 0x23, and matches each net's signature against the wanted functions: the read
   address bits and the widest decoded run of high bits, the read replace, the commit's apply and
   the synchronized core reset in both polarities. Every pin of the lost count's own next-state
   logic that takes the reset (traced through its buffers and inverters) is moved to the reset
   and-ed with the inverse of the apply, in the same polarity; the script stops if such a gate
   also feeds other logic. The decode is an AND of eight literals built from the nearest free
   spare gates of either polarity (NOR2, AND2, AO22 as AND2, NAND2, AOI21 as NAND2, OR2, and INV
   where polarities do not pair), or-ed into the next state of ``forward_data[0]``. The plan is
   simulated against the wanted functions before it is written.
2. ``flow/top/eco_route.tcl`` makes the connections on the base database (cutting the spare
   inputs' tie connections), takes the changed nets' wires off, and writes the edited DEF. In
   the same session every other net becomes a special net whose wires are fixed shapes, and the
   changed nets are routed globally and in detail, M2 to M7 as in the flow. The router moves
   neighbouring wires when it may; held this way it cannot.
3. ``flow/scripts/eco_splice.py`` copies the routed entries of the changed nets into the edited
   DEF, checking that each has the same connections, and ``flow/top/eco_final.tcl`` reads the
   result and writes the final database, netlist and DEF.

The first plan took the apply from a buffered copy of the apply tree, which arrives at 971 ps;
the lost count's flops then missed setup by 195 ps at the layout's own report. The apply is now
taken where the logic drives it (an OR2, at 690 ps). Loading that OR2 with the two gates' pins
and an 8 um wire cost 23 ps on the apply's own critical paths (``u_commit_sync.level[5]`` went
to -5.6 ps), so a spare buffer beside the driver now takes the wire: the layout's worst setup
slack is then the base's, 7.8 ps.

Spare cells used
----------------

.. list-table:: ``ssbic_eco1`` (distance from the change's centre, along x and y)
   :header-rows: 1

   * - spare cell
     - group
     - distance (um)
     - serves
   * - ``spare_8_2_BUFx2``
     - 8
     - 8.1
     - apply, beside its driver
   * - ``spare_9_5_AND2x2``
     - 9
     - 8.2
     - clear inactive (reset and no apply), 9 pins of the count's logic
   * - ``spare_9_3_NAND2xp5``
     - 9
     - 8.6
     - clear active, the count's enable
   * - ``spare_9_4_NOR2xp33``, ``spare_9_10_AO22x1``, ``spare_9_8_AOI21xp5``,
       ``spare_9_6_OR2x2``, ``spare_9_1_INVx1``
     - 9
     - 6.8 to 8.1
     - decode of 0x21
   * - ``spare_8_8_AOI21xp5``, ``spare_8_6_OR2x2``
     - 8
     - 20.2, 21.0
     - decode of 0x21, and the OR into bit 0
   * - ``spare_10_10_AO22x1``, ``spare_10_3_NAND2xp5``, ``spare_10_1_INVx1``
     - 10
     - 20.8 to 21.3
     - decode of 0x21

.. list-table:: ``ssbic_i2_eco1``
   :header-rows: 1

   * - spare cell
     - group
     - distance (um)
     - serves
   * - ``spare_10_2_BUFx2``
     - 10
     - 8.8
     - apply, beside its driver
   * - ``spare_9_5_AND2x2``, ``spare_9_3_NAND2xp5``
     - 9
     - 6.9, 6.5
     - clear inactive (8 pins), clear active (the enable)
   * - ``spare_9_10_AO22x1``, ``spare_9_8_AOI21xp5``, ``spare_9_4_NOR2xp33``,
       ``spare_9_6_OR2x2``, ``spare_9_1_INVx1``
     - 9
     - 11.8 to 13.8
     - decode of 0x21
   * - ``spare_8_8_AOI21xp5``, ``spare_8_5_AND2x2``, ``spare_8_3_NAND2xp5``, ``spare_8_6_OR2x2``
     - 8
     - 14.5 to 16.0
     - decode of 0x21, and the OR into bit 0

The block uses 13 of its 351 spare cells (three groups), the derivative 12 of 325; the spare
tables in the views list each with the nets now on its pins, and those left by function. No group
holds two cells of one function, so the decode spreads over three groups 15 um apart, and most of
its nets run 11 to 29 um (doc/images/ssbic_eco1_patch.png, doc/images/ssbic_i2_eco1_patch.png).
The ring clock's 10 ns leave these wires no timing concern.

Nets rerouted
-------------

The block's change connects 47 pins and changes 30 nets: 13 new nets of the spare outputs, the 12
existing nets that gained or lost a pin (the reset nets ``net35564`` and ``_09573_``, the apply
``_12098_``, the read replace, seven address and decode nets and the old next state of
``forward_data[0]``), and the five tie nets of the three groups, which lost the used inputs. The
derivative's connects 44 pins and changes 28 nets. The detailed router ended with 0 violations on
each, routing the changed nets around 437,498 (block) and 341,250 (derivative) held shapes. The
reset net ``net35564`` also feeds a tile's reset pin, so its new route runs 70 um (60 um before).

Frozen
------

Sign-off's ``frozen`` check compares each patched layout with its base level's final DEF: ports,
pins, pin order, outline, placement, base layers (the same cells in the same places, fill too)
and the clock tree (its cells, places and sinks) are kept, and so is every shape of V7, M8, V8
and M9.

.. list-table:: ``[frozen]`` figures (whole runs of ``ssbic_eco1`` and ``ssbic_i2_eco1`` on the layouts of 3e2bac8)
   :header-rows: 1

   * - figure
     - ``ssbic_eco1``
     - ``ssbic_i2_eco1``
     - goal
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0 each
   * - nets rerouted
     - 30
     - 28
     - at most 40
   * - kept items (ports, pins, pin order, outline, placement, base layers, clock tree, V7, M8,
       V8, M9)
     - 11 of 11
     - 11 of 11
     -

Changed masks
-------------

``scripts/mask_changes.py`` compares the base and patched GDS layer by layer (views
``ssbic_masks.tsv``). Both levels change the same 12 masks, M2 to M7 and V1 to V6, and no base
layer, V7, M8, V8 or M9. M1 is unchanged: the patched file has 26 more M1 shapes, which coincide
with shapes of the base (the XOR is empty).

.. list-table:: Masks that change (``ssbic_masks.tsv``; XOR of the drawn layer in um2 and polygons)
   :header-rows: 1

   * - mask
     - ``ssbic_eco1``
     - ``ssbic_i2_eco1``
   * - M2, V1
     - 0.92 um2 (114), 0.033 (103)
     - 1.15 (154), 0.030 (94)
   * - V2, M3
     - 0.051 (158), 1.21 (125)
     - 0.070 (216), 1.45 (172)
   * - V3, M4
     - 0.043 (99), 4.75 (82)
     - 0.068 (157), 4.58 (109)
   * - V4, M5
     - 0.041 (71), 1.01 (46)
     - 0.042 (73), 1.25 (43)
   * - V5, M6
     - 0.016 (21), 1.98 (13)
     - 0.015 (19), 1.51 (7)
   * - V6, M7
     - 0.006 (6), 0.050 (3)
     - 0.004 (4), 0.139 (2)

The script was seen to fail on a missing file, on a GDS with a shape on an unknown layer and on
one with a base-layer shape added (tests/cases/faults, ``masks``).

Sign-off
--------

Equivalence: the project's copy of each patched netlist (with the spare cells still spare taken
off: 334 at the block, 310 at the derivative, and the 17 and 15 cells in use, tie cells included,
kept) was proved EQUIVALENT to the patched RTL; sign-off's own ``equiv`` proves the full netlists
against the patched RTL resynthesised, and ``rtl`` against the RTL.

Runs, one whole sign-off at a time, each with its own folder:

1. Whole runs of ``ssbic_eco1`` and ``ssbic_i2_eco1`` with ``--record``, before the patched bench
   existed: every check passed but those that run the bench, which was still release 1.5's and
   failed on the new function as it must (workload: ``MON_COUNT moved by 9 ... with MON_LOST 0
   to 0``; monitor: ``MON_LOST falls from 11 to 0``), and with them coverage, mutants, gate
   simulation, power and drop. DRC took 2,635 s of the block's run.
2. With the patched bench, ``--only design,bench,coverage,mutants,gatesim,power,ir,goals
   --record`` of each level: every check passed (coverage 425 of 425 lines and 174 of 174
   branches, mutants 30 of 30 and 20 of 20 in control logic, gate simulation 24 of 24 on the
   resynthesised and the final netlists, power 302.94 and 156.95 mW, drop 1.692% and 1.691%).
   ``goals`` failed there only for the figures that the other groups give, and
   ``--only bench,slack,frozen,goals --record`` then recorded throughput and slack with every goal
   met.
3. The clean ``make signoff SIGNOFF_FLAGS=--release`` below signs off every level with the release
   bars.

Own checks on the working build's patched layouts (``make own-checks-level`` of each patched
level): 0 failed at each, the spares check failing as signoff/pending lists it (199 and 5 cells
beyond 16 um, as at the base levels, with 13 and 12 spare gates counted as used). Flat timing,
tile-input hold, the views' agreement with flat timing, the clock tree, scan shift and the
four-state check after reset pass with the figures in the table below.

Clean run of the release: ``make signoff SIGNOFF_FLAGS=--release TOOL_THREADS=8`` of commit
4190845 in a fresh clone beside the locked copy, with ``build/`` on an empty folder: 9,990 s,
exit 0. Every final DEF is byte for byte the working build's: the tile's (71a7b7a5...), the
block's (48dbdec0...) and the derivative's (f4118ac8...) as release 1.5's, and the patched
levels' (c7633ec3... and 056f429b...). Each level signed off at the release bars, one at a time,
with the own checks beside them:

.. code-block:: text

   SIGNOFF PASS ssbic_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS ssbic: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ssbic_i2: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ssbic_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS ssbic_i2_eco1: 31 passed; not applicable: antenna, rebuilt, faults
   own-checks: 0 of 5 levels failed

At both patched levels ``frozen`` passed 11 of 11, ``goals`` 8 of 8 (cells added, removed, moved
and resized 0; nets rerouted 30 and 28; power 302.94 and 156.95 mW) and ``record`` 20 of 20.
Later commits change only CI's part list (8fbdcdd, which does not touch ``make signoff``),
documents and records, and drop a step of ``make signoff`` that applied the patch to the copy of
the sources a second time (the patched level's synthesis already brings the copy up to date).

Against release 1.5
-------------------

.. list-table:: Figures of the patched levels against release 1.5's (sign-off runs above; own checks on the same layouts)
   :header-rows: 1

   * - figure
     - ``ssbic``
     - ``ssbic_eco1``
     - ``ssbic_i2``
     - ``ssbic_i2_eco1``
   * - setup at SS, func (ps)
     - 13.40
     - 13.22
     - 11.89
     - 11.96
   * - setup at SS, shift (ps)
     - 256.0
     - 255.4
     - 366.2
     - 366.4
   * - hold at FF, both modes (ps)
     - 11.29
     - 11.78
     - 13.95
     - 13.95
   * - clock skew, latency (sign-off, ps)
     - 34.2, 370.7
     - 34.2, 371.5
     - 16.3, 308.7
     - 16.3, 308.7
   * - wire length (um), vias
     - 427,111, 212,876
     - 427,401, 213,096
     - 246,447, 168,560
     - 246,651, 168,715
   * - power at TT, workload (mW)
     - 302.99
     - 302.94
     - 157.00
     - 156.95
   * - static drop, worst rail
     - 1.692%
     - 1.692%
     - 1.691%
     - 1.691%
   * - throughput (GSa/s)
     - 45.134
     - 45.134
     - 45.134
     - 45.134
   * - SLVT share of the top, own check
     - 2.3%
     - 2.3%
     - 3.0%
     - 3.0%
   * - block insertion, skew (own check, ps)
     - 429.9, 44.2
     - 429.9, 44.2
     - 362.8, 35.0
     - 362.8, 35.0
   * - flat timing: setup, hold, tile-input hold (ps)
     - 9.2, 8.0, 18.1
     - 9.2, 8.0, 18.2
     - 9.2, 8.0, 22.6
     - 9.2, 8.0, 22.6
   * - views against flat, largest difference (ps)
     - 1.4
     - 1.4
     - 1.3
     - 1.3

What moved, and why: the block's setup at SS fell 0.18 ps and its hold at FF rose 0.48 ps. The
worst hold path is the base's (``g_row[0].u_wrap.real_out[3]`` to ``real_out[16]``'s scan
input); the worst setup path is now ``u_commit_sync.level[1]`` to ``u_carrier.raw[248]``, which
was just behind the base's worst (a monitor path, 13.40 ps). Both launch from clocks that pass
the net of ``clkbuf_1_1_0_clk_tree_registers_out``, which rerouted nets now run beside: its load
rose from 34.00 to 35.39 fF at FF, and the clock there arrives 0.5 ps later, which helps the hold
of paths that launch under it and costs the setup of those that are captured elsewhere. The clock tree's cells and
wires are as they were. The derivative's figures move by 0.1 ps at most. Power falls 0.05 mW
because the patched workload run is 12,221 cycles where the frozen one was 13,419 (ten commits
where there were eleven), not because of the change. Outlines, chains, throughput and the
tile are unchanged.
