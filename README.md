# Lomnice-SSBIC

Lomnice-SSBIC is the signal-signal beat interference canceller of a four-wavelength
direct-detection receiver DSP. It takes 32 unsigned 8-bit photocurrent samples per cycle
(45.1 GSa/s at 1.41 GHz), subtracts the carrier, runs four cancellation iterations (gain, 15-tap
Hilbert FIR, square sum, 5-tap low-pass, subtraction) and returns 32 signed 10-bit samples per
cycle. It is hardened in ASAP7 as one tile (`ssbic_tile`, one iteration for 8 lanes) placed 16
times in a 4 by 4 array, plus the top (`ssbic`) with the sample interface, the monitor, the
configuration ring node and the clock tree. No macros are used. The derivative `ssbic_i2` is the
same top at two iterations, with eight instances of the same tile in a 4 by 2 array and the same
45.1 GSa/s; it is built and signed off as a level of its own.

![Routed block: 16 tiles above the south strip, with the top's cells, wires and clock tree](doc/images/ssbic_layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the floorplan and clocking are derived in
[doc/floorplan.rst](doc/floorplan.rst) and [doc/tile_budgets.rst](doc/tile_budgets.rst), and the
notes for placing the block on a chip are in [doc/integration.rst](doc/integration.rst).

## Release 1.4

**Every level is signed off.** The tile, the four-iteration block and the two-iteration
derivative each end their whole sign-off with `SIGNOFF PASS`, and `signoff run --release` passes
at all three levels (runs/top-20-release-1-4.rst). Release 1.4 recovers power at its causes: the
tile's raw delay, a shift register that clocked 1,040 flops at every edge, became a rotating
buffer of twelve clock-gated entries with the same ports in every cycle (doc/specification.rst,
*Raw delay*), and the ECO stage steps logic up a threshold class where setup allows. The tile
fell from 20.36 to 17.64 mW, the block from 346.9 to 303.2 mW and the derivative from 179.2 to
157.8 mW, each under its goal, and the top's static drop from 1.996% to 1.733% at four
iterations and to 1.733% at two, without a change to the grid (runs/tile-09-power.rst,
runs/top-19-power.rst). The tile's control mutants now pass, 14 of 20, because the seven drawn in
the raw delay's new control are all caught; the six survivors are listed in
[signoff/pending](signoff/pending) for the next release, since the testbench is frozen.

Open: the project's own utilization check of the tile fails, 72.8% placed against its 66% to
72%, because the raw delay's multiplexer and clock gates added 2% of cell area to a tile whose
outline stays at 62.1 um; it is listed in signoff/pending. Setup margins are thinner than at
release 1.3: 2.1 ps in the tile, 6.4 ps in the block and 11.9 ps in the derivative. The
release commit is a7059e4: `make signoff` in a clean checkout of it, beside the locked limits and
in an empty build folder, rebuilt all three levels from RTL, signed them off and ran the own
checks in 9,136 s with exit 0. [doc/release.rst](doc/release.rst) gives each release's contents,
commit and verdicts. The records are in [runs/](runs/) and their table is
[runs/README.rst](runs/README.rst).

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at SS 0.63 V 100 C, setup, both modes | 709 ps, 21 ps uncertainty, 5% OCV | tile +2.1 ps, block +6.4 ps | runs/top-20-release-1-4, a7059e4 |
| hold at SS, TT and FF | 8 ps uncertainty | tile +5.8 ps, block +11.1 ps | runs/top-20-release-1-4, a7059e4 |
| flat timing across the hierarchy, SS TT FF, both modes | no negative slack | setup +2.1 ps, hold +5.8 ps, tile-input hold +25.6 ps | runs/top-20-release-1-4, a7059e4 (own check) |
| tile-to-tile slack, views against flat timing | within 10 ps | 126,336 comparisons at SS, TT and FF in both modes, none over 10 ps, largest 1.9 ps | runs/top-20-release-1-4, a7059e4 (own check) |
| throughput | 45.1 GSa/s | 45.13 GSa/s (32 samples a cycle) | runs/top-20-release-1-4, a7059e4 |
| SLVT share per partition | at most 28% | tile 10.3%, top 2.0% | runs/top-20-release-1-4, a7059e4 (own check) |
| tile utilization at start | 68% | 69.0% at the floorplan, 72.8% placed (76.9% routed); open, in signoff/pending | runs/top-20-release-1-4, a7059e4 |
| tile outline (goal) | at most 4,000 um2 (63.25 um square, 68% start with spare cells) | 3,856 um2 (62.1 um square) | runs/top-20-release-1-4, a7059e4 |
| block aspect, outline (goal) and channels | aspect at most 1.2, 90,700 um2, channels at most 10 um | 1.04, 86,357 um2 (288.1 x 299.7 um), channels 9.18 and 9.04 um | runs/top-20-release-1-4, a7059e4 |
| aspect at 2 and 3 iterations | at most 1.2 | 1.184 routed (`ssbic_i2`), 1.190 at placement | runs/top-17-derivative, 28bce56 |
| scan | full scan, chains of at most 400 flops inside a tile or the top | every flop scanned; tile 10 chains of 324 to 325, top 10 chains of at most 311; all 170 chains shift | runs/top-20-release-1-4, a7059e4 (own checks) |
| clock skew | 60 ps in a tile, 120 ps across the block | tile 14.1 ps alone and at most 14.1 ps in every instance, port registers within 7.8 ps, block 35.0 ps | runs/top-20-release-1-4, a7059e4 (own check) |
| insertion delay at SS | tile pin to flop 150 to 200 ps in every instance, block at most 650 ps | 175.0 to 189.2 ps in every tile instance (183.5 to 197.5 ps for the tile alone), block 428.7 ps at most | runs/top-20-release-1-4, a7059e4 (own check) |
| static IR drop, fed at the assumed bumps | 3% a rail: 1% in the tile, 2% in the top; release goal 1.90% in the top | tile 0.368% (VDD; VSS 0.332%), top 1.733% (VSS; VDD 1.635%); release 1.3: 1.996% (estimate: rests on the bump grid) | runs/top-20-release-1-4, a7059e4 |
| tile power at TT, its workload (goal) | at most 18.32 mW | 17.64 mW; release 1.3: 20.36 mW | runs/top-20-release-1-4, a7059e4 |
| block power at TT, workload (goal) | at most 312.2 mW | 303.2 mW (16 tiles at 17.64 mW and 20.9 mW of the top); release 1.3: 346.9 mW | runs/top-20-release-1-4, a7059e4 |
| delay-matching flops | under 1,500 bits a tile | 1,382 | runs/top-20-release-1-4, a7059e4 (own check) |
| size | about 300,000 placed cells | 16 x 18,884 + 20,645 = 322,789 | runs/top-20-release-1-4, a7059e4 |

The top holds 11,780 synthesized cells of its own against the planned 26,000. Nothing was added
to reach the estimate.

### Derivative at two iterations (`ssbic_i2`)

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at SS, setup, both modes | 709 ps, 21 ps uncertainty, 5% OCV | +11.9 ps | runs/top-20-release-1-4, a7059e4 |
| hold at SS, TT and FF | 8 ps uncertainty | +14.7 ps | runs/top-20-release-1-4, a7059e4 |
| flat timing across the hierarchy, SS TT FF, both modes | no negative slack | setup +2.1 ps, hold +5.8 ps, tile-input hold +17.2 ps | runs/top-20-release-1-4, a7059e4 (own check) |
| tile-to-tile slack, views against flat timing | within 10 ps | 61,248 comparisons, none over 10 ps, largest 2.0 ps | runs/top-20-release-1-4, a7059e4 (own check) |
| throughput | 45.1 GSa/s | 45.13 GSa/s | runs/top-20-release-1-4, a7059e4 |
| top's own synthesized cells | at most 48,000 | 11,214 | runs/top-20-release-1-4, a7059e4 |
| SLVT share of the top | at most 28% | 2.2% | runs/top-20-release-1-4, a7059e4 (own check) |
| outline (goal), aspect and channels | 72,700 um2, aspect at most 1.2, channels at most 10 um | 70,097 um2 (288.144 x 243.270 um), 1.184, 9.18 and 9.04 um | runs/top-20-release-1-4, a7059e4 |
| scan | chains of at most 400 flops | 80 tile chains and 10 of the top (at most 279), all 90 shift | runs/top-20-release-1-4, a7059e4 (own checks) |
| clock skew | 60 ps in a tile, 120 ps across the block | at most 14.1 ps in every tile instance, block 36.3 ps | runs/top-20-release-1-4, a7059e4 (own check) |
| insertion delay at SS | tile pin to flop 150 to 200 ps in every instance, block at most 650 ps | 175.0 to 189.2 ps in every tile, block 364.9 ps | runs/top-20-release-1-4, a7059e4 (own check) |
| static IR drop in the top, at its own bump grid | 2%; release goal 1.90% | 1.733% (VSS; VDD 1.628%); release 1.3: 1.996% | runs/top-20-release-1-4, a7059e4 |
| power at TT, workload (goal) | at most 161.3 mW | 157.8 mW (8 tiles at 17.64 mW and 16.7 mW of the top); release 1.3: 179.2 mW | runs/top-20-release-1-4, a7059e4 |
| size | near 160,000 placed cells | 8 x 18,884 + 17,347 = 168,419 | runs/top-20-release-1-4, a7059e4 |

## Hand-off views

`make views` builds the views of every level from their final databases into
`build/views/ssbic_tile/`, `build/views/ssbic/` and `build/views/ssbic_i2/`, after whatever is out
of date. The derivative's files keep the module's name, `ssbic`. What each view
models and leaves out is in [doc/integration.rst](doc/integration.rst).

| view | files (`NAME` is `ssbic` or `ssbic_tile`) |
| --- | --- |
| GDS | `NAME.gds`, the block's with the tiles merged in |
| LEF | `NAME.lef` |
| gate-level netlist | `NAME.v` |
| SPEF at SS, TT and FF | `NAME_slow.spef`, `NAME_typical.spef`, `NAME_fast.spef` (one extraction; the kit has one set of rules) |
| SDC | `NAME_func.sdc`, `NAME_shift.sdc` |
| pin order | `NAME_pins.csv`, every pin with its edge, layer, position and lane |
| Liberty at SS, TT and FF | `NAME_slow.lib`, `NAME_typical.lib`, `NAME_fast.lib` |

## Not run

* Sign-off of the block at 3 iterations: that size was taken through placement only.
* The lock check where no locked copy stands beside the checkout, as in CI's clone: it is then not
  applicable. A clean checkout beside the locked copy passes it (3 of 3 at each
  level, the testbench's copy included).
* The mutant traces in CI: `make mutant-traces` takes about 30 minutes after a whole sign-off of
  the tile. On this release's six survivors it left mutants 95 and 97 undecided with `scan_en`
  held low (no difference in 8 and 14 frames); the others differ only with `scan_en` high or a
  changing `tile_first` (runs/tile-09-power.rst).
* Glitch power: sign-off's activity comes from a simulation without cell delays.
* Timing with on-chip variation beyond the 5% derate, noise, electromigration and any check of
  the chip around the block. The IR figures rest on the bump grid that the floorplan document
  assumes.

## Building and testing

You need the installed ASAP7 flow, the EDA tools named in [tools/README.rst](tools/README.rst),
and the `signoff` command, which is the project's sign-off. Only its `SIGNOFF PASS` signs a level
off.

| command | what it does |
| --- | --- |
| `make ci` | the test command (CI runs it through `.ci/run` in an empty build folder): sign-off of lock, design, bench, mutants and coverage at every level, every flow at full size through routing and the ECO, early sign-off, equivalence of every final netlist, and the project's own floorplan and SLVT checks |
| `make signoff` | every level from RTL to GDS, the whole sign-off of the tile and then of each block level, and the project's own checks |
| `make views` | the hand-off views of every level |
| `make tile`, `make top-gds` | one level's flow (`TOP_LEVEL=ssbic_i2` for the derivative) |
| `make own-checks` | the project's own checks on the final layouts |
| `make power-breakdown` | each level's power by group, kind, threshold class and unit, and the blocks' drop maps, from their last whole sign-off (runs/tile-09-power.rst) |
| `make mutant-traces` | counterexample traces of the tile's surviving mutants, after `make signoff` (runs/tile-08-mutant-traces.rst) |
| `make view-parting` | the tables of tile views against flat timing, pin by pin, on the final layouts (runs/top-15-view-parting.rst) |
| `tb/run_bench.sh` | the 12 block testbench runs on the RTL (`ITERATIONS=2` for the derivative) |

In a working checkout, put `build/` on a link to a folder under `/var/cache`; a stage is redone
only when the content of its inputs changes.
