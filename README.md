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

## Release 1.6

**Release 1.6 is release 1.5's base layers with metal revision 1, at both block levels.** The
function of the top changes in the metal and via layers alone, on release 1.5's routed
databases, with the spare cells of their base layers: the lost-window count (`MON_LOST`)
restarts with each commit that the core applies, and `REVISION` at 0x21 reads 0x01
(doc/specification.rst, *Metal revision 1*). The tile does not change. The frozen RTL,
testbench and scripts still build release 1.5 byte for byte; the change's RTL and bench edits
are [eco/revision1.patch](eco/revision1.patch), which make applies to a copy in the build
folder, and an ECO stage of each level connects the nearest free spare cells and routes only the
changed nets (runs/top-23-metal-revision-1.rst). The patched levels are `ssbic_eco1` (13 of 351
spare cells used, 30 nets rerouted) and `ssbic_i2_eco1` (12 of 325, 28 nets), with no cell
added, removed, moved or resized, and the same 12 masks changed at both: V1 to M7.

![Patch region of the block: used spare cells in red, rerouted nets by layer](doc/images/ssbic_eco1_patch.png)

Closed: both patched levels pass equivalence against the patched RTL resynthesised, the
`[frozen]` check (ports, pins, pin order, outline, placement, base layers, clock tree, and every
shape of V7, M8, V8 and M9), timing at SS, TT and FF in both modes with the figures of release
1.5 (block setup +13.2 ps, hold +11.8 ps; derivative +12.0 and +13.9 ps), power 302.9 and
157.0 mW, and the drop of release 1.5 (1.692% and 1.691%). The patched bench passes at both
sizes with 425 of 425 lines, 174 of 174 branches and every mutant caught, and the gate
simulations of both patched netlists pass. The tile and both base levels are unchanged, byte
for byte, and keep release 1.5's sign-off.

Open: the project's spares check fails at both tops as in release 1.5 (199 and 5 logic cells
beyond 16 um of a group, over the 2% bound to reach them; signoff/pending), now at the patched
levels too, whose cells and groups stand where they stood. The patched bench's 12 runs take
about 31 s of CPU on an idle machine and 42 s under load, against sign-off's 40 s (a note, not
a failure). A commit in the cycle of a lost window and a commit at saturation are reached only
by the snapshot sender's own bench, which does not count at a release.

Signed off: a clean `make signoff SIGNOFF_FLAGS=--release` of commit 4190845 in an empty build
folder beside the locked copy rebuilt all five levels byte for byte (the tile and both base
levels as release 1.5) and signed each off at the release bars: `SIGNOFF PASS` for `ssbic_tile`,
`ssbic`, `ssbic_i2`, `ssbic_eco1` and `ssbic_i2_eco1`, own checks 0 of 5 levels failed (spares as
listed), 9,990 s (runs/top-23-metal-revision-1.rst). CI of commit 8fbdcdd passed 28 of 28 parts
from a fresh clone (runs/ci.rst). Later commits change only documents and records, and drop one redundant step of `make signoff`.

[doc/release.rst](doc/release.rst) gives each release's contents, commit and verdicts. The
records are in [runs/](runs/) and their table is [runs/README.rst](runs/README.rst).

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at SS 0.63 V 100 C, setup, both modes | 709 ps, 21 ps uncertainty, 5% OCV | tile +6.5 ps (runs/top-21-spare-cells, 4a75350), block +13.4 ps | runs/top-22-spare-spacing, f5d4bf9 |
| hold at SS, TT and FF | 8 ps uncertainty | tile +7.6 ps (runs/top-21-spare-cells, 4a75350), block +11.3 ps | runs/top-22-spare-spacing, f5d4bf9 |
| flat timing across the hierarchy, SS TT FF, both modes | no negative slack | setup +9.2 ps, hold +8.0 ps, tile-input hold +18.1 ps | runs/top-22-spare-spacing, f5d4bf9 (own check) |
| tile-to-tile slack, views against flat timing | within 10 ps | 126,336 comparisons at SS, TT and FF in both modes, none over 10 ps, largest 1.4 ps | runs/top-22-spare-spacing, f5d4bf9 (own check) |
| throughput | 45.1 GSa/s | 45.13 GSa/s (32 samples a cycle) | runs/top-22-spare-spacing, f5d4bf9 |
| SLVT share per partition | at most 28% | tile 8.9% (runs/top-21-spare-cells, 4a75350), top 2.3% | runs/top-22-spare-spacing, f5d4bf9 (own check) |
| tile utilization at start | 68% | 67.6% at the floorplan with spare cells, 71.2% placed (own check: 66% to 72% placed) | runs/top-21-spare-cells, 4a75350 (own check) |
| spare cells | 1% to 2% of each partition's synthesized logic, a group within 16 um of every logic cell | tile 16 groups, 34.8 um2 (1.49%), every cell within 15.5 um (runs/top-21-spare-cells, 4a75350); top 27 compact groups, 34.2 um2 (1.97%), 199 of 8,550 logic cells beyond 16 um, the farthest 31.9 um: open, in signoff/pending | runs/top-22-spare-spacing, f5d4bf9 (own check) |
| tile outline (goal) | at most 4,000 um2 (63.25 um square, 68% start with spare cells) | 3,992 um2 (63.18 um square) | runs/top-21-spare-cells, 4a75350 |
| block aspect, outline (goal) and channels | aspect at most 1.2, 90,700 um2, channels at most 10 um | 1.036, 89,178 um2 (293.3 x 304.0 um), channels 9.40 and 9.01 um | runs/top-22-spare-spacing, f5d4bf9 |
| aspect at 2 and 3 iterations | at most 1.2 | 1.184 routed (`ssbic_i2`), 1.190 at placement | runs/top-17-derivative, 28bce56 |
| scan | full scan, chains of at most 400 flops inside a tile or the top | every flop scanned, the spare flops too; tile 10 chains of 325 to 326 (all shift), top 10 chains of at most 314 | runs/top-22-spare-spacing, f5d4bf9 (own checks) |
| clock skew | 60 ps in a tile, 120 ps across the block | tile 15.8 ps alone and at most 15.8 ps in every instance, port registers within 9.5 ps, block 44.2 ps | runs/top-22-spare-spacing, f5d4bf9 (own check) |
| insertion delay at SS | tile pin to flop 150 to 200 ps in every instance, block at most 650 ps | 173.6 to 189.5 ps in every tile instance (182.0 to 197.7 ps for the tile alone), block 429.9 ps at most | runs/top-22-spare-spacing, f5d4bf9 (own check) |
| static IR drop, fed at the assumed bumps | 3% a rail: 1% in the tile, 2% in the top; release goal 1.90% in the top | tile 0.508% (VDD; VSS 0.338%; runs/top-21-spare-cells, 4a75350), top 1.692% (VDD; VSS 1.673%) | runs/top-22-spare-spacing, f5d4bf9 |
| tile power at TT, its workload (goal) | at most 18.32 mW | 17.59 mW; release 1.4: 17.64 mW | runs/top-21-spare-cells, 4a75350 |
| block power at TT, workload (goal) | at most 312.2 mW | 303.0 mW; release 1.4: 303.2 mW | runs/top-22-spare-spacing, f5d4bf9 |
| delay-matching flops | under 1,500 bits a tile | 1,382 | runs/top-21-spare-cells, 4a75350 (own check) |
| size | about 300,000 placed cells | 16 x 18,943 + 21,170 = 324,258 | runs/top-22-spare-spacing, f5d4bf9 |

The top holds 11,810 synthesized cells of its own against the planned 26,000. Nothing was added
to reach the estimate.

### Derivative at two iterations (`ssbic_i2`)

| target | limit | measured | run |
| --- | --- | --- | --- |
| core clock at SS, setup, both modes | 709 ps, 21 ps uncertainty, 5% OCV | +11.9 ps | runs/top-22-spare-spacing, f5d4bf9 |
| hold at SS, TT and FF | 8 ps uncertainty | +13.9 ps | runs/top-22-spare-spacing, f5d4bf9 |
| flat timing across the hierarchy, SS TT FF, both modes | no negative slack | setup +9.2 ps, hold +8.0 ps, tile-input hold +22.6 ps | runs/top-22-spare-spacing, f5d4bf9 (own check) |
| tile-to-tile slack, views against flat timing | within 10 ps | 61,248 comparisons, none over 10 ps, largest 1.3 ps | runs/top-22-spare-spacing, f5d4bf9 (own check) |
| throughput | 45.1 GSa/s | 45.13 GSa/s | runs/top-22-spare-spacing, f5d4bf9 |
| top's own synthesized cells | at most 48,000 | 11,140 | runs/top-22-spare-spacing, f5d4bf9 |
| SLVT share of the top | at most 28% | 3.0% | runs/top-22-spare-spacing, f5d4bf9 (own check) |
| outline (goal), aspect and channels | 72,700 um2, aspect at most 1.2, channels at most 10 um | 72,308 um2 (293.328 x 246.510 um), 1.190, 9.40 and 9.01 um | runs/top-22-spare-spacing, f5d4bf9 |
| scan | chains of at most 400 flops | 80 tile chains and 10 of the top (at most 282) | runs/top-22-spare-spacing, f5d4bf9 (own check) |
| clock skew | 60 ps in a tile, 120 ps across the block | at most 15.8 ps in every tile instance, block 35.0 ps | runs/top-22-spare-spacing, f5d4bf9 (own check) |
| insertion delay at SS | tile pin to flop 150 to 200 ps in every instance, block at most 650 ps | 173.6 to 189.5 ps in every tile, block 362.8 ps | runs/top-22-spare-spacing, f5d4bf9 (own check) |
| static IR drop in the top, at its own bump grid | 2%; release goal 1.90% | 1.691% (VDD; VSS 1.672%) | runs/top-22-spare-spacing, f5d4bf9 |
| power at TT, workload (goal) | at most 161.3 mW | 157.0 mW; release 1.4: 157.8 mW | runs/top-22-spare-spacing, f5d4bf9 |
| size | near 160,000 placed cells | 8 x 18,943 + 17,157 = 168,701 | runs/top-22-spare-spacing, f5d4bf9 |

### Metal revision 1 (`ssbic_eco1`, `ssbic_i2_eco1`)

Each patched level has the limits of its base level. Figures from runs/top-23-metal-revision-1.rst
on the layouts of 3e2bac8; the base levels' figures are those above.

| target | limit | `ssbic_eco1` | `ssbic_i2_eco1` |
| --- | --- | --- | --- |
| change size (goals) | no cell added, removed, moved or resized; at most 40 nets rerouted | 0, 0, 0, 0; 30 nets | 0, 0, 0, 0; 28 nets |
| frozen | ports, pins, pin order, outline, placement, base layers, clock tree, V7 to M9 | all kept | all kept |
| masks changed | metal and via layers only | 12: V1 to M7; no base layer | 12: V1 to M7; no base layer |
| equivalence | patched netlist against the patched RTL | EQUIVALENT (sign-off's equiv and the project's copy) | EQUIVALENT |
| core clock at SS, setup, both modes | 709 ps, 21 ps uncertainty, 5% OCV | +13.2 ps (release 1.5: +13.4) | +12.0 ps (+11.9) |
| hold at SS, TT and FF | 8 ps uncertainty | +11.8 ps (+11.3) | +13.9 ps (+13.9) |
| flat timing, SS TT FF, both modes (own check) | no negative slack | setup +9.2 ps, hold +8.0 ps, tile-input hold +18.2 ps; views within 1.4 ps of flat | setup +9.2 ps, hold +8.0 ps, tile-input hold +22.6 ps; views within 1.3 ps of flat |
| power at TT, workload (goal) | 312.2 and 161.3 mW | 302.9 mW | 157.0 mW |
| static drop, worst rail (release goal) | 1.90% | 1.692% | 1.691% |
| throughput | 45.1 GSa/s | 45.13 GSa/s | 45.13 GSa/s |
| skew, insertion (own check) | 120 ps, 650 ps | 44.2 ps, 429.9 ps | 35.0 ps, 362.8 ps |
| SLVT share of the top (own check) | at most 28% | 2.3% | 3.0% |
| spare cells used | from the base's groups | 13 of 351 | 12 of 325 |

## Hand-off views

`make views` builds the views of every level from their final databases into
`build/views/ssbic_tile/`, `build/views/ssbic/`, `build/views/ssbic_i2/`,
`build/views/ssbic_eco1/` and `build/views/ssbic_i2_eco1/`, after whatever is out of date. The
derivative's and the patched levels' files keep the module's name, `ssbic`. What each view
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
| spare cells | `NAME_spares.tsv`; at a patched level, the spares used with the nets on their pins, and those left |
| changed masks (patched levels) | `ssbic_masks.tsv`, every layer of the base and patched GDS with whether it changed |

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
| `make ci` | the test command (CI runs it through `.ci/run` in an empty build folder): sign-off of lock, design, bench, mutants and coverage at every level, every flow at full size through routing and the ECO, the ECO stage of both levels at metal revision 1, early sign-off, equivalence of every final netlist (the patched ones against the patched RTL), and the project's own floorplan and SLVT checks |
| `make signoff` | every level from RTL to GDS and the ECO levels from their bases, then the whole sign-off of the tile and of each block level, one at a time, beside the project's own checks; `SIGNOFF_FLAGS=--release` holds each to the release bars |
| `make eco-source`, `make eco-picture TOP_LEVEL=ssbic_eco1` | the patched copy of the sources; the picture of a patch region |
| `make views` | the hand-off views of every level |
| `make tile`, `make top-gds` | one level's flow (`TOP_LEVEL=ssbic_i2` for the derivative) |
| `make own-checks` | the project's own checks on the final layouts |
| `make power-breakdown` | each level's power by group, kind, threshold class and unit, and the blocks' drop maps, from their last whole sign-off (runs/tile-09-power.rst) |
| `make mutant-traces` | counterexample traces of the tile's surviving mutants, after `make signoff` (runs/tile-08-mutant-traces.rst) |
| `make view-parting` | the tables of tile views against flat timing, pin by pin, on the final layouts (runs/top-15-view-parting.rst) |
| `tb/run_bench.sh` | the 12 block testbench runs on the RTL (`ITERATIONS=2` for the derivative) |

In a working checkout, put `build/` on a link to a folder under `/var/cache`; a stage is redone
only when the content of its inputs changes, or when its last run did not finish.
