# Lomnice-SSBIC

Lomnice-SSBIC is the signal-signal beat interference canceller of a four-wavelength
direct-detection receiver DSP. It takes 32 unsigned 8-bit photocurrent samples per cycle
(45.1 GSa/s at 1.41 GHz), subtracts the carrier, runs four cancellation iterations (gain, 15-tap
Hilbert FIR, square sum, 5-tap low-pass, subtraction) and returns 32 signed 10-bit samples per
cycle. It is hardened in ASAP7 as one tile (`ssbic_tile`, one iteration for 8 lanes) placed 16
times in a 4 by 4 array, plus the top (`ssbic`) with the sample interface, the monitor, the
configuration ring node and the clock tree. No macros are used.

![Routed block: 16 tiles above the south strip](doc/images/ssbic_layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), and the floorplan and clocking are derived in
[doc/floorplan.rst](doc/floorplan.rst) and [doc/tile_budgets.rst](doc/tile_budgets.rst).

## Targets and results

Figures come from the runs named in the last column, whose records are in [runs/](runs/).
"Tile" figures are from the routed tile of commit 7396205, "block" figures from the routed top.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock, SS 0.63 V 100 C, setup | 709 ps, 21 ps uncertainty, 5% OCV | tile +7.2 ps; block own paths +26.3 ps | runs/tile-05, runs/top-08 |
| hold at SS, TT and FF | 8 ps uncertainty | tile +7.2 ps; block own paths +5.5 ps | runs/tile-05, runs/top-08 |
| throughput | 45.1 GSa/s | 32 samples per cycle at 709 ps: 45.1 GSa/s | tile sign-off bench figure |
| SLVT share per partition | at most 28% | tile 21.3%, top 8.5% | runs/tile-05, runs/top-07 |
| tile utilization at start | 68% | 67.9% at floorplan, 74.4% routed | runs/tile-04, runs/tile-05 |
| block aspect, channels | at most 1.2, at most 10 um | 1.04; 9.3 um across, 9.0 um upward | runs/top-01, doc/floorplan.rst |
| aspect at 2 and 3 iterations | at most 1.2 | 1.19 and 1.19 | runs/top-01 |
| scan chains | at most 400 flops, inside a tile or the top | tile 10 chains of 322 to 323; top 10 chains, longest 311 | runs/tile-02, runs/top-05 |
| clock skew | 60 ps in a tile, 120 ps across the block | tile 12.8 ps; block 29 ps | tile sign-off, runs/top-09 |
| insertion delay | tile pin to flop 150 to 200 ps; block at most 650 ps | tile alone 157 to 166 ps at SS; in the block 143.5 to 154.7 ps (miss); block 410 ps | runs/tile-05, doc/checks.rst, runs/top-09 |
| static IR drop | 3% a rail: 1% tile, 2% top | tile 0.44% (sign-off); top 1.6% (flow estimate) | runs/tile-04, runs/top-02 |
| delay-matching flops | under 1,500 bits a tile | 1,366 | scripts/count_delay_bits.py |
| size | about 300,000 placed cells | 16 x 18,688 + 19,569 = 318,577 | runs/tile-05, runs/top-09 |

The top holds about 12,000 synthesized cells of its own against the planned 26,000. Nothing was
added to reach the estimate.

## Status

The tile signs off as `SIGNOFF OPEN`: every check passes but the control mutants, whose ten
survivors are clock-gate enables that no port can show (signoff/pending). The top is routed to a
merged GDS with its timing groups passing; its whole sign-off run and flat timing are in
[runs/](runs/). The design is not signed off. Open items, each with its figure, are listed in
[signoff/pending](signoff/pending).

The RTL is frozen at commit 96fc835 (see doc/verification.rst); coverage runs in CI from there on.

## Building and testing

You need the installed ASAP7 flow, the EDA tools named in [tools/README.rst](tools/README.rst),
and the `signoff` command, which is the project's sign-off.

| command | what it does |
| --- | --- |
| `make ci` | the test command: sign-off of lock, design, bench and mutants at both levels, the flow at full size through routing, early sign-off, equivalence and the project's own checks |
| `make tile` | the tile from RTL to GDS, LEF and Liberty at SS, TT and FF |
| `make top-gds` | the block on the tile's views, to a merged GDS |
| `tb/run_bench.sh` | the 12 testbench runs on the RTL |

Put `build/` on a link to a folder under `/var/cache`; stages are redone only when the content
of their inputs changes. CI runs `.ci/run`, which calls `make ci`.
