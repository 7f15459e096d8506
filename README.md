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

## Release 1.3

**The design is not signed off; no level is.** All three levels route cleanly and meet timing at
every corner and mode, and every check of the sign-off command passes but one: the tile's control
mutants, 12 of 20 caught by the tile testbench against 14. The check's proofs find a difference
for all eight survivors; traced, five differ only when the strap `tile_first` changes, and three
differ with `scan_en` high in functional mode (one proved equal with it low, two undecided), so
none is a case that the specification allows (runs/tile-08-mutant-traces.rst). The check would set
aside the three that need `scan_en`, but its second analysis stops at an 11 s CPU limit that
`patience` does not raise, so the row in [signoff/pending](signoff/pending) starts with `tool:` and
`make mutant-traces` stands in. The tile's whole run is therefore `SIGNOFF OPEN`, and both block
levels are `SIGNOFF OPEN` on `levels` alone, which follows the tile's verdict and is listed for
each; `signoff run --release` fails at all three levels on the same items. Every own check of the
project passes at every level.

Release 1.3 adds the derivative `ssbic_i2`: the top at `SSBIC_ITERATIONS` = 2, one project define
that sets the RTL's default, the testbench's count and synthesis, on release 1.2's tile, whose
layout and views are reused byte for byte. Its spare height lies north of the array, where it
stretches no path between the strip and the tiles, and its bump grid reaches the north edge
(doc/floorplan.rst, *Derivative at two iterations*). Its top's static drop is 1.996% on VSS, as at
four iterations: it arises at the row-0 tiles' nodes, below the bumps, and three other placings of
the bump grid gave no lower figure (runs/top-17-derivative.rst). The four-iteration layouts are
byte for byte those of release 1.2. The release commit is 37a4761: `make signoff` in a clean
checkout of it, beside the locked limits and in an empty build folder, rebuilt all three levels
from RTL, signed them off and ran the own checks in 7,812 s with exit 0
(runs/top-18-release-1-3.rst). [doc/release.rst](doc/release.rst) gives each
release's contents, commit and verdicts. The records are in [runs/](runs/) and their table is
[runs/README.rst](runs/README.rst).

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at SS 0.63 V 100 C, setup, both modes | 709 ps, 21 ps uncertainty, 5% OCV | tile +6.9 ps, block +29.9 ps | runs/top-18-release-1-3, 37a4761 |
| hold at SS, TT and FF | 8 ps uncertainty | tile +9.8 ps, block +13.8 ps | runs/top-18-release-1-3, 37a4761 |
| flat timing across the hierarchy, SS TT FF, both modes | no negative slack | setup +6.9 ps, hold +9.7 ps, tile-input hold +17.9 ps | runs/top-18-release-1-3, 37a4761 (own check) |
| tile-to-tile slack, views against flat timing | within 10 ps | 126,336 comparisons at SS, TT and FF in both modes, none over 10 ps, largest 3.0 ps | runs/top-18-release-1-3, 37a4761 (own check; pin by pin in runs/top-15-view-parting) |
| throughput | 45.1 GSa/s | 45.13 GSa/s (32 samples a cycle) | runs/top-18-release-1-3, 37a4761 |
| SLVT share per partition | at most 28% | tile 20.5%, top 8.6% | runs/top-18-release-1-3, 37a4761 (own check) |
| tile utilization at start | 68% | 67.7% at the floorplan (74.8% routed) | runs/top-18-release-1-3, 37a4761 |
| tile outline (goal) | at most 3,900 um2 | 3,856 um2 (62.1 um square) | runs/top-18-release-1-3, 37a4761 |
| block aspect, outline (goal) and channels | aspect at most 1.2, 88,000 um2, channels at most 10 um | 1.04, 86,357 um2 (288.1 x 299.7 um), channels 9.18 and 9.04 um | runs/top-18-release-1-3, 37a4761 |
| aspect at 2 and 3 iterations | at most 1.2 | 1.184 routed (`ssbic_i2`), 1.190 at placement | runs/top-17-derivative, 28bce56 |
| scan | full scan, chains of at most 400 flops inside a tile or the top | every flop scanned; tile 10 chains of 322 to 323, top 10 chains of at most 311; all 170 chains shift | runs/top-18-release-1-3, 37a4761 (own checks) |
| clock skew | 60 ps in a tile, 120 ps across the block | tile 8.9 ps alone and at most 8.9 ps in every instance, block 37.8 ps | runs/top-18-release-1-3, 37a4761 (own check) |
| insertion delay at SS | tile pin to flop 150 to 200 ps in every instance, block at most 650 ps | 171.0 to 180.1 ps in every tile instance (179.7 to 188.7 ps for the tile alone), block 431.2 ps at most | runs/top-18-release-1-3, 37a4761 (own check) |
| static IR drop, fed at the assumed bumps | 3% a rail: 1% in the tile, 2% in the top | tile 0.39% (VSS; VDD 0.36%), top 1.996% (VSS; VDD 1.886%), 0.004 points under the top's 2% (estimate: rests on the bump grid) | runs/top-18-release-1-3, 37a4761 |
| power at TT, workload | | 346.9 mW, each tile at 20.36 mW on its own workload | runs/top-18-release-1-3, 37a4761 |
| delay-matching flops | under 1,500 bits a tile | 1,366 | runs/top-18-release-1-3, 37a4761 (own check) |
| size | about 300,000 placed cells | 16 x 18,899 + 21,350 = 323,734 | runs/top-18-release-1-3, 37a4761 |

The top holds 11,811 synthesized cells of its own against the planned 26,000. Nothing was added
to reach the estimate.

### Derivative at two iterations (`ssbic_i2`)

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at SS, setup, both modes | 709 ps, 21 ps uncertainty, 5% OCV | +28.0 ps | runs/top-17-derivative, 28bce56 |
| hold at SS, TT and FF | 8 ps uncertainty | +15.7 ps | runs/top-17-derivative, 28bce56 |
| flat timing across the hierarchy, SS TT FF, both modes | no negative slack | setup +6.9 ps, hold +9.8 ps, tile-input hold +23.0 ps | runs/top-17-derivative, 28bce56 (own check) |
| tile-to-tile slack, views against flat timing | within 10 ps | 61,248 comparisons, none over 10 ps, largest 2.1 ps | runs/top-17-derivative, 28bce56 (own check) |
| throughput | 45.1 GSa/s | 45.13 GSa/s | runs/top-17-derivative, 28bce56 |
| top's own synthesized cells | at most 48,000 | 11,191 | runs/top-17-derivative, 28bce56 |
| SLVT share of the top | at most 28% | 10.3% | runs/top-17-derivative, 28bce56 (own check) |
| outline (goal), aspect and channels | 70,400 um2, aspect at most 1.2, channels at most 10 um | 70,097 um2 (288.144 x 243.270 um), 1.184, 9.18 and 9.04 um | runs/top-17-derivative, 28bce56 |
| scan | chains of at most 400 flops | 80 tile chains and 10 of the top (at most 279), all 90 shift | runs/top-17-derivative, 28bce56 (own checks) |
| clock skew | 60 ps in a tile, 120 ps across the block | at most 8.9 ps in every tile instance, block 29.0 ps | runs/top-17-derivative, 28bce56 (own check) |
| insertion delay at SS | tile pin to flop 150 to 200 ps in every instance, block at most 650 ps | 171.0 to 180.1 ps in every tile, block 355.8 ps | runs/top-17-derivative, 28bce56 (own check) |
| static IR drop in the top, at its own bump grid | 2% | 1.996% (VSS; VDD 1.878%), 0.004 points under, at the row-0 tiles' nodes | runs/top-17-derivative, 28bce56 |
| power at TT, workload | | 179.2 mW, 8 tiles at 20.36 mW | runs/top-17-derivative, 28bce56 |
| size | near 160,000 placed cells | 8 x 18,899 + 16,999 = 168,191 | runs/top-17-derivative, 28bce56 |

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
  applicable. A clean checkout beside the locked copy passes it (2 of 2 at each level).
* The mutant traces in CI: `make mutant-traces` takes about 30 minutes and runs after a whole
  sign-off of the tile; its figures are those of runs/tile-08-mutant-traces.rst. For mutants 93
  and 94 with `scan_en` low it reaches no verdict.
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
| `make mutant-traces` | counterexample traces of the tile's surviving mutants, after `make signoff` (runs/tile-08-mutant-traces.rst) |
| `make view-parting` | the tables of tile views against flat timing, pin by pin, on the final layouts (runs/top-15-view-parting.rst) |
| `tb/run_bench.sh` | the 12 block testbench runs on the RTL (`ITERATIONS=2` for the derivative) |

In a working checkout, put `build/` on a link to a folder under `/var/cache`; a stage is redone
only when the content of its inputs changes.
