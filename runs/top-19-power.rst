Block power and static drop on the recovered tile
=================================================

At release 1.3 (commit 37a4761) the four-iteration block took 346.9 mW at TT on its workload and
the derivative 179.2 mW. ``scripts/power_breakdown.py`` took both sign-off runs apart, with each
tile as a macro at its own run's 20.36 mW:

.. code-block:: text

   ssbic, release 1.3                 cells  internal  switching  leakage    total       %
   clock tree and clock gates           206     1.069      0.906    0.001    1.975    0.57
   register clock pins (computed)      2851     0.000      0.827    0.000    0.827    0.24
   registers                           2851     5.734      0.807    0.001    6.542    1.89
   combinational logic                18293     4.276      7.483    0.017   11.777    3.40
     repair and port buffers           9066     2.781      5.220    0.007    8.008    2.31
   tiles (macros)                        16         -          -        -  325.735   93.91
   unit                               cells  shared  internal  switching  leakage    total
   monitor                             5935     675     3.354      2.515    0.008    5.877
   future wrap                         1748       0     0.621      1.922    0.003    2.545
   row controls and wraps              1985     109     1.216      1.190    0.001    2.407
   carrier subtraction                 2666     437     1.497      0.895    0.004    2.396
   history wrap                        1206       0     0.475      1.353    0.000    1.827

The tiles took 94% of the block and 91% of the derivative, so the tile decided both targets
(runs/tile-09-power.rst). Of the top's own 21.1 mW, the repeaters of the two wraps took 4.4 mW,
mostly in switching their 240 um of wire, which the ring's topology fixes; 2,088 of the top's
2,822 hold buffers sit at the sample inputs and the carrier registers, where the register branch's
latency and the slow and fast corners both bind. The register branch's delay buffers took
0.01 mW.

The drop map showed where the top's drop arises: every bin of 8 x 8 that holds a tile's centre
read 1.5 to 2.0%, and every other bin under 0.6%, at both sizes:

.. code-block:: text

   ssbic, release 1.3, VSS, worst drop per bin in % of 0.7 V, north at the top
    0.559 1.635 1.752 0.315 1.650 0.382 1.603 0.546
    0.546 0.424 0.571 0.238 0.256 0.368 0.352 0.529
    0.417 1.617 1.763 0.361 1.714 0.329 1.637 0.451
    0.305 0.233 0.245 0.306 0.311 0.212 0.200 0.351
    0.464 1.589 1.728 0.397 1.678 0.375 1.593 0.465
    0.404 0.349 0.329 0.302 0.322 0.296 0.335 0.408
    0.506 1.855 1.996 0.476 1.942 0.595 1.863 0.512
    0.262 0.415 0.436 0.437 0.389 0.341 0.348 0.287
   Worst at tile instances: 13.971 mV (1.996%) at g_row[0].g_col[1].u_tile (107.568, 51.066)
   Worst at top's own cells: 4.857 mV (0.694%) at clkbuf_4_2__f_clk_tree_registers_out

   ssbic_i2, release 1.3: VSS 1.996% at g_row[0].g_col[1].u_tile, VDD 1.878% at
   g_row[1].g_col[2].u_tile, top's own cells at most 0.519%

Sign-off draws each tile's current at one node, its centre, so the drop there scales with the
tile's power, and the grid over the tiles was left as it is.

ECO on the derivative
---------------------

The first layout of the derivative on the new tile failed setup at SS by 13.4 ps, on the future
wrap (``g_row[0].g_col[0].u_tile/west_real_out[40]`` to column 3's ``east_real_in[40]``). At
routing the path had 134.6 ps of slack, through a BUFx16f that routing had sized for the wire; the
ECO's design repair, run although sign-off found no slew or capacitance violation, had replaced it
by a BUFx2 and three wire-length buffers. The ECO now runs design repair only where such
violations exist, and the derivative's setup is +11.9 ps.

.. code-block:: text

   route:  load_slew19761/Y (BUFx16f_ASAP7_75t_R)   22.39 fF  44.22 ps ...   134.56   slack (MET)
   eco:    load_slew19761/Y (BUFx2_ASAP7_75t_L)      0.54 fF  27.33 ps
           max_length26257/Y, max_length26312/Y, max_length26258/Y ...      -13.44   slack (VIOLATED)

Threshold recovery in the ECO took 1,168 cells from SLVT and 2,586 from LVT at the four-iteration
top, and 1,406 and 2,739 at the derivative; the tops' SLVT shares fell to 2.0% and 2.2%.

Four iterations
---------------

.. code-block:: text

   signoff run signoff/ssbic.toml --record
   PASS  power        4 of 4 items passed, 425 s
   PASS  ir           2 of 2 items passed, 700 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... synth_cells=11780 die_area_um2=86357 cell_area_um2=2741.2 power_mw=303.17
            period_ns=0.709 setup_slack_ns=0.006441 hold_slack_ns=0.011129 throughput_gsps=45.134
   SIGNOFF PASS ssbic: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: The four-iteration block at release 1.3 and now, TT on the workload
   :header-rows: 1

   * - figure
     - release 1.3
     - now
   * - power (mW)
     - 346.856
     - 303.172 (-12.6%)
   * - tiles, top's own cells (mW)
     - 325.735, 21.121
     - 282.291, 20.881
   * - top: clock tree, register clock pins, registers (mW)
     - 1.975, 0.827, 6.542
     - 1.844, 0.827, 6.550
   * - top: logic, of which repair and port buffers (mW)
     - 11.777, 8.008
     - 11.660, 8.004
   * - top: monitor, future wrap, row controls and wraps, carrier subtraction (mW)
     - 5.877, 2.545, 2.407, 2.396
     - 5.777, 2.802, 2.525, 2.198
   * - static drop VSS, VDD (top's limit 2%)
     - 1.996%, 1.886%
     - 1.733%, 1.635%
   * - worst drop at the top's own cells
     - 0.694%
     - 0.499%
   * - setup at SS, hold (ps)
     - +29.9, +13.8
     - +6.4, +11.1
   * - SLVT share of the top's cells
     - 8.6%
     - 2.0%
   * - top's placed cells, cell area (um2), synthesized cells
     - 21,350, 2,763.5, 11,795
     - 20,645, 2,741.2, 11,780
   * - placed cells of the block
     - 323,734
     - 322,789
   * - clock: insertion, skew, tile pin to flop (flat)
     - 431.2 ps, 37.8 ps, 171.0 to 180.1 ps
     - 428.7 ps, 35.0 ps, 175.0 to 189.2 ps

The worst drop stays at the tile in row 0, column 1, 0.27 points lower, as the tile's 13% less
power predicts. Setup fell from +29.9 to +6.4 ps: the top's threshold recovery stops at 10 ps of
slack as the layout tool times it, and the worst path is the future wrap of row 0
(``west_sum_out[18]`` of column 0 to ``east_sum_in[18]`` of column 3).

Two iterations
--------------

.. code-block:: text

   signoff run signoff/ssbic_i2.toml --record
   PASS  power        4 of 4 items passed, 412 s
   PASS  ir           2 of 2 items passed, 907 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... synth_cells=11214 die_area_um2=70097 cell_area_um2=2395.2 power_mw=157.82
            period_ns=0.709 setup_slack_ns=0.011934 hold_slack_ns=0.014673 throughput_gsps=45.134
   SIGNOFF PASS ssbic_i2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: The derivative at release 1.3 and now, TT on the workload
   :header-rows: 1

   * - figure
     - release 1.3
     - now
   * - power (mW)
     - 179.190
     - 157.821 (-11.9%)
   * - tiles, top's own cells (mW)
     - 162.868, 16.322
     - 141.145, 16.676
   * - top: clock tree, register clock pins, registers (mW)
     - 1.283, 0.743, 5.963
     - 1.406, 0.743, 5.964
   * - top: logic, of which repair and port buffers (mW)
     - 8.335, 4.734
     - 8.563, 4.804
   * - static drop VSS, VDD (top's limit 2%)
     - 1.996%, 1.878%
     - 1.733%, 1.628%
   * - worst drop at the top's own cells
     - 0.519%
     - 0.638% (VDD, at a leaf buffer of the register branch)
   * - setup at SS, hold (ps)
     - +28.0, +15.7
     - +11.9, +14.7
   * - SLVT share of the top's cells
     - 10.3%
     - 2.2%
   * - top's placed cells, cell area (um2), synthesized cells
     - 16,999, 2,328.7, 11,191
     - 17,347, 2,395.2, 11,214
   * - clock: insertion, skew, tile pin to flop (flat)
     - 355.8 ps, 29.0 ps, 171.0 to 180.1 ps
     - 364.9 ps, 36.3 ps, 175.0 to 189.2 ps

The top's own cells take 0.35 mW more than at release 1.3, 0.12 mW in the clock tree and
0.23 mW in logic; the cause was not taken apart further. The tiles' 21.7 mW less outweighs it.

Own checks of both levels pass (``make own-checks``: 0 of 3 levels failed, the tile's utilization
as listed): flat setup +2.1 ps and hold +5.8 ps at both sizes, tile-input hold +25.6 ps at four
iterations and +17.2 ps at two, and the views agree with flat timing to within 1.9 and 2.0 ps
(126,336 and 61,248 comparisons).
