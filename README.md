# Kaunas-BGS

Kaunas-BGS is the bilateral-grid depth solver of a phone ISP. It splats
sparse stereo matches into a 32 x 32 x 16 bilateral grid, solves the grid
by Jacobi-preconditioned conjugate gradient on a seven-point stencil, and
slices the solution back along the guide image into a dense depth map of up
to 512 x 512 pixels. It is built in ASAP7 for 1.0 GHz from eight hardened
solver slices (`bgs_slice`, 64 SRAM macros in all) and one top level
(`kaunas_bgs`), with stream ports on a 600 MHz asynchronous clock. Release
2.0 adds a 1.1 GHz grade of the engine, a drop-in for release 1.3 built by
`make GRADE=1100` (section "Release 2.0"), and release 3.0 a six-slice
derivative with 12 luma bins in a smaller die, `kaunas_bgs6`, built by
`make DERIVATIVE=6` (section "Release 3.0").

![Routed top level](doc/figures/kaunas_bgs.png)

The routed top level of release 1.1 (run top-signoff-10, commit a48d692):
slices in two rows around the keep-out at the middle of the south edge,
stream logic in the north-west pocket, the solver control in the centre
pocket and the buses in the channel between the rows. Release 1.2 changes
it in metal alone, with the same cells in the same places, and release 1.3
changes the slice inside it, in its base layers, with the top's layout that
of release 1.2 byte for byte.

## Status

Release 3.0, the six-slice derivative `kaunas_bgs6`, is commit ed7c241,
and it is signed off from one clean run at it. `make signoff`, started from
an empty build folder at that commit, rebuilt releases 1.1, 1.2 and 1.3 to
the checksums of their records and signed them off again as before, and,
side by side, rebuilt and signed off the 1.1 GHz grade of release 2.0 to
its checksums. Once the release 1.3 slice was signed off (slice-eco-signoff-3),
the derivative was built around it and gave SIGNOFF PASS (top6-signoff-1, with the
planted faults and the record judged, and with its levels check reading
slice-eco-signoff-3), after which all 22 own checks passed on it, among them the
comparison that shows the slice files it reads to be release 1.3's byte
for byte. The release run of the sign-off command on the same build gave
SIGNOFF PASS for it (top6-release-1), and a second build gave its final DEF and
GDS files byte for byte. The derivative's targets and figures are in the
section "Release 3.0" below, and its record in
[runs/release_3_0.rst](runs/release_3_0.rst); the status of releases 2.0
and 1.3 follows as it stood at their own releases.

Release 2.0, the 1.1 GHz grade of the engine, is commit 10216ab, and it is
signed off from one clean run at it. `make signoff`, started from an empty
build folder at that commit, rebuilt releases 1.1, 1.2 and 1.3 to the
checksums of their records and signed them off again as before, and, side
by side, built the grade and gave SIGNOFF PASS for `bgs_slice_1100` and
`kaunas_bgs_1100` (runs slice-1100-signoff-1 and top-1100-signoff-1, with
the planted faults and the record judged), after which all 22 own checks
passed on the grade's build. The release runs of the sign-off command on
the same build gave SIGNOFF PASS for both grade levels (runs
slice-1100-release-1 and top-1100-release-1), and a second build gave the
grade's final DEF and GDS files byte for byte. The grade's targets and
figures are in the section "Release 2.0" below, and its record in
[runs/release_2_0.rst](runs/release_2_0.rst); the status of release 1.3
follows as it stood at its own release.

Release 1.3 is commit 1a08e1b, and it is signed off from one clean run at
it. `make signoff`, started from an empty build folder at that commit,
rebuilt release 1.1 and release 1.2 to the checksums of their records and
signed off both again (runs slice-signoff-17 and eco-signoff-3, with the
own checks and the patched bench of release 1.2). It then made the slice
change of release 1.3 and gave SIGNOFF PASS for the changed slice under its
own configuration, `bgs_slice_eco` (run slice-eco-signoff-1, with its
`[frozen]` table against the release 1.1 slice, its goals, the planted
faults and the record judged), and for the release 1.2 top around it,
`kaunas_bgs_eco_slice` (run top-eco-slice-signoff-1, whose levels check
read slice-eco-signoff-1). All 21 own checks passed on the release 1.3
build, and the bench of both patches failed in its new frame on the
release 1.2 RTL and netlists and passed on the release 1.3 ones. The
release runs of the sign-off command on the same build, each into a folder
of its own, gave SIGNOFF PASS for both (runs slice-eco-release-1 and
top-eco-slice-release-1). A second build at that commit gave the same
final DEF and GDS files at every level, byte for byte. The table below
gives each target against the measured result for release 1.3; unless it
says otherwise, a figure comes from those runs or from the own checks that
followed them. Runs are described in [runs/](runs/), this release in
[runs/release_1_3.rst](runs/release_1_3.rst), and
[signoff/pending](signoff/pending) holds no row.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Iteration count of 0 | taken as 1 (interface, section 4.1) | one iteration in the limits run's frame with a count of 0 | bench `test=limits`, RTL and gate level |
| Reciprocal code | rounded to nearest (interface, section 5.3) | each of the six changed codes shown by the sparse run's frame "rounded codes"; each put back alone is caught | bench `test=sparse`, RTL and gate level; slice-eco-signoff-1 faults |
| Slice change | no other net moved; new wiring on M2 to M4 | 45 cells added, 17 removed, 0 resized or moved; 85 nets differ, all of the patch; masks: base layers, V1 to V4, M2 to M5 (M5 and V4 by removal only) | slice-eco-signoff-1, `make eco-slice-compare` |
| Top metal-only change (release 1.2) | no cell added, removed, resized or moved; base layers, pins, outline, ports and clock tree kept | 0, 0, 0 and 0; 160 nets routed again, no clock net; layout unchanged in release 1.3 | top-eco-slice-signoff-1 |
| Iteration time | at most 6,200 cycles | 6,193 cycles | bench `test=workload` |
| Slicing rate | 1 pixel a cycle (1.02) | 1.005 cycles a pixel | bench `test=workload` |
| Slice setup, SS, 5% OCV | met | +39.3 ps | slice-eco-signoff-1 |
| Slice hold, SS and FF | met | +16.5 ps | slice-eco-signoff-1 |
| Top setup, SS | met | +80.9 ps | top-eco-slice-signoff-1 |
| Top hold, SS and FF | met | +7.6 ps | top-eco-slice-signoff-1 |
| Flat timing, whole engine | met | setup +38.7 ps, hold +9.4 ps | own check |
| Clock slew at the registers, TT | at most 60 ps | 31.9 ps (slice), 44.7 ps (top) | both runs |
| Slice IR drop | 0.6% of the 2.4% at peak | 0.50% | slice-eco-signoff-1 |
| IR drop of each slice instance | 2.4% at peak (3% at 1.25 x) | worst 1.10% (`u_slice_3`, VDD) | own check |
| Top IR drop, slices at 26.80 mW each | 1.8% | 0.91% VSS | top-eco-slice-signoff-1 |
| Power, workload at TT | none | 217.7 mW | top-eco-slice-signoff-1 |
| SRAM macros | 64 | 64, eight a slice | top-eco-slice-signoff-1 |
| Placed cells, slice | estimate 26,000 (plan 19,666) | 19,454 and 300 spare cells | slice-eco-signoff-1 |
| Placed cells, top | estimate 16,000 (plan 30,209) | 28,995 and 552 spare cells, 7 of them used | top-eco-slice-signoff-1 |
| Placed cells, engine | estimate 224,000 (plan 187,537) | 184,627 and 2,952 spare cells | both runs |
| Spare cells | 1% to 2% of each level, every logic cell within 25 um of a group | slice 25 groups, 1.54%, 19.9 um; top 46 groups, 545 unused (1.88%), 23.3 um | own spare checks |
| Slice outline | goal of at most 14,300 um2 | 14,234 um2 | slice-eco-signoff-1 |
| Top outline | goal of at most 164,000 um2 | 163,800 um2 | top-eco-slice-signoff-1 |
| Outline, pins, bumps and port budgets | as in release 1.0 | unchanged; the LEF of each level is that of release 1.1, byte for byte | view check, top-eco-slice-signoff-1 |
| Channels between slices | at most 12 um | 11.72 um, rows 11.88 um | floorplan check |
| SLVT share | at most 35% | slice 17.8%, top 11.4% | own check |
| Clock arrival at SRAM and slice pins | own bound of 5% | 2.0% (slice), 1.8% (top) | own check |
| Hand-off views, every corner | within 10 ps of the layout | slice 4.0 ps, top 5.7 ps | own view checks |
| Slice abstract | protects the slice without the top's blockage | every drawn shape of the changed slice's GDS under a pin or obstruction; no top blockage, 0 router violations | abstract check, top-eco-slice-signoff-1 |
| Both resets in mid-traffic | outcome of the interface, section 3.2 of the integration notes | passes in splat and in slicing | bench `test=both_resets` |
| Mutants, slice draw | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | slice-eco-signoff-1 |
| Mutants, top draw (patched RTL) | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | top-eco-slice-signoff-1 |
| Coverage | 90% lines and branches | met | slice-eco-signoff-1, top-eco-slice-signoff-1 |
| Planted faults | each caught | 15 of 15 (changed slice), 10 of 10 (top) | slice-eco-release-1, top-eco-slice-release-1 |
| Sign-off | SIGNOFF PASS at both levels | PASS for `bgs_slice_eco` and `kaunas_bgs_eco_slice` | slice-eco-signoff-1, top-eco-slice-signoff-1 |

The cell counts exclude tap, fill and decap cells, and count the spare
cells apart. The estimates are those of the specification, and the plan's
figures are the corrected counts of the Kaunas-BGS plan, section 1.1, which
include the SRAM hold buffers. The slice is smaller than its estimate
because it keeps every vertex in its SRAM banks (3,075 registers) and its
passes share their multipliers. The top is larger, because the slicer's
column ring of 4,096 flip-flops stands there. The planted faults break the
fix of each serious review finding that a simulation shows, and damage an
input of each own check (Kaunas-BGS design review, section 1, and the own
checks' README, section 3).

What stays open or unchecked at commit 1a08e1b:

- The slice change of release 1.3 needs base layers (the spare groups
  cannot hold the new code logic), so every base-layer mask of the slice is
  made again, with V1 to V4 and M2 to M5. M5 and V4 change only by the
  removal of one rerouted net's old wire and vias.
- The eleven input nets of the new code logic also lost pins of removed
  cells, and were routed anew on M2 to M4 instead of keeping their wiring
  and gaining a branch.
- The sign-off DRC deck ran on 36 of the slice's 156 windows and on 331 of
  the top's 1,652, as the command draws them. The four windows that hold
  the slice change were all drawn by a further run with another draw
  (slice-eco-drc-seed2-release). The rest of each die was not checked by the deck
  in these runs.
- The SRAM has a typical-only timing view, and its power is what that view
  states. The SRAM timing margins, the power and every IR drop are
  therefore estimates.
- Mutant survivors, none proved equivalent: one of the slice's all-modules
  draw and four of its control draw, and four of the all-modules draw and two of the control draw of the top's. Each
  changes nothing that a port shows in any run that the top can make, or
  changes power only (a bank's read clock gate held open, which the
  testbench cannot see without reaching inside the design). One of the
  top's changes only the branch for a working iteration count of 0, which
  release 1.2 made unreachable. The reasons are in the record of mutant
  survivors.
- The review finding R14 in its asynchronous form (the core side of the
  stream reset asserted without a clock edge) has no planted fault, because
  a simulation without delays does not show it.
- The sign-off's comparison of RTL and netlist rests on 64 random runs of
  20,000 cycles for 271 of the changed slice's 9,923 compare points and 212
  of the top's 26,613.
- The derivations compared 785 of the top's 8,479 registers (release 1.2)
  and 504 of the slice's 3,075 (release 1.3) on random patterns alone; the
  sign-off's equivalence checks of both changed netlists against their
  patched synthesis passed.
- The abstract check does not see the SRAMs' metal, which the kit does not
  draw.

The RTL is frozen at 4ef3308 (record `rtl_freeze`) and did not change for
releases 1.1 to 1.3; the changes of releases 1.2 and 1.3 are the patches
`eco/rtl.patch` and `eco/slice_rtl.patch`, which `make` applies to a copy.
The testbench and its reference model changed after the freeze, as the
records of mutant survivors and of releases 1.1 to 1.3 describe.

## Release 3.0: the six-slice derivative

Release 3.0 is commit ed7c241. It is a six-slice derivative of the engine,
`kaunas_bgs6`, for a mid-range part: six slices, 48 SRAM macros and 12
luma bins (grid 32 x 32 x 12), at 1.0 GHz, in a die of 505 x 280 um, with
the function of release 1.3 in every other respect. Its slice is the
release 1.3 slice as it was signed off, whose abstract, Liberty views and
GDS the derivative reads byte for byte; only the top is new. The
derivative's RTL and bench are release 1.3's with one more patch each in
[kaunas_bgs6/](kaunas_bgs6/): the RTL patch sets `N_SLICES` to 6 and drops
`u_slice_6` and `u_slice_7`, and the bench patch computes every luma from
the bin count and asserts that the saturating frames give every vertex one
match and that every slice receives its pile-up matches (Kaunas-BGS design
review, section 6, row D1). `make DERIVATIVE=6` builds it into
`build/kaunas_bgs6/`, and it is signed off as `kaunas_bgs6`. Releases 1.0
to 2.0 are unchanged and still rebuild to their checksums.

![Routed top level of the six-slice derivative](doc/figures/kaunas_bgs6.png)

The routed top of the derivative (`make DERIVATIVE=6 derivative-picture`,
commit 0420b65, the layout released at ed7c241): `u_slice_1` to
`u_slice_4` in the north row, `u_slice_0` and `u_slice_5` in the south row
on either side of the 80 x 80 um keep-out at the middle of the south edge,
the stream logic in the south-west pocket, the solver control in the
centre pocket above the keep-out and spare groups in the south-east
pocket. The stream ports stand on the north edge over `u_slice_1`, whose
M7 their nets cross unbuffered. The floorplan, pockets, pins and grid are
described in the Kaunas-BGS plan, section 12, and the attempts in
[runs/kaunas_bgs6_trials.rst](runs/kaunas_bgs6_trials.rst).

The table below gives the derivative's targets against its figures, from
the run of `make signoff` at ed7c241 (top6-signoff-1) and the own checks that
followed it on the same build (`make DERIVATIVE=6 check-own`). The release
runs are listed in [runs/release_3_0.rst](runs/release_3_0.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Slices, SRAM macros, luma bins | 6, 48, 12 | 6, 48, 12 | top6-signoff-1 |
| Iteration time | at most 6,200 cycles | 6,193 cycles, 6.19 us | bench `test=workload` at six slices |
| Slicing rate | 1 pixel a cycle (1.02) | 1.005 cycles a pixel | bench `test=workload` at six slices |
| Every test of the 8-slice bench, at six slices | passes, RTL and gate level | passes, with the two assertions of review row D1 | top6-signoff-1 |
| Slice | release 1.3's, byte for byte | abstract, SS, TT and FF views and GDS equal; each with one byte changed fails | own slice comparison |
| Top setup, SS / TT / FF | met | +69.5 / +97.5 / +111.4 ps | top6-signoff-1 |
| Top hold, FF / TT / SS | met | +10.0 / +16.5 / +28.0 ps | top6-signoff-1 |
| Flat timing, six slice instances, both modes | met | setup +38.7 ps (`func` at SS), hold +7.5 ps (`shift` at FF) | own check |
| Clock slew at the registers, TT | at most 60 ps | 46.7 ps (top), 31.9 ps (slice as released) | top6-signoff-1 |
| IR drop of each slice instance | 2.4% at peak (3% at 1.25 x) | worst 1.25% (`u_slice_4`, VDD), 1.57% at 1.25 x | own check |
| Top IR drop, slices at 26.80 mW each | 1.8% | 0.88% VSS | top6-signoff-1 |
| Power, workload at TT | none | 163.7 mW (217.7 mW for eight slices) | top6-signoff-1 |
| SLVT share | at most 35% | top 11.8%, slice 17.8% as released | own check |
| Logic cells, top | at most 32,000 | 20,570 | top6-signoff-1 |
| Placed cells, top | none | 25,719 and 456 spare cells | top6-signoff-1 |
| Placed cells, engine | none | 142,443 and 2,256 spare cells | top6-signoff-1, slice as released |
| Spare cells, top | 1% to 2%, every logic cell within 25 um of a group | 38 groups, 1.77%, 23.7 um | own spare check |
| Top outline | goal of at most 142,000 um2 | 505 x 280 um, 141,400 um2 | top6-signoff-1 |
| Keep-out | 80 x 80 um at the middle of the south edge, 6 um margin | x 212.5 to 292.5 um, y 0 to 80 um; `u_slice_0` ends 0.22 um short of the margin | floorplan check |
| Channels between slices | at most 12 um | 11.72 um, rows 11.88 um | floorplan check |
| Bumps | 50 um staggered array, less the keep-out's | 46, 23 a net | top6-signoff-1 |
| Scan chains | 15: 0 to 11 in the slices, 12 and 13 at the top on `clk_core`, 14 on `clk_stream` | 15 chains shifted through, the longest 2,979 cells | own scan check |
| Clock arrival at SRAM and slice pins | own bound of 5% | 2.9% (slice pins at the top), 2.0% (SRAMs in the slice) | own check |
| Hand-off views, every corner | within 10 ps of the layout | top 5.7 ps, slice 4.0 ps | own view checks |
| Mutants, top draw (patched RTL) | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | top6-signoff-1 |
| Coverage | 90% lines and branches | 99.6% lines, 99.4% branches | top6-signoff-1 |
| Planted faults | each caught | 26 of 26 (two planted only at a release), 28 of 28 at the release | top6-signoff-1, top6-release-1 |
| Sign-off | SIGNOFF PASS | PASS for `kaunas_bgs6` | top6-signoff-1, top6-release-1 |

The cell counts exclude tap, fill and decap cells and count the spare
cells apart, as for release 1.3; the engine's are the top's and six times
the release 1.3 slice's. The drop of every slice instance is given in the
release record and in the Kaunas-BGS grid note, section 4. The record rows
of the derivative were written by the development run top6-signoff-dev-1
on the released layout, and top6-signoff-1 gave the same figures.

What stays open or unchecked in the derivative at commit ed7c241, beyond
the items of release 1.3 below, which hold for its slice:

- `u_slice_0` ends 0.22 um west of the keep-out margin (206.28 um, not
  206.50 um), and `u_slice_5` starts 0.28 um east of it, because each
  slice is stepped along the site grid until its pins lie on the top's
  routing tracks, and the south slices are snapped toward their pockets.
- The slice instance that drops most is `u_slice_4`, in the north-east
  corner beyond the last bump column, not one of the two slices beside the
  keep-out that the plan expected to draw from the farthest bumps.
- The top's mutant draw of all modules is at its bar, 26 of 30. Its
  survivors are of the kinds that survive in the 8-slice top, and none is
  proved equivalent (record of mutant survivors).
- The record rows come from top6-signoff-dev-1, run before the planted
  faults were listed in the derivative's configuration; the later runs
  judged them 21 of 21.
- The CI step that judges the derivative's synthesis by an early run reads
  the committed release 1.3 slice views, since CI builds no slice, and
  takes the slice's ports from the RTL.
- The sign-off DRC deck ran on 286 of the derivative's 1,428 windows, as
  the command draws them; the rest of the die was not checked by the deck.
- The sign-off's comparison of RTL and netlist rests on random cycles for
  218 of the derivative's 23,244 compare points.
- The review finding R14 in its asynchronous form has no planted fault, as
  in release 1.3.

The derivative's views are in [views/kaunas_bgs6/](views/kaunas_bgs6/), and
the Kaunas-BGS integration notes, section 12, say what an SoC gets with the
derivative (outline, pins, 15-bit scan ports, bumps, power and the 12 luma
bins with their formulas) and what it keeps.

## Release 2.0: the 1.1 GHz grade

Release 2.0 is commit 10216ab. It is a 1.1 GHz speed grade of the engine, a
new base-layer implementation of both levels with `clk_core` at 0.909 ns,
made as a drop-in for release 1.3: the same function (release 1.3's RTL and
bench), outline, pins, bumps and stream port timing. An iteration of 6,193
cycles takes 5.63 us instead of 6.19 us. `make GRADE=1100` builds it into
`build/bgs_slice_1100/` and `build/kaunas_bgs_1100/`, and it is signed off
as `bgs_slice_1100` and `kaunas_bgs_1100`. Releases 1.0 to 1.3 are
unchanged and still rebuild to their checksums.

![Routed top level of the 1.1 GHz grade](doc/figures/kaunas_bgs_1100.png)

The routed top of the grade (`make GRADE=1100 picture-kaunas_bgs`, commit
10216ab, the layout judged in run top-1100-signoff-1), with the floorplan,
pins and grid of release 1.1.

The release 1.3 layouts were first timed at 0.909 ns
([runs/grade_1100_measure.rst](runs/grade_1100_measure.rst)). The slice
missed by up to 56.8 ps in four units limited by logic depth, and the top
by 10.6 ps on the stream reset bound and a few ps in the slicer and
divider. Synthesis and repair at the new period closed the slice and the
top's own paths. The stream reset into three stream outputs, bounded by one
core period less the 830 ps output budget (79 ps), could not be closed by
sizing, so the top's netlist feeds the reset port into the last gate of
those outputs. At the top the spare sites are chosen after the last repair
of placement, and the three buffers that later repair stood beyond 23 um of
every group are moved toward one. The attempts are recorded in
[runs/grade_1100_trials.rst](runs/grade_1100_trials.rst). No RTL, port
budget or grid changed, no useful skew was taken, and the testbench is the
locked one.

The table below gives the grade's targets against its figures, from the
runs of `make signoff` at 10216ab (slice-1100-signoff-1, top-1100-signoff-1)
and the own checks that followed them on the same build. The release runs
are listed in [runs/release_2_0.rst](runs/release_2_0.rst).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 0.909 ns in `func` | met at both levels and flat | both runs, own check |
| Iteration time | at most 6,200 cycles | 6,193 cycles, 5.63 us | bench `test=workload` |
| Slicing rate | 1 pixel a cycle (1.02) | 1.005 cycles a pixel | bench `test=workload` |
| Slice setup, SS, 5% OCV | met | +29.7 ps | slice-1100-signoff-1 |
| Slice hold, SS and FF | met | +15.5 ps | slice-1100-signoff-1 |
| Top setup, SS | met | +16.2 ps, `rst_stream_n` to the stream handshake outputs | top-1100-signoff-1 |
| Top hold, SS and FF | met | +11.4 ps | top-1100-signoff-1 |
| Flat timing, whole engine | met | setup +16.1 ps, hold +11.1 ps | own check |
| Clock slew at the registers, TT | at most 60 ps | 30.4 ps (slice), 46.8 ps (top) | both runs |
| Slice IR drop | 0.6% of the 2.4% at peak | 0.54% | slice-1100-signoff-1 |
| IR drop of each slice instance | 2.4% at peak (3% at 1.25 x) | worst 1.17% (`u_slice_3`, VDD) | own check |
| Top IR drop, slices at 29.57 mW each | 1.8% | 1.01% VSS | top-1100-signoff-1 |
| Power, workload at TT | none | 240.1 mW (217.7 mW in release 1.3) | top-1100-signoff-1 |
| SRAM macros | 64 | 64, eight a slice | top-1100-signoff-1 |
| Placed cells, slice | estimate 26,000 | 19,876 and 300 spare cells | slice-1100-signoff-1 |
| Placed cells, top | estimate 16,000 | 30,263 and 528 spare cells | top-1100-signoff-1 |
| Placed cells, engine | estimate 224,000 | 189,271 and 2,928 spare cells | both runs |
| Spare cells | 1% to 2% of each level, every logic cell within 25 um of a group | slice 25 groups, 1.51%, 20.3 um; top 44 groups, 1.74%, 23.0 um | own spare checks |
| Slice outline | goal of at most 14,300 um2 | 14,234 um2 | slice-1100-signoff-1 |
| Top outline | goal of at most 164,000 um2 | 163,800 um2 | top-1100-signoff-1 |
| Outline, pins and bumps | those of release 1.1 | top LEF outline and all 219 pins equal; slice outline and 238 pins as drawn equal; bump sources and M9 straps equal | own drop-in check |
| Channels between slices | at most 12 um | 11.72 um | floorplan check |
| SLVT share | at most 35%, planned at most 30% | slice 25.5%, top 11.9% | own check |
| Clock arrival at SRAM and slice pins | own bound of 5% | 2.4% (slice), 1.8% (top) | own check |
| Hand-off views, every corner | within 10 ps of the layout | slice 3.3 ps, top 1.0 ps | own view checks |
| Slice abstract | protects the slice without the top's blockage | every drawn shape of the slice GDS under a pin or obstruction | abstract check |
| Mutants, slice draw | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | slice-1100-signoff-1 |
| Mutants, top draw | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | top-1100-signoff-1 |
| Coverage | 90% lines and branches | met | both runs |
| Planted faults | each caught | 16 of 16 (slice), 23 of 23 (top) | both runs |
| Sign-off | SIGNOFF PASS at both levels | PASS for `bgs_slice_1100` and `kaunas_bgs_1100` | slice-1100-signoff-1, top-1100-signoff-1 |

The cell counts exclude tap, fill and decap cells and count the spare
cells apart, as for release 1.3. The slice's figures of setup, hold, power
and IR are those of the development run slice-1100-record-1 to the last
digit, and the top's those of top-1100-record-2, on the same layouts.

What stays open or unchecked in the grade at commit 10216ab, beyond the
items of release 1.3 below, which hold for it too:

- In the slice's abstract, which only the top reads, each pin also takes
  its net's own metal up to 0.5 um inside the edge. The slice is routed
  anew, so 125 of its 238 pins reach a different depth than in release
  1.1. The pins as drawn, the outline and the top's LEF equal release
  1.1's.
- The top's record rows come from the development run top-1100-record-2 on
  this layout. A later run on another layout overwrote them, and they were
  put back from that run's printed figures, to five significant digits.
  The release runs judged them (21 of 21).
- After synthesis, a project script rewrites the gates of the three
  stream outputs that the stream reset clears, so the top's netlist is not
  synthesis's own there. The sign-off's equivalence check proves it
  against the RTL.
- At the top, three buffers that repair stood beyond 23 um of every spare
  group were moved toward one, by 2.9 to 7.6 um.
- The top's mutant draw of all modules is at its bar, 26 of 30, with the
  survivors of release 1.3. The testbench was locked, so none got a new
  test.
- The measuring copies of the constraints scaled the `stat_phase` budget
  with the period (454.5 ps), which the grade keeps at 500 ps, as its
  configuration does.

The grade's views are in [views/bgs_slice_1100/](views/bgs_slice_1100/) and
[views/kaunas_bgs_1100/](views/kaunas_bgs_1100/), and the Kaunas-BGS
integration notes, section 11, say what the SoC changes for the grade and
what it keeps.

## Release 1.3

Release 1.3 is commit 1a08e1b. The reciprocal code of the slice's prepare
unit is rounded to nearest (Kaunas-BGS interface, section 5.3), which
changes six of its sixteen codes. The change was planned in metal alone
inside the slice, but the spare-cell derivation showed that the new code
logic needs far more cells than the slice's spare groups hold (68 NAND2 and
NOR2 for one bit against 12 and 12 within reach), so it is a base-layer
change of the slice. The patch, [eco/slice_patch.csv](eco/slice_patch.csv),
copies the patched synthesis's cone of the three changed code registers
into the release 1.1 slice: 45 cells added and 17 removed, no other cell
moved or resized, no spare cell used. The 68 changed nets were routed on
M2 to M4 with every other net held as special wires, so no other net's
wiring moved. The masks that change are every base layer (the cells, their
M1 included) and V1 to V3, M2 to M4, and M5 and V4, on which one rerouted
net lost its old wires and no shape was added. The slice's LEF is that of
release 1.1, byte for byte, and the top's layout is that of release 1.2;
one new slice GDS and new slice Liberty views serve all eight instances.
The picture below (`make picture-eco-slice`) shows the changed slice around
the prepare unit, with the added cells and the nets routed again
highlighted.

![Changed slice](doc/figures/bgs_slice_eco.png)

The record [runs/release_1_3.rst](runs/release_1_3.rst) gives the verdicts,
the masks, the checksums of the released layouts and the DRC windows of the
patch; [runs/eco_slice_trials.rst](runs/eco_slice_trials.rst) the trials
that showed the need for base layers and for holding the other nets;
[runs/eco_rounding.rst](runs/eco_rounding.rst) the failing bench on the
release 1.2 design and the six planted faults of the changed codes; and
the Kaunas-BGS integration notes, section 10.3, the procedure as run. The
views of release 1.3 are in [views/bgs_slice_eco/](views/bgs_slice_eco/)
and [views/kaunas_bgs_eco_slice/](views/kaunas_bgs_eco_slice/).

## Release 1.2

Release 1.2 is commit 0c495f8, a metal-only change of the release 1.1 top:
an iteration count of 0 is taken as 1. The frozen RTL, testbench, flow and
release 1.1 configurations are unchanged; the RTL and test changes are
patches in [eco/](eco/), and the change is a derived spare patch,
[eco/spare_patch.csv](eco/spare_patch.csv), that rewires seven spare cells
of the top's groups g25 and g03 (26 pins) next to the shadow registers of
the configuration decoder. Its wiring moved 160 nets, none of them a clock
net, on thirteen masks (every metal and via layer from M1 to M7), and no
cell was added, removed, resized or moved. The picture below
(`make picture-eco`, from a build whose final DEF has the checksum of the
release record) shows the patched top between the row channel and the
centre pocket, with the nets that the patch joins highlighted.

![Patched nets](doc/figures/kaunas_bgs_eco.png)

The record [runs/release_1_2.rst](runs/release_1_2.rst) gives the
verdicts, the figures against release 1.1, the checksums of the released
layouts and the trace of the slice's cell count between releases 1.0 and
1.1; [runs/eco_trials.rst](runs/eco_trials.rst) the trial patches that led
to the released one; and the Kaunas-BGS integration notes, section 10.2,
the procedure as run. The hand-off views of the patched top are in
[views/kaunas_bgs/](views/kaunas_bgs/); its LEF and both spare inventories
are those of release 1.1.

## Release 1.1

Release 1.1 is commit a48d692, a base-layer release with the outline, pins,
bump map and port budgets of release 1.0. It adds groups of spare cells to
both levels for later metal-only changes, gives the slice a LEF that
obstructs the slice by itself so that the top no longer blocks M1 to M6
over it, and adds a bench run with both resets asserted together in
mid-traffic, a view check of every corner of both levels and a result line
of the floorplan check. The record
[runs/release_1_1.rst](runs/release_1_1.rst) gives the verdicts, every
target against its measured figure, the figures that moved since release
1.0 and the checksums of the released layouts, and the Kaunas-BGS
integration notes, section 10, say how a metal-only change is made. Its
views of the top and the spare inventories of both levels are those of
[views/kaunas_bgs/](views/kaunas_bgs/) at commit a48d692. Its levels were
signed off in runs slice-signoff-15 and top-signoff-10 and released in
runs slice-release-2 and top-release-2.

## Release 1.0

Release 1.0 is commit a80ae44, the first release, without spare cells. At
that commit `make signoff` rebuilt both levels from an empty build folder
and signed them off (runs slice-signoff-8 and top-signoff-7, all own checks
passing), and the release runs of the sign-off command on the same build
gave SIGNOFF PASS at both levels with nothing open (runs slice-release-1
and top-release-1). The record [runs/release_1_0.rst](runs/release_1_0.rst)
lists every target of the specification against its measured figure. Its
views of the top are those of [views/kaunas_bgs/](views/kaunas_bgs/) at
commit a80ae44, and `make handoff` at that commit writes its full hand-off
folder of both levels.

## Building

The flow needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout and Verilator, with
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The build
folder `build/` is created on first use.

| Command | Result |
|---|---|
| `make synth-bgs_slice`, `make place-bgs_slice` | slice netlist and placed slice |
| `make views-bgs_slice` | slice LEF and one Liberty view a corner |
| `make place-kaunas_bgs` | placed top level |
| `make eco-sources`, `make eco-synth` | the RTL and testbench copied and patched by `eco/rtl.patch` and `eco/tb.patch`, and the patched RTL synthesized, in `build/kaunas_bgs_eco/` |
| `make eco-patch` | the spare patch derived again from the patched synthesis and the release netlist, and compared with `eco/spare_patch.csv` |
| `make eco`, `make eco-gds` | the release 1.1 top, held to its checksums, changed in metal by `eco/spare_patch.csv`, and its GDS, in `build/kaunas_bgs_eco/` |
| `make eco-report` | the nets whose wiring the change moved, and the slack through them before and after |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the slice and the patched top in `build/handoff/` |
| `make handoff-release` | the top's LEF and Liberty views and both spare inventories copied from `build/handoff/` to `views/kaunas_bgs/` |
| `make check-own-eco` | the own checks of [checks/](checks/README.rst) on the slice and the patched top (`make check-own` on the release 1.1 top) |
| `make eco-slice-sources`, `make eco-slice-synth` | the RTL and testbench copied and patched by both releases' patches, and the patched slice synthesized, in `build/bgs_slice_eco/` |
| `make eco-slice-patch` | the spare-cell derivation on the slice, which must stop for base layers, and the base-layer patch derived again and compared with `eco/slice_patch.csv` |
| `make eco-slice`, `make eco-slice-gds`, `make eco-slice-views` | the release 1.1 slice, held to its checksums, changed by `eco/slice_patch.csv` with every other net held, its GDS and its views, in `build/bgs_slice_eco/` |
| `make eco-slice-compare`, `make check-eco-slice-compare` | the per-net, per-layer comparison with the release 1.1 slice, and its two damaged inputs |
| `make eco-slice-top`, `make eco-slice-handoff` | the release 1.2 top merged with the changed slice, and the hand-off views of release 1.3, in `build/kaunas_bgs_eco_slice/` |
| `make eco-slice-report` | the slack of the changed code registers, the ports and the halo, against release 1.1 |
| `make check-own-eco-slice` | the own checks on release 1.3 |
| `make measure-1100` | the release 1.3 layouts timed at 0.909 ns, in `build/measure_1100/` |
| `make GRADE=1100 TARGET` | a target above for the 1.1 GHz grade, such as `gds-kaunas_bgs`, `handoff`, `check-own` or `check-dropin`, in `build/bgs_slice_1100/` and `build/kaunas_bgs_1100/` |
| `make GRADE=1100 grade-views-release` | the grade's views copied from its hand-off folder to `views/bgs_slice_1100/` and `views/kaunas_bgs_1100/` |
| `make DERIVATIVE=6 TARGET` | a target of the top for the six-slice derivative, such as `build/kaunas_bgs6/final.gds`, `handoff`, `check-own` or `derivative-stream-report`, in `build/kaunas_bgs6/`, around the release 1.3 slice built by `make eco-slice-views eco-slice-gds` |
| `make DERIVATIVE=6 derivative-slice-compare`, `make DERIVATIVE=6 check-derivative-slice-compare` | the slice files that the derivative reads compared with release 1.3's checksums, and the same comparison on copies with one byte changed, which must fail |
| `make DERIVATIVE=6 handoff-release` | the derivative's LEF and Liberty views and spare inventory copied from its hand-off folder to `views/kaunas_bgs6/` |
| `make DERIVATIVE=6 derivative-picture` | the pictures of the placed and the routed derivative in `doc/figures/` |
| `make DERIVATIVE=6 derivative-signoff` | the derivative built, its slice files compared, its hand-off views written, signed off as `kaunas_bgs6` and every own check run on it; `make signoff-kaunas_bgs6` makes the release 1.3 slice and its sign-off first |
| `make signoff-releases` | releases 1.1 and 1.2 rebuilt to their checksums and signed off, with release 1.2's own checks and bench; the slice change made and `bgs_slice_eco` signed off, then `kaunas_bgs_eco_slice` and the derivative signed off side by side (the derivative logging to `build/signoff_kaunas_bgs6.log`); then release 1.3's own checks and bench |
| `make signoff-grade` | the 1.1 GHz grade built, signed off as `bgs_slice_1100` and `kaunas_bgs_1100`, and every own check run on it |
| `make signoff` | `signoff-releases` and `signoff-grade` side by side, the first logging to `build/signoff_releases.log` |
| `make ci` | the continuous-integration checks (the test command) |

The test command is `make ci`, which `.ci/run` calls.

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | specification, floorplan, clocking and budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers, formats and arithmetic |
| [doc/design_review.rst](doc/design_review.rst) | review findings and their fixes |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [doc/grid.rst](doc/grid.rst) | power grid and IR drop of each slice instance |
| [checks/README.rst](checks/README.rst) | the own checks, their limits and planted faults |
| [views/kaunas_bgs/](views/kaunas_bgs/) | released LEF and Liberty views of the top and the spare inventories of both levels, written by `make handoff` |
| [views/bgs_slice_eco/](views/bgs_slice_eco/), [views/kaunas_bgs_eco_slice/](views/kaunas_bgs_eco_slice/) | Liberty views of the changed slice and of the top around it, and the slice's inventory, written by `make eco-slice-handoff` |
| [views/bgs_slice_1100/](views/bgs_slice_1100/), [views/kaunas_bgs_1100/](views/kaunas_bgs_1100/) | LEF, Liberty views and spare inventories of both levels of the 1.1 GHz grade, written by `make GRADE=1100 grade-views-release` |
| [views/kaunas_bgs6/](views/kaunas_bgs6/) | LEF, Liberty views and spare inventory of the six-slice derivative's top, written by `make DERIVATIVE=6 handoff-release` |
| [kaunas_bgs6/](kaunas_bgs6/) | the derivative's RTL and bench patches, design file, make rules and the checksums of the release 1.3 slice files |
| [runs/](runs/) | run table and run records |
