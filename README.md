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

Figures come from the runs named in the last column, whose records are in [runs/](runs/) and
whose table is [runs/README.rst](runs/README.rst). Tile figures are from the routed tile of the
flow of commit 7396205 and the RTL of commit b00073c. Block figures are from the routed top of
commit 0ae79a3 on the frozen RTL of commit 96fc835.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at SS 0.63 V 100 C, setup | 709 ps, 21 ps uncertainty, 5% OCV | tile +7.2 ps, block +41.8 ps | runs/tile-05, runs/top-10 |
| hold at SS, TT and FF | 8 ps uncertainty | tile +7.2 ps, block +3.7 ps | runs/tile-05, runs/top-10 |
| throughput | 45.1 GSa/s | 45.13 GSa/s (32 samples a cycle) | runs/top-10 |
| SLVT share per partition | at most 28% | tile 21.3%, top 9.2% | runs/tile-05, runs/ci |
| tile utilization at start | 68% | 67.9% at floorplan (74.4% routed) | runs/tile-04, runs/tile-05 |
| block aspect and channels | at most 1.2, at most 10 um | 1.04, channels 9.3 um and 9.0 um | runs/top-10, doc/floorplan.rst |
| aspect at 2 and 3 iterations | at most 1.2 | 1.19 and 1.19 | runs/top-01 |
| scan chains | at most 400 flops, inside a tile or the top | tile 10 chains of 322 to 323, top 10 chains of at most 311 | runs/tile-02, runs/top-05 |
| clock skew | 60 ps in a tile, 120 ps across the block | tile 12.8 ps, block 30.0 ps | runs/tile-04, own clock tree check |
| insertion delay | tile pin to flop 150 to 200 ps, block at most 650 ps | 150.4 to 160.5 ps in every tile instance, block 410.5 ps | own clock tree check on the top of commit 0ae79a3 |
| static IR drop | 3% a rail, 1% in the tile and 2% in the top | tile 0.44%, top 1.65% | runs/tile-04, runs/top-10 |
| delay-matching flops | under 1,500 bits a tile | 1,366 | runs/ci |
| flat timing across the hierarchy, SS TT FF, both modes | no negative slack | setup +2.7 ps, hold +5.9 ps, tile-input hold at least +10.3 ps | own flat timing check on the top of commit 0ae79a3 |
| tile-to-tile slack, models against flat timing | within 10 ps | 774 of 65,280 tile-input comparisons over 10 ps, up to 51.4 ps (miss) | runs/top-10 |
| size | about 300,000 placed cells | 16 x 18,688 + 19,569 = 318,577 | runs/tile-05, runs/top-10 |

The top holds 11,738 synthesized cells of its own against the planned 26,000. Nothing was added
to reach the estimate.

## Status

The tile signs off as `SIGNOFF OPEN`. Every check passes but the control mutants, whose ten
survivors are clock-gate enables that no port can show. The block's whole run passed 27 checks and
failed `crossings`, since listed and passing, and `levels`, which follows the tile's verdict. The
design is not signed off. Every open item stands in [signoff/pending](signoff/pending) with its
figure.

The RTL is frozen at commit 96fc835 (see doc/verification.rst), and coverage runs in CI from there
on.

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
