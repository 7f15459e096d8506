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

## Release 1.7

**Release 1.7 lays both block levels out anew, with metal revision 1's function in the RTL and
the crossings mended.** Two faults of the top's clock-domain crossings are fixed, at both block
levels: two single resets close together, or a short overlap of the two, could fire a commit or a
snapshot that nobody sent, and a read frame of `COMMIT_WORD` could return bytes of two values. Each
receiver now follows the request through a joint reset and each sender clears its toggle only once
it sees the receiver following; a read frame defers the copy of `COMMIT_WORD` and the end of
`COMMIT_BUSY` (interface document, *Reset and word numbering*, *Commit*, *Crossings*). The lost
count's restart of release 1.6 is part of the RTL, and `REVISION` at 0x21 reads 0x02
(specification, *Revisions*). The tile, the outline, the pins and the power grid are
unchanged; the tile rebuilds byte for byte and keeps its sign-off.

Release 1.6's metal revision (`ssbic_eco1`, `ssbic_i2_eco1`) is no longer built: its patch, ECO
stage and configurations are in [eco/revision1/](eco/revision1/README.rst), and they run at
commit efdf4ea (runs/top-23-metal-revision-1.rst).

Closed at the layouts of 76a8263 (runs/top-24-crossings.rst): both levels pass their whole
sign-off, with block setup +10.7 ps and hold +14.6 ps, derivative +13.2 and +13.2 ps, power 302.1 and
157.5 mW and drop 1.692% and 1.691%. The testbench's new cases fail on the RTL before the mend (4
of 24 reset pairs, a torn `COMMIT_WORD`) and pass after, at both sizes, with 447 of 447 lines,
185 of 185 branches, 30 of 30 mutants and 19 of 20 control mutants (the survivor changes no
output in two-state simulation; the four-state check, which passes on RTL and netlists, fails on
its equivalent).

Open: the project's spares check fails at both tops (174 and 9 logic cells beyond 16 um of a
group, the farthest 50.1 and 16.6 um; signoff/pending). The reset pairs are thin (one random
offset a span and seed), and the 12 runs took 26.2 s of CPU (about 37 s expected on the idle
machine) against sign-off's 40 s. A commit in the cycle of a lost window and a commit at
saturation are reached only by the snapshot sender's own bench, which does not count at a release.

Signed off: a clean `make signoff SIGNOFF_FLAGS=--release` of commit d832de1 in an empty build
folder beside the locked copy rebuilt the three levels (the tile byte for byte as release 1.5,
both block levels byte for byte as the working build) and signed each off at the release bars:
`SIGNOFF PASS` for `ssbic_tile`, `ssbic` and `ssbic_i2`, own checks 0 of 3 levels failed (spares
as listed), 3,561 s (runs/top-24-crossings.rst). CI of commit 2a5c484 passed 22 of 22 parts from
a fresh clone (runs/ci.rst); later commits change only documents, the tools notes and the
derivative's layout picture.

[doc/release.rst](doc/release.rst) gives each release's contents, commit and verdicts. The
records are in [runs/](runs/) and their table is [runs/README.rst](runs/README.rst).

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at SS 0.63 V 100 C, setup, both modes | 709 ps, 21 ps uncertainty, 5% OCV | tile +6.5 ps (runs/top-21-spare-cells, 4a75350), block +10.7 ps | runs/top-24-crossings, 76a8263 |
| hold at SS, TT and FF | 8 ps uncertainty | tile +7.6 ps (runs/top-21-spare-cells, 4a75350), block +14.6 ps | runs/top-24-crossings, 76a8263 |
| flat timing across the hierarchy, SS TT FF, both modes | no negative slack | setup +9.2 ps, hold +8.0 ps, tile-input hold +18.8 ps | runs/top-24-crossings, 76a8263 (own check) |
| tile-to-tile slack, views against flat timing | within 10 ps | 126,336 comparisons at SS, TT and FF in both modes, none over 10 ps, largest 1.4 ps | runs/top-24-crossings, 76a8263 (own check) |
| throughput | 45.1 GSa/s | 45.13 GSa/s (32 samples a cycle) | runs/top-24-crossings, 76a8263 |
| SLVT share per partition | at most 28% | tile 8.9%, top 2.6% | runs/top-24-crossings, 76a8263 (own check) |
| tile utilization at start | 68% | 67.6% at the floorplan with spare cells, 71.2% placed (own check: 66% to 72% placed) | runs/top-21-spare-cells, 4a75350 (own check) |
| spare cells | 1% to 2% of each partition's synthesized logic, a group within 16 um of every logic cell | tile 16 groups, 34.8 um2 (1.49%), every cell within 15.5 um (runs/top-21-spare-cells, 4a75350); top 27 compact groups, 34.2 um2, 174 of 8,682 logic cells beyond 16 um, the farthest 50.1 um: open, in signoff/pending | runs/top-24-crossings, 76a8263 (own check) |
| tile outline (goal) | at most 4,000 um2 (63.25 um square, 68% start with spare cells) | 3,992 um2 (63.18 um square) | runs/top-21-spare-cells, 4a75350 |
| block aspect, outline (goal) and channels | aspect at most 1.2, 90,700 um2, channels at most 10 um | 1.036, 89,178 um2 (293.3 x 304.0 um), channels 9.40 and 9.01 um | runs/top-24-crossings, 76a8263 |
| aspect at 2 and 3 iterations | at most 1.2 | 1.190 routed (`ssbic_i2`) | runs/top-24-crossings, 76a8263 |
| scan | full scan, chains of at most 400 flops inside a tile or the top | every flop scanned, the spare flops too; tile 10 chains of 325 to 326 (all shift), top 10 chains of at most 324 | runs/top-24-crossings, 76a8263 (own checks) |
| clock skew | 60 ps in a tile, 120 ps across the block | tile 15.8 ps alone and at most 15.8 ps in every instance, port registers within 9.5 ps, block 36.1 ps | runs/top-24-crossings, 76a8263 (own check) |
| insertion delay at SS | tile pin to flop 150 to 200 ps in every instance, block at most 650 ps | 173.6 to 189.4 ps in every tile instance (182.0 to 197.7 ps for the tile alone), block 430.2 ps at most | runs/top-24-crossings, 76a8263 (own check) |
| static IR drop, fed at the assumed bumps | 3% a rail: 1% in the tile, 2% in the top; release goal 1.90% in the top | tile 0.508% (VDD; VSS 0.338%; runs/top-21-spare-cells, 4a75350), top 1.692% (VDD; VSS 1.674%) | runs/top-24-crossings, 76a8263 |
| tile power at TT, its workload (goal) | at most 18.32 mW | 17.59 mW | runs/top-24-crossings, 76a8263 |
| block power at TT, workload (goal) | at most 312.2 mW | 302.1 mW; release 1.5: 303.0 mW | runs/top-24-crossings, 76a8263 |
| delay-matching flops | under 1,500 bits a tile | 1,382 | runs/top-24-crossings, 76a8263 (own check) |
| size | about 300,000 placed cells | 16 x 18,943 + 21,480 = 324,568 | runs/top-24-crossings, 76a8263 |

The top holds 11,876 synthesized cells of its own against the planned 26,000. Nothing was added
to reach the estimate.

### Derivative at two iterations (`ssbic_i2`)

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at SS, setup, both modes | 709 ps, 21 ps uncertainty, 5% OCV | +13.2 ps | runs/top-24-crossings, 76a8263 |
| hold at SS, TT and FF | 8 ps uncertainty | +13.2 ps | runs/top-24-crossings, 76a8263 |
| flat timing across the hierarchy, SS TT FF, both modes | no negative slack | setup +9.2 ps, hold +8.0 ps, tile-input hold +23.9 ps | runs/top-24-crossings, 76a8263 (own check) |
| tile-to-tile slack, views against flat timing | within 10 ps | 61,248 comparisons, none over 10 ps, largest 1.1 ps | runs/top-24-crossings, 76a8263 (own check) |
| throughput | 45.1 GSa/s | 45.13 GSa/s | runs/top-24-crossings, 76a8263 |
| top's own synthesized cells | at most 48,000 | 11,359 | runs/top-24-crossings, 76a8263 |
| SLVT share of the top | at most 28% | 2.3% | runs/top-24-crossings, 76a8263 (own check) |
| outline (goal), aspect and channels | 72,700 um2, aspect at most 1.2, channels at most 10 um | 72,308 um2 (293.328 x 246.510 um), 1.190, 9.40 and 9.01 um | runs/top-24-crossings, 76a8263 |
| scan | chains of at most 400 flops | 80 tile chains and 10 of the top (at most 292) | runs/top-24-crossings, 76a8263 (own check) |
| clock skew | 60 ps in a tile, 120 ps across the block | at most 15.8 ps in every tile instance, block 37.5 ps | runs/top-24-crossings, 76a8263 (own check) |
| insertion delay at SS | tile pin to flop 150 to 200 ps in every instance, block at most 650 ps | 173.6 to 189.4 ps in every tile, block 362.2 ps | runs/top-24-crossings, 76a8263 (own check) |
| static IR drop in the top, at its own bump grid | 2%; release goal 1.90% | 1.691% (VDD; VSS 1.673%) | runs/top-24-crossings, 76a8263 |
| power at TT, workload (goal) | at most 161.3 mW | 157.5 mW; release 1.5: 157.0 mW | runs/top-24-crossings, 76a8263 |
| spare cells | a group within 16 um of every logic cell | 25 compact groups, 31.7 um2, 9 of 8,709 logic cells beyond 16 um, the farthest 16.6 um: open, in signoff/pending | runs/top-24-crossings, 76a8263 (own check) |
| size | near 160,000 placed cells | 8 x 18,943 + 17,849 = 169,393 | runs/top-24-crossings, 76a8263 |

## Hand-off views

`make views` builds the views of every level from their final databases into
`build/views/ssbic_tile/`, `build/views/ssbic/` and `build/views/ssbic_i2/`, after whatever is
out of date. The derivative's files keep the module's name, `ssbic`. What each view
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
| spare cells | `NAME_spares.tsv` |

## Not run

* Sign-off of the block at 3 iterations: that size was taken through placement only.
* The lock check where no locked copy stands beside the checkout, as in CI's clone: it is then not
  applicable. A clean checkout beside the locked copy passes it (the limits files; the testbench
  is no longer locked).
* The mutant traces in CI: `make mutant-traces` takes about 30 minutes after a whole sign-off of
  the tile. Release 1.5's tile testbench catches every control mutant, so it has no survivor to
  trace.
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
| `make signoff` | every level from RTL to GDS, then the whole sign-off of the tile and of each block level, one at a time, beside the project's own checks; `SIGNOFF_FLAGS=--release` holds each to the release bars |
| `make views` | the hand-off views of every level |
| `make tile`, `make top-gds` | one level's flow (`TOP_LEVEL=ssbic_i2` for the derivative) |
| `make own-checks` | the project's own checks on the final layouts |
| `make power-breakdown` | each level's power by group, kind, threshold class and unit, and the blocks' drop maps, from their last whole sign-off (runs/tile-09-power.rst) |
| `make mutant-traces` | counterexample traces of the tile's surviving mutants, after `make signoff` (runs/tile-08-mutant-traces.rst) |
| `make view-parting` | the tables of tile views against flat timing, pin by pin, on the final layouts (runs/top-15-view-parting.rst) |
| `tb/run_bench.sh` | the 12 block testbench runs on the RTL (`ITERATIONS=2` for the derivative) |

In a working checkout, put `build/` on a link to a folder under `/var/cache`; a stage is redone
only when the content of its inputs changes, or when its last run did not finish.
