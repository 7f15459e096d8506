Tile power: breakdown and recovery
==================================

Release 1.3's tile (commit 37a4761) took 20.36 mW at TT on the workload that sign-off's power
check runs (``test=workload,seed=5,cycles=20000``), every word estimated and every clock gate
open. ``scripts/power_breakdown.py`` took that run's ``power/instances.tsv`` apart by group, kind,
threshold class and unit, each comb cell going to the unit of the registers that it feeds; the
parts add up to sign-off's figures to 0.1%.

.. code-block:: text

   Sign-off power: 20.36 mW on the run test=workload,seed=5,cycles=20000, mode func, corner TT.
   group                           cells  internal  switching  leakage   total       %
   clock tree and clock gates        182     0.885      0.636    0.000   1.521    7.47
   register clock pins (computed)   3225     0.000      1.068    0.000   1.068    5.24
   registers                        3225     7.772      1.095    0.002   8.869   43.57
   combinational logic             15492     3.958      4.911    0.031   8.901   43.72
     repair and port buffers        2903     0.936      1.286    0.008   2.230   10.96
   class             cells  % of logic cells   total      %
   RVT                9631             50.96  10.377  50.97
   LVT                5386             28.50   6.770  33.25
   SLVT               3882             20.54   3.211  15.77
   unit             cells  shared  internal  switching  leakage  total      %
   delay matching    2751     509     3.258      1.180    0.002  4.440  21.81
   Hilbert FIR       4925     405     2.174      2.092    0.019  4.285  21.05
   exchange          1719     790     1.793      0.934    0.004  2.731  13.42

The registers took 44% and their clock pins another 5%. The largest unit was the delay matching,
and within it the raw delay's 1,040 flops took 2.923 mW with 0.343 mW more for their clock pins,
because a shift register clocks every stage at every edge although each word only moves on.
SLVT cells took 15.8% of the power at 20.5% of the logic cells, and the kit's SLVT and LVT cells
spend about 30% and 8% more energy a transition than RVT ones (Liberty at TT). Leakage was 0.2%.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - layout
     - tile power (mW)
     - what it showed
   * - threshold recovery alone, the ECO stage again on release 1.3's routed tile
     - 2,074 SLVT and 3,092 LVT cells one class up, no cell moved, setup unchanged
     - 20.067
     - 1.4%, not enough alone
   * - rotating raw delay (specification, *Raw delay*) and threshold recovery, full flow
     - setup +4.0 ps, hold +5.8 ps
     - 17.636
     - 13.4%; the port registers' clock arrivals spread 10.9 ps, over the 10 ps of the tile
       budgets (``real_window`` early, ``power_window`` late, both behind stage gates)
   * - the same with the port registers' leaf buffers trimmed by threshold class (kept)
     - 4 of 43 leaf buffers changed class; spread 7.8 ps, setup +2.1 ps
     - 17.643
     - 13.3%, every sign-off check passes

The ECO's design repair, which split a wrap of the derivative's top (runs record top-19), was
limited to layouts with slew or capacitance violations in the same round; the tile had none, and
its layout did not change.

Result
------

.. code-block:: text

   signoff run signoff/ssbic_tile.toml --record
   PASS  mutants      2 of 2 items passed, 518 s
   PASS  power        3 of 3 items passed, 507 s
   PASS  ir           2 of 2 items passed, 540 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: synth_cells=15691 die_area_um2=3856.4 core_area_um2=3723.4 cell_area_um2=2862.8
            wire_length_um=78716 power_mw=17.643 period_ns=0.709 setup_slack_ns=0.002092
            hold_slack_ns=0.005791
   SIGNOFF PASS ssbic_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table:: The tile at release 1.3 and now, TT on the workload
   :header-rows: 1

   * - figure
     - release 1.3
     - now
   * - power (mW)
     - 20.358
     - 17.643 (-13.3%)
   * - clock tree and clock gates, register clock pins (mW)
     - 1.521, 1.068
     - 1.305, 0.783
   * - registers, logic, of which repair and port buffers (mW)
     - 8.869, 8.901, 2.230
     - 6.733, 8.823, 2.268
   * - internal, switching, leakage (mW)
     - 12.615, 7.709, 0.034
     - 10.399, 7.225, 0.020
   * - delay matching, Hilbert FIR, exchange (mW)
     - 4.440, 4.285, 2.731
     - 1.997, 4.166, 2.733
   * - squares and sum, gain, low-pass, clock tree (mW)
     - 2.278, 1.879, 1.307, 1.485
     - 2.237, 1.860, 1.302, 1.260
   * - SLVT share of the power, of the logic cells
     - 15.8%, 20.5%
     - 9.8%, 10.3%
   * - static drop VDD, VSS (limit 1%)
     - 0.36%, 0.39%
     - 0.368%, 0.332%
   * - setup at SS, hold (ps)
     - +6.9, +9.8
     - +2.1, +5.8
   * - placed cells, cell area (um2), synthesized cells
     - 18,899, 2,786.8, 15,989
     - 18,884, 2,862.8, 15,691
   * - flops, of them delay matching
     - 3,225, 1,366
     - 3,241, 1,382
   * - control mutants caught
     - 12 of 20
     - 14 of 20

The control draw now holds seven mutants of the raw delay's pointer and select register, and the
tile testbench catches all seven, because a wrong rotation moves the delay. The six survivors are
stage loads that ignore the bypass flags, of the kind that runs record tile-08 traced.
``make mutant-traces`` traced them on this tile (five model checker runs side by side, beside the
release's sign-off; it exits 1 because some questions stayed undecided, as it must):

.. code-block:: text

   mutant 92: rtl/ssbic_tile.sv:72: stage_load[12] stuck at 1
     free      difference dprove: undecided, 147.80 s; bmc3: difference at frame 16; replay: clean_out at frame 16
     scan_low  proved     pdr: proved, 19.16 s
   mutant 95: rtl/ssbic_tile.sv:72: 'flag[s-1] & flag[s]' stuck at 0 in '~(flag[s-1] & flag[s])'
     free      difference dprove: difference at frame 45; replay: west_sum_out at frame 45, east_sum_out at frame 45
     scan_low  undecided  pdr: undecided, exit -9; dprove: undecided, 756.04 s; bmc3: no difference in frames 0 to 8
   mutant 99: rtl/ssbic_tile.sv:72: flag[8] stuck at 0 in 'flag[s-1] & flag[s]'
     scan_low  difference pdr: undecided, exit -9; dprove: difference at frame 36; replay: west_sum_out at frame 36
     strap_0   proved     dprove: proved, 146.01 s
     strap_1   proved     dprove: proved, 131.01 s

Mutants 92, 95 and 97 differ at the ports only with ``scan_en`` raised in functional mode (92 is
proved equal with it low; for 95 and 97 neither a proof nor a difference was found with it low).
Mutants 99, 108 and 109 differ with ``scan_en`` low only when ``tile_first`` changes, and are
proved equal with it held at 0 or at 1. Neither case is one that the specification allows in
service, and the frozen testbench cannot reach them; signoff/pending lists each with what a test
would need, for the next release.

What is open
------------

* The project's utilization check fails: the cells fill 72.8% of the core after placement, over
  its 66% to 72%, and 69.0% at the floorplan against the 68% that sized the tile. The read
  multiplexer and clock gates of the raw delay added 47.5 um2 at synthesis. A 68% start needs a
  die of 62.56 um (3,914 um2), over the outline goal, so the tile keeps its outline; the row is in
  signoff/pending.
* Setup at SS is 2.1 ps, against 6.9 ps at release 1.3; the worst path is ``real_window`` to the
  Hilbert sum, which the trim's later clock on ``real_window`` shortened.
* Glitch power is not counted by sign-off, so the compressor trees' real power is higher than
  these figures.
