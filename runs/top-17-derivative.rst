Derivative at two iterations
============================

The derivative ``ssbic_i2`` is the top ``ssbic`` synthesized and laid out at ``SSBIC_ITERATIONS``
= 2 on release 1.2's tile, whose layout and views were reused unchanged (tile final DEF
871a3aa5...). The flow ran with ``make top-gds top-timing TOP_LEVEL=ssbic_i2`` at 6 threads a
step, from synthesis to the GDS in 6 min 12 s, and the whole sign-off with ``signoff run
signoff/ssbic_i2.toml --record`` in 26 min 39 s, on the commits from e965953 to 28bce56.

.. image:: ../doc/images/ssbic_i2_layout.png
   :alt: Routed derivative: eight tiles in two rows above the south strip, the empty height north

Where the spare height goes
---------------------------

The aspect limit asks for 90 um more than the strip and the two rows take. Both placements below
used the same netlist, die height and settings (``scripts/spare_height.tcl`` on each
``place.odb``, slow corner, placement parasitics). With the height in the strip, every path
between the pins, the strip and row 0 is stretched by it.

.. list-table::
   :header-rows: 1

   * - figure
     - in the strip (106.1 um)
     - north of the array (20.0 um strip)
   * - worst setup slack
     - 20.3 ps
     - 35.7 ps
   * - sample inputs to registers
     - 165.7 ps
     - 290.4 ps
   * - strip to row 0
     - 384.6 ps
     - 404.0 ps
   * - row 0 ``return_out`` to output registers
     - 407.2 ps
     - 474.0 ps
   * - output registers to ``out_data``
     - 112.4 ps
     - 136.5 ps
   * - half-perimeter wire
     - 279,298 um
     - 226,788 um
   * - top cells
     - 15,826
     - 15,104

The height went north. At three iterations the same rule gives 242.190 um with a 17.802 um gap
north of the array (``make top-place ITERATIONS=3``, placement only).

Figures
-------

.. list-table:: Derivative at two iterations, routed (sign-off and own checks)
   :header-rows: 1

   * - figure
     - limit or estimate
     - measured
   * - top's own synthesized cells
     - at most 48,000
     - 11,191 (sign-off's count; synthesis reports 11,199)
   * - placed cells
     - near 160,000 (specification)
     - 168,191: 8 tiles of 18,899 and 16,999 of the top's own
   * - outline
     - at most 70,400 um2, aspect at most 1.2
     - 288.144 x 243.270 um, 70,097 um2, aspect 1.184
   * - channels
     - at most 10 um
     - 9.180 and 9.036 um
   * - setup slack, func SS
     - 21 ps uncertainty, 5% derate
     - +28.0 ps (shift SS +372.2 ps)
   * - hold slack, worst of SS, TT and FF
     - 8 ps uncertainty
     - +15.7 ps (FF)
   * - flat timing across the hierarchy
     - no negative slack
     - setup +6.9 ps, hold +9.8 ps, tile-input hold +23.0 ps
   * - views against flat timing
     - within 10 ps
     - 0 of 61,248 comparisons over 10 ps, largest 2.1 ps
   * - tile pin to flop, every instance
     - 150 to 200 ps
     - 171.0 to 180.1 ps, at most 8.9 ps of skew in a tile
   * - skew across the block
     - at most 120 ps
     - 29.0 ps over 28,029 flops
   * - insertion
     - at most 650 ps
     - 355.8 ps
   * - static IR drop in the top, VDD and VSS
     - 2%
     - 1.878% and 1.996% (13.1 and 14.0 mV)
   * - SLVT share of the top
     - at most 28%
     - 10.3% of 16,999 cells
   * - power at TT, workload
     -
     - 179.19 mW: 8 tiles at 20.36 mW and the top's 16.32 mW
   * - throughput
     - at least 45.1 GSa/s
     - 45.134 GSa/s
   * - scan
     - chains of at most 400 flops
     - 90 chains shift, 173 to 323 flops; the top's 10 chains at most 279

.. code-block:: text

   signoff run signoff/ssbic_i2.toml --record
   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 93 s
   PASS  slack        36 of 36 items passed, 142 s
   PASS  bench        16 of 16 items passed, 310 s
   PASS  coverage     3 of 3 items passed, 416 s
   PASS  gatesim      24 of 24 items passed, 423 s
   PASS  rtl          7 of 7 items passed, 474 s
   PASS  power        4 of 4 items passed, 555 s
   PASS  lvs          7 of 7 items passed, 793 s
   PASS  mutants      2 of 2 items passed, 1012 s
   PASS  ir           2 of 2 items passed, 1029 s
   PASS  drc          3 of 3 items passed, 1592 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail ssbic_tile: build/signoff/ssbic_tile/report.json says OPEN [open: follows the tile's verdict ...]
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=179.19 period_ns=0.709 setup_slack_ns=0.027968 hold_slack_ns=0.015711
            ... throughput_gsps=45.134
   SIGNOFF OPEN ssbic_i2 (not signed off): 28 passed; open: levels

The own checks ran on the same layouts with the commands of ``make own-checks-level
TOP_LEVEL=ssbic_i2``:

.. code-block:: text

   PASS outline: 288.144 x 243.270 um, aspect 1.184
   PASS macros: 8 tiles at R0 in 2 rows, widest channel 9.180 um
   PASS scan_chains: 10 chains of own flops, longest 279, 80 through tiles (8 on clk, 2 on ring_clk)
   PASS slvt_share: 10.3% of 16999 cells in ssbic (1750 SLVT)
   PASS block_insertion: 355.8 ps from the clk pin at most
   PASS block_skew: 29.0 ps over 28029 flops
   PASS tile_insertion: 8 tiles, 171.0 to 180.1 ps from their pins, skew at most 8.9 ps
   PASS flat_parasitics: 26958 drivers across tile pins see at least their tiles' nets, 48 nets driven by ports or tie cells not judged
   PASS flat_setup: worst 6.9 ps (func SS)
   PASS flat_hold: worst 9.8 ps (func FF)
   PASS tile_input_hold: worst 23.0 ps at g_row[0].g_col[3].u_tile/raw_in[19], func FF, without reconvergence credit
   PASS model_agreement: 61248 comparisons at tile pins, 0 over 10 ps, largest 2.1 ps
   PASS scan_shift: 90 chains shift, 173 to 323 flops
   PASS xcheck: out_valid, ring_out_valid and ring_out_data known in every cycle after reset

The final netlist is also proved equal to the RTL at two iterations by the equivalence part of CI
(``make ci-equiv-ssbic_i2``, 17 s, exit 0).

Static drop
-----------

The worst drop arises at the tiles' nodes, where sign-off draws each tile's current: on VSS at
``g_row[0].g_col[1]`` (14.0 mV, 1.996%), and on VDD at ``g_row[1].g_col[2]`` (13.1 mV, 1.878%).
The top's own cells see at most 0.52% on either rail, and the empty area north of the array at
most 0.10%. These are the figures of the same tiles at four iterations (runs record
top-16), so the drop is set by the grid between the bumps and each tile and not by the number of
rows. The bump grid was placed three more ways, each written with ``scripts/bump_sources.py
--first X,Y --first-rail RAIL`` and judged by ``signoff run --only ir`` with that file in place of
``signoff/ssbic_i2_bumps.toml``:

.. list-table::
   :header-rows: 1

   * - first bump
     - bumps a rail
     - VDD
     - VSS
   * - VDD at (19, 10) um (kept)
     - 55
     - 1.878%
     - 1.996%
   * - VSS at (19, 10) um
     - 55
     - 1.895%
     - 2.003% (fails)
   * - VDD at (9, 10) um
     - 55
     - 1.888%
     - 1.998%
   * - VDD at (31.5, 10) um
     - 50
     - 1.888%
     - 2.035% (fails)

The kept grid has the lowest drop, 0.004 points under the top's 2% on VSS.

Four-iteration block
--------------------

The define replaced the parameter override in synthesis, and the top's flow settings gained the
spare-height rule. Both levels were therefore synthesized again: the tile's netlist came out
unchanged, so its layout stages were not run again, and the top was laid out again because its
settings had changed. Both final DEFs came out byte for byte those of release 1.2 (tile 871a3aa5..., block
76e554fe...), and the block's whole sign-off on them is ``SIGNOFF OPEN`` on ``levels`` alone, as
before. The block testbench's ``gaps`` run now ends with eight gain steps at every iteration
count. At four iterations the 12 runs pass with the same figures, and coverage and mutants are
unchanged (doc/verification.rst, *Two iterations*).

Not run or open
---------------

* ``levels`` follows the tile's open mutant row (``ssbic_i2:levels`` in signoff/pending), so the
  derivative is not signed off.
* The model's own check (``ssbic_model_check``) runs at four iterations only. It passed at two in a
  scratch copy.
* The ``commits`` run cannot place commits that change only the absent rows by the output words,
  since they change none, so its lines on bypass spans of rows 2 and 3 carry no information at two
  iterations.
* Three iterations were taken through placement only.
