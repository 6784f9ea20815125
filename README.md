# Kaunas-BGS

Kaunas-BGS is the bilateral-grid depth solver of a phone ISP. It splats
sparse stereo matches into a 32 x 32 x 16 bilateral grid, solves the grid
by Jacobi-preconditioned conjugate gradient on a seven-point stencil, and
slices the solution back along the guide image into a dense depth map of up
to 512 x 512 pixels. It is built in ASAP7 from eight hardened solver slices
(`bgs_slice`, 64 SRAM macros in all) and one top level (`kaunas_bgs`), with
stream ports on a 600 MHz asynchronous clock. Three engines are released
from one RTL: the 1.0 GHz engine (release 1.4, built by `make`), its 1.1 GHz
grade (release 2.1, `make GRADE=1100`) and a six-slice derivative with 12
luma bins in a smaller die (release 3.1, `make DERIVATIVE=6`). All three
carry the repair of two RTL faults of releases 1.3, 2.0 and 3.0, and each is
laid out anew.

![Routed top level of the 1.0 GHz engine](doc/figures/kaunas_bgs_repair.png)

The routed top level of release 1.4 (`make picture-kaunas_bgs`, commit
e8e4a7f, the layout judged in runs top-repair-signoff-1 and -2): slices in two rows around
the keep-out at the middle of the south edge, stream logic in the
north-west pocket, the solver control in the centre pocket and the buses in
the channel between the rows, as in release 1.1, whose floorplan, pins,
bumps and grid it keeps. The 1.1 GHz grade
([picture](doc/figures/kaunas_bgs_1100_repair.png)) has the same floorplan,
and the derivative ([picture](doc/figures/kaunas_bgs6_repair.png)) the
floorplan and pins of release 3.0.

## Status

Releases 1.4, 2.1 and 3.1 are commit 87c3ac8, and they are signed off from
one clean run at it. `make signoff`, started from an empty build folder at
that commit, built both levels of both grades and the derivative's top from
the committed files, and gave SIGNOFF PASS for `bgs_slice_repair` and
`kaunas_bgs_repair` (release 1.4), `bgs_slice_1100_repair` and
`kaunas_bgs_1100_repair` (release 2.1) and `kaunas_bgs6_repair` (release
3.1), each with the planted faults and the record judged and each top's
levels check reading its slice's run (slice-repair-signoff-2, top-repair-signoff-2, slice-1100-repair-signoff-2, top-1100-repair-signoff-2 and top6-repair-signoff-2). All own checks passed on
each build (22 of 22 at each grade and 22 of 22 at the derivative), and the repair bench failed on the design before the
repair and passed on the repaired RTL and netlists of each. The final DEF and GDS files of every level equal, byte for byte, those of a development build in another folder and those of the same clean run at commit e8e4a7f, where the layouts last changed; commit 87c3ac8 changes only two check targets that `make signoff` does not make. CI (`.ci/run`) passed at commit 87c3ac8 from a fresh clone with an empty home folder: 21 steps, 572 s.
The record is [runs/repair.rst](runs/repair.rst), and
[signoff/pending](signoff/pending) holds no row.

The table below gives each target against its measured figure for the
three engines. Unless it says otherwise, a figure comes from those runs or
from the own checks that followed them on the same build.

| Target | Specification | 1.0 GHz (1.4) | 1.1 GHz (2.1) | Six slices (3.1) |
|---|---|---|---|---|
| Splat, 1,500 matches to one vertex | at most M x stream/core period + 16 | 2,486 cycles, 1.657 a match (2,516.5) | 2,730 cycles, 1.820 a match (2,766.8) | 2,486 cycles (2,516.5) |
| Iteration time | at most 6,200 cycles | 6,193 | 6,193 | 6,193 |
| Slicing rate | 1.02 cycles a pixel | 1.005 | 1.005 | 1.005 |
| Slice setup, SS, 5% OCV | met | +46.7 ps | +32.5 ps | the 1.0 GHz slice |
| Slice hold, worst corner | met | +14.9 ps | +14.6 ps | the 1.0 GHz slice |
| Top setup, SS / TT / FF | met | +42.5 / +103.1 / +116.7 ps | +17.0 / +34.4 / +43.7 ps | +59.7 / +97.1 / +113.4 ps |
| Top hold, FF / TT / SS | met | +10.3 / +18.5 / +29.4 ps | +9.9 / +16.7 / +26.7 ps | +11.6 / +19.3 / +31.0 ps |
| Flat timing, setup and hold (own check) | met | +21.3 / +10.4 ps | +5.9 / +9.9 ps | +45.6 / +11.6 ps |
| Clock slew at the registers, TT | at most 60 ps | slice 29.2, top 48.0 ps | slice 33.0, top 47.5 ps | top 41.7 ps |
| Slice IR drop | 0.6% | 0.47% VSS | 0.51% VSS | the 1.0 GHz slice |
| IR drop of each slice instance (own check) | 2.4% | worst 1.05% (`u_slice_3`, VDD) | worst 1.17% (`u_slice_3`, VDD) | worst 1.20% (`u_slice_4`, VDD) |
| Top IR drop | 1.8% | 0.92% VSS | 1.01% VSS | 0.89% VSS |
| Power, workload at TT | none | 218.3 mW | 239.4 mW | 164.2 mW |
| Placed cells, slice and top, and spare cells | none | 19,411 + 300, 27,994 + 516 | 19,744 + 300, 30,047 + 504 | top 26,490 + 468 |
| Spare cells (own check) | 1% to 2%, every logic cell within 25 um | slice 1.55%, 20.5 um; top 43 groups, 1.84%, 23.1 um | slice 1.52%, 21.1 um; top 42 groups, 1.68%, 23.1 um | top 39 groups, 1.77%, 23.4 um |
| SLVT share (own check) | at most 35% | slice 25.0%, top 7.6% | slice 25.0%, top 14.8% | top 9.7% |
| Outline | slice 14,234 um2; top 164,000 and 142,000 um2 goals | 14,234; 163,800 um2 | 14,234; 163,800 um2 | 141,400 um2 |
| Pins, outline and bumps | those of the release followed | release 1.1's (drop-in check) | release 1.1's (drop-in check) | release 3.0's pins (compared once) |
| Crossings, narrowed reset entry | listed | pass | pass | pass |
| Mutants, slice and top draws | 26 of 30, 14 of 20 | slice 29/30, 16/20; top 26/30, 18/20 | slice 29/30, 16/20; top 26/30, 18/20 | top 26/30, 18/20 |
| Coverage | 90% lines and branches | slice 100/100%, top 99.6/98.9% | slice 100/100%, top 99.6/98.9% | 99.6/98.7% |
| Planted faults | each caught | slice 16/16, top 24/24 | slice 16/16, top 24/24 | 27/27 |
| Sign-off | SIGNOFF PASS | both levels | both levels | top |

The cell counts exclude tap, fill and decap cells and count the spare cells
apart. The derivative's slice is the 1.0 GHz slice, so its slice figures are
those of that column.

What stays open or unchecked at commit 87c3ac8:

- With the repair, a beat presented at the first `clk_stream` edge after
  `rst_stream_n` falls is still written whole into its FIFO, although the
  handshake output has already fallen, because the write side sees the
  reset only at that edge. If the decoder reads it before the reset reaches
  the core, a configuration word in it is applied. Before the repair such a
  beat could leave the FIFO's registers disagreeing; now it is whole, and
  the interface's rule for words read before the reset reached the core
  covers it, but the host sees it as not taken.
- The splat frame passes its bound by 30.5 cycles (1.2%) at 1.0 GHz and
  36.8 at 1.1 GHz, at the bench's one clock phase. It checks the sums only
  through the depth map, and a forwarding window cut back to four entries
  still passes it; the `pileup` frames that follow catch that.
- The asynchronous form of review finding R14 on the core side (the core
  side of the stream reset asserted without a clock edge) has no planted
  fault, because a simulation without delays does not show it. Its stream
  side form is the fault repaired here, which the crossings check and the
  planted fault `repair_write_async_gate` cover.
- The planted crossing fault is judged on a synthesized netlist without
  scan, written as the final DEF, so its run also fails the shift mode's
  crossings; only the functional item is the one the fault must fail.
- The tops' mutant draws of all modules are at their bar, 26 of 30, with
  the survivors of release 1.3 (record of mutant survivors); none is proved
  equivalent.
- The sign-off DRC deck ran on a sample of windows of each level, as the
  command draws them (36 of 156 windows of each slice, 331 of 1,652 of each 8-slice top and 286 of 1,428 of the derivative); the rest of each die was not checked by the
  deck in these runs.
- The sign-off's comparison of RTL and netlist rests on random cycles for a
  few hundred compare points of each top (212 and 218 of 26,613 at the 8-slice tops, 211 of 23,244 at the derivative, 277 and 282 of 10,151 at the slices).
- SRAM timing is typical-only, and the power and every IR figure are
  estimates, as in the earlier releases.
- `u_slice_0` of the derivative ends 0.22 um short of the keep-out margin,
  as in release 3.0, because slices are stepped until their pins lie on the
  top's tracks.
- No own check holds the derivative's pins to release 3.0's. Its hand-off
  LEF was compared with release 3.0's pin by pin once, at this release, and
  all 211 pins were equal; the floorplan places them from the release 3.0
  table and stops on a port that the table lacks.
- The release run of the sign-off command (`--release`) was not made for
  these releases.

## The repair

Two faults were found in the RTL of releases 1.3, 2.0 and 3.0, which share
the stream port and the slice. Both are repaired by one patch,
[repair/rtl.patch](repair/rtl.patch), applied after the patches of releases
1.2 and 1.3 (and the derivative's) to a copy of the frozen RTL.

- Stream reset into the input FIFOs. The FIFO write enables took
  `s_match_tready` and `s_guide_tready`, which the stream reset gates
  without a clock, while the stream reset resets none of the write
  pointers, their Gray copies or the row clock gates. A reset falling in the
  setup window of a taken beat could leave them disagreeing, and the core
  could then read a stale row and keep an old configuration word. The write
  side now takes the stream reset only through the ready registers, at a
  `clk_stream` edge, and the asynchronous gate stays on the three handshake
  outputs. The packet tracker's comment now gives the match input's lead as
  17 packets.
- Splat stall on one vertex. `bgs_splat_accum` held a splat whenever its
  bank was that of the splat being accumulated, also on the same vertex, so
  a run of matches to one vertex splatted at 2.0 cycles a match against the
  plan's 1.67. The forwarding window gains a fifth entry, and a splat on the
  same vertex no longer waits.

The top's sign-off configurations listed a crossing of scheme `other` from
`rst_core_n` and `rst_stream_n` with no target, which also took the stream
reset into the FIFO write side. In every top configuration it now names the
registers that those resets reach and reset. On the release 1.3 RTL the
crossings check then reports 52 crossings into the match and guide FIFO
write pointers, Gray copies and row gates, and on the repaired RTL none
(scratch runs of the crossings check, Kaunas-BGS releases 1.4, 2.1 and 3.1 record, section 2). The planted fault `repair_write_async_gate` puts the
gated output back into the match FIFO write enable and is caught by the
crossings check in every top's run.

The bench patch [repair/tb.patch](repair/tb.patch) starts the `pileup` run
with a frame of 1,500 matches to one vertex at full stream rate and bounds
its splat phase by M times the stream-to-core period ratio plus the 16
beats that wait in the FIFO (2,516.5 cycles at 1.0 GHz, 2,766.8 at
1.1 GHz). The frame alone is `+test=splat_run`, and `make repair-bench`
shows it failing on the design before the repair and passing after it, at
eight and six slices. The frame's figures are given in the table below.

| Engine | Before the repair | Repaired | Bound |
|---|---|---|---|
| 1.0 GHz, eight slices | 2,999 cycles, 2.0 a match | 2,486 cycles, 1.657 a match | 2,516.5 |
| 1.1 GHz, eight slices | 2,999 cycles | 2,730 cycles, 1.820 a match | 2,766.8 |
| 1.0 GHz, six slices | 2,999 cycles | 2,486 cycles | 2,516.5 |

## Earlier releases

The releases before the repair are given in the table below. Their
layouts, the ECOs of releases 1.2 and 1.3 and the grade's measurement are
rebuilt by `make signoff` at commit ed7c241, where each rebuilt to the
checksums of its record. Their scripts and patches stay in the tree
([eco/](eco/), `grade/measure.mk`) but are no longer part of the build or
CI, and their sign-off configurations (`bgs_slice`, `kaunas_bgs`,
`kaunas_bgs_eco`, `bgs_slice_eco`, `kaunas_bgs_eco_slice`,
`bgs_slice_1100`, `kaunas_bgs_1100` and `kaunas_bgs6`) now carry the
narrowed crossing entry, under which their tops fail the crossings check.

| Release | Commit | Content | Record | Views |
|---|---|---|---|---|
| 1.0 | a80ae44 | first release, 1.0 GHz | [release_1_0](runs/release_1_0.rst) | `views/kaunas_bgs/` at a80ae44 |
| 1.1 | a48d692 | spare cells, slice abstract that needs no top blockage | [release_1_1](runs/release_1_1.rst) | `views/kaunas_bgs/` at a48d692 |
| 1.2 | 0c495f8 | iteration count 0 taken as 1, metal-only change of the top | [release_1_2](runs/release_1_2.rst) | [views/kaunas_bgs/](views/kaunas_bgs/) |
| 1.3 | 1a08e1b | reciprocal code rounded to nearest, base-layer change of the slice | [release_1_3](runs/release_1_3.rst) | [views/bgs_slice_eco/](views/bgs_slice_eco/), [views/kaunas_bgs_eco_slice/](views/kaunas_bgs_eco_slice/) |
| 2.0 | 10216ab | 1.1 GHz grade of release 1.3 | [release_2_0](runs/release_2_0.rst) | [views/bgs_slice_1100/](views/bgs_slice_1100/), [views/kaunas_bgs_1100/](views/kaunas_bgs_1100/) |
| 3.0 | ed7c241 | six-slice derivative of release 1.3 | [release_3_0](runs/release_3_0.rst) | [views/kaunas_bgs6/](views/kaunas_bgs6/) |


## Building

The flow needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout and Verilator, with
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The build
folder `build/` is created on first use. Every target below builds the
1.0 GHz engine; `make GRADE=1100 TARGET` makes it for the 1.1 GHz grade, and
`make DERIVATIVE=6 TARGET` makes a target of the top for the derivative.

| Command | Result |
|---|---|
| `make grade-sources` | the RTL and bench copied and patched by the patches of releases 1.2 and 1.3 and the repair's, and the design files, in `build/bgs_slice_repair/` |
| `make synth-bgs_slice`, `make place-bgs_slice`, `make gds-bgs_slice` | slice netlist, placed slice and slice GDS |
| `make views-bgs_slice` | slice LEF and one Liberty view a corner |
| `make place-kaunas_bgs`, `make gds-kaunas_bgs` | placed top level and its GDS |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/kaunas_bgs_repair/handoff/` |
| `make grade-views-release` | both levels' LEF, Liberty views and spare inventories copied from the hand-off folder to `views/bgs_slice_repair/` and `views/kaunas_bgs_repair/` |
| `make check-own` | the own checks of [checks/](checks/README.rst) on both levels |
| `make check-dropin` | the pins, outline and bumps against release 1.1 |
| `make repair-bench` | the repair's splat frame on the design before the repair, which must stop on the splat bound, and on the repaired one |
| `make picture-kaunas_bgs` | the pictures of the placed and the routed top in `doc/figures/` |
| `make signoff-grade` | the slice built and signed off, then the top, then every own check and the repair's bench |
| `make DERIVATIVE=6 derivative-signoff` | the derivative built around the 1.0 GHz slice, its slice files compared with `kaunas_bgs6/slice.sha256`, its hand-off views written, signed off as `kaunas_bgs6_repair` and every own check run on it |
| `make DERIVATIVE=6 derivative-slice-list` | the checksums of the slice files that the derivative reads written to `kaunas_bgs6/slice.sha256` |
| `make DERIVATIVE=6 handoff-release` | the derivative's LEF, Liberty views and spare inventory copied to `views/kaunas_bgs6_repair/` |
| `make signoff` | both grades side by side, the 1.0 GHz grade logging to `build/signoff_grade_1000.log`, and the derivative after the 1.0 GHz top |
| `make ci` | the continuous-integration checks (the test command) |

The test command is `make ci`, which `.ci/run` calls.

## Documents

| Document | Content |
|---|---|
| [doc/plan.rst](doc/plan.rst) | specification, floorplan, clocking and budgets; section 13 the repair |
| [doc/interface.rst](doc/interface.rst) | ports, registers, formats and arithmetic |
| [doc/design_review.rst](doc/design_review.rst) | review findings and their fixes |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration; section 13 the repaired engines |
| [doc/grid.rst](doc/grid.rst) | power grid and IR drop of each slice instance |
| [checks/README.rst](checks/README.rst) | the own checks, their limits and planted faults |
| [views/bgs_slice_repair/](views/bgs_slice_repair/), [views/kaunas_bgs_repair/](views/kaunas_bgs_repair/) | LEF, Liberty views and spare inventories of both levels of release 1.4, written by `make grade-views-release` |
| [views/bgs_slice_1100_repair/](views/bgs_slice_1100_repair/), [views/kaunas_bgs_1100_repair/](views/kaunas_bgs_1100_repair/) | the same of release 2.1, written by `make GRADE=1100 grade-views-release` |
| [views/kaunas_bgs6_repair/](views/kaunas_bgs6_repair/) | LEF, Liberty views and spare inventory of the derivative's top, release 3.1, written by `make DERIVATIVE=6 handoff-release` |
| [repair/](repair/) | the repair's RTL and bench patches and its bench runs |
| [kaunas_bgs6/](kaunas_bgs6/) | the derivative's RTL and bench patches, design file, make rules and the checksums of the slice files it reads |
| [runs/](runs/) | run table and run records; [runs/repair.rst](runs/repair.rst) the repair and releases 1.4, 2.1 and 3.1 |
