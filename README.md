# Lomnice-SSBIC

Lomnice-SSBIC is the signal-signal beat interference canceller of a four-wavelength
direct-detection receiver DSP. It takes 32 unsigned 8-bit photocurrent samples per cycle
(45.1 GSa/s at 1.41 GHz), subtracts the carrier, runs four cancellation iterations (gain, 15-tap
Hilbert FIR, square sum, 5-tap low-pass, subtraction) and returns 32 signed 10-bit samples per
cycle. It is hardened in ASAP7 as one tile (`ssbic_tile`, one iteration for 8 lanes) placed 16
times in a 4 by 4 array, plus the top (`ssbic`) with the sample interface, the monitor, the
configuration ring node and the clock tree. No macros are used.

![Routed block: 16 tiles above the south strip, with the top's cells, wires and clock tree](doc/images/ssbic_layout.png)

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the floorplan and clocking are derived in
[doc/floorplan.rst](doc/floorplan.rst) and [doc/tile_budgets.rst](doc/tile_budgets.rst), and the
notes for placing the block on a chip are in [doc/integration.rst](doc/integration.rst).

## Release 1.2

**The design is not signed off; no level is.** Both levels route cleanly and meet timing at every
corner and mode, and every check of the sign-off command passes but one: the tile's control
mutants, 12 of 20 caught by the tile testbench against 14. The check's proofs find a difference
for all eight survivors; traced, five differ only when the strap `tile_first` changes, and three differ
with `scan_en` high in functional mode (one proved equal with it low, two undecided), so none is
a case that the specification allows
(runs/tile-08-mutant-traces.rst). The check would set aside the three that need `scan_en`, but its
second analysis stops at an 11 s CPU limit that `patience` does not raise, so the row in
[signoff/pending](signoff/pending) starts with `tool:` and `make mutant-traces` stands in. The
tile's whole run is therefore `SIGNOFF OPEN`, and the block's is `SIGNOFF OPEN` on `levels` alone,
which follows the tile's verdict; `signoff run --release` fails at both levels on the same items.
Every own check of the project passes.

Release 1.2 changes no RTL, flow, layout or view. It closes the comparison of tile-to-tile slack
from the tile's views with flat timing, which release 1.1 missed at SS (238 of 126,336
comparisons over 10 ps, up to 13.2 ps). Measured pin by pin, the parting came from flat timing,
not from the views: read without the coupling capacitance kept, the flat design lost the part of
each net across a tile pin that the tile's extraction puts at the pin's node, up to 3.6 fF on the
tile's long output nets. Read with it kept, the views agree within 3.0 ps at every corner and
mode, and a new own check fails any flat read that drops part of such a net
(runs/top-15-view-parting.rst). The release commit is 2768aa4: `make signoff` in a clean
checkout of it, beside the locked limits and in an empty build folder, rebuilt both levels from
RTL, signed them off and ran the own checks in 2,262 s with exit 0, on layouts byte for byte those
of release 1.1 (runs/top-16-release-1-2.rst). The top's static drop on VSS, 1.996%, stands 0.004
points under its 2%: the README had given release 1.0's 1.85% until now, from before each tile
counted at its own workload's power. [doc/release.rst](doc/release.rst) gives each release's
contents, commit and verdicts. The records are in [runs/](runs/) and their table is
[runs/README.rst](runs/README.rst).

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at SS 0.63 V 100 C, setup, both modes | 709 ps, 21 ps uncertainty, 5% OCV | tile +6.9 ps, block +29.9 ps | runs/top-16-release-1-2, 2768aa4 |
| hold at SS, TT and FF | 8 ps uncertainty | tile +9.8 ps, block +13.8 ps | runs/top-16-release-1-2, 2768aa4 |
| flat timing across the hierarchy, SS TT FF, both modes | no negative slack | setup +6.9 ps, hold +9.7 ps, tile-input hold +17.9 ps | runs/top-16-release-1-2, 2768aa4 (own check) |
| tile-to-tile slack, views against flat timing | within 10 ps | 126,336 comparisons at SS, TT and FF in both modes, none over 10 ps, largest 3.0 ps | runs/top-16-release-1-2, 2768aa4 (own check; pin by pin in runs/top-15-view-parting) |
| throughput | 45.1 GSa/s | 45.13 GSa/s (32 samples a cycle) | runs/top-16-release-1-2, 2768aa4 |
| SLVT share per partition | at most 28% | tile 20.5%, top 8.6% | runs/top-16-release-1-2, 2768aa4 (own check) |
| tile utilization at start | 68% | 67.7% at the floorplan (74.8% routed) | runs/top-16-release-1-2, 2768aa4 |
| tile outline (goal) | at most 3,900 um2 | 3,856 um2 (62.1 um square) | runs/top-16-release-1-2, 2768aa4 |
| block aspect, outline (goal) and channels | aspect at most 1.2, 88,000 um2, channels at most 10 um | 1.04, 86,357 um2 (288.1 x 299.7 um), channels 9.18 and 9.04 um | runs/top-16-release-1-2, 2768aa4 |
| aspect at 2 and 3 iterations | at most 1.2 | 1.19 and 1.19, at placement | runs/top-01-outline, e1462a0 |
| scan | full scan, chains of at most 400 flops inside a tile or the top | every flop scanned; tile 10 chains of 322 to 323, top 10 chains of at most 311; all 170 chains shift | runs/top-16-release-1-2, 2768aa4 (own checks) |
| clock skew | 60 ps in a tile, 120 ps across the block | tile 8.9 ps alone and at most 8.9 ps in every instance, block 37.8 ps | runs/top-16-release-1-2, 2768aa4 (own check) |
| insertion delay at SS | tile pin to flop 150 to 200 ps in every instance, block at most 650 ps | 171.0 to 180.1 ps in every tile instance (179.7 to 188.7 ps for the tile alone), block 431.2 ps at most | runs/top-16-release-1-2, 2768aa4 (own check) |
| static IR drop, fed at the assumed bumps | 3% a rail: 1% in the tile, 2% in the top | tile 0.39% (VSS; VDD 0.36%), top 1.996% (VSS; VDD 1.886%), 0.004 points under the top's 2% (estimate: rests on the bump grid) | runs/top-16-release-1-2, 2768aa4 |
| power at TT, workload | | 346.9 mW, each tile at 20.36 mW on its own workload | runs/top-16-release-1-2, 2768aa4 |
| delay-matching flops | under 1,500 bits a tile | 1,366 | runs/top-16-release-1-2, 2768aa4 (own check) |
| size | about 300,000 placed cells | 16 x 18,899 + 21,350 = 323,734 | runs/top-16-release-1-2, 2768aa4 |

The top holds 11,811 synthesized cells of its own against the planned 26,000. Nothing was added
to reach the estimate.

## Hand-off views

`make views` builds the views of both levels from their final databases into
`build/views/ssbic_tile/` and `build/views/ssbic/`, after whatever is out of date. What each view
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

* Sign-off of the block at 2 and 3 iterations: those sizes were taken through placement only.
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
| `make ci` | the test command (CI runs it through `.ci/run` in an empty build folder): sign-off of lock, design, bench, mutants and coverage at both levels, both flows at full size through routing and the ECO, early sign-off, equivalence of both final netlists, and the project's own checks |
| `make signoff` | both levels from RTL to GDS, the whole sign-off of the tile and then of the block, and the project's own checks |
| `make views` | the hand-off views of both levels |
| `make tile`, `make top-gds` | one level's flow |
| `make own-checks` | the project's own checks on the final layouts |
| `make mutant-traces` | counterexample traces of the tile's surviving mutants, after `make signoff` (runs/tile-08-mutant-traces.rst) |
| `make view-parting` | the tables of tile views against flat timing, pin by pin, on the final layouts (runs/top-15-view-parting.rst) |
| `tb/run_bench.sh` | the 12 block testbench runs on the RTL |

In a working checkout, put `build/` on a link to a folder under `/var/cache`; a stage is redone
only when the content of its inputs changes.
