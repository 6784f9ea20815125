# Kaunas-BGS

Kaunas-BGS is the bilateral-grid depth solver of a phone ISP. It splats
sparse stereo matches into a 32 x 32 x 16 bilateral grid, solves the grid
by Jacobi-preconditioned conjugate gradient on a seven-point stencil, and
slices the solution back along the guide image into a dense depth map of
up to 512 x 512 pixels. It is built in ASAP7 for 1.0 GHz from eight
hardened solver slices (`bgs_slice`, 64 SRAM macros in all) and one top
level (`kaunas_bgs`), with stream ports on a 600 MHz asynchronous clock.

![Routed top level](doc/figures/kaunas_bgs.png)

The routed top level (run top-signoff-7, commit a80ae44): slices in two rows
around the keep-out at the middle of the south edge, stream logic in the
north-west pocket, the solver control in the centre pocket and the buses in
the channel between the rows.

## Status

Both levels are signed off from one clean run. `make signoff`, started
from an empty build folder at commit a80ae44, rebuilt both levels to GDS,
gave SIGNOFF PASS in a whole run of each (`bgs_slice` in run
slice-signoff-8, `kaunas_bgs` in run top-signoff-7, which read the slice's
verdict and power) and then passed every own check on the same databases.
Both runs judged the outline goals, the planted faults and the record of
main figures. The table below gives each target against the measured
result; unless it says otherwise, a figure comes from those two runs or
from the own checks that followed them. Runs are described in
[runs/](runs/), this one in [runs/clean_signoff.rst](runs/clean_signoff.rst),
and [signoff/pending](signoff/pending) holds no row.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Iteration time | at most 6,200 cycles | 6,193 cycles | bench `test=workload` |
| Slicing rate | 1 pixel a cycle (1.02) | 1.005 cycles a pixel | bench `test=workload` |
| Slice setup, SS, 5% OCV | met | +32.9 ps | slice-signoff-8 |
| Slice hold, SS and FF | met | +14.7 ps | slice-signoff-8 |
| Top setup, SS | met | +39.4 ps | top-signoff-7 |
| Top hold, SS and FF | met | +9.3 ps | top-signoff-7 |
| Flat timing, whole engine | met | setup +16.0 ps, hold +9.7 ps | own check |
| Slice IR drop | 0.6% of the 2.4% at peak | 0.51% | slice-signoff-8 |
| IR drop of each slice instance | 2.4% at peak (3% at 1.25 x) | worst 1.13% (`u_slice_3`, VDD) | own check |
| Top IR drop, slices at 26.67 mW each | 1.8% | 0.51% VDD, 0.91% VSS | top-signoff-7 |
| Power, workload at TT | none | 216.2 mW | top-signoff-7 |
| SRAM macros | 64 | 64, eight a slice | top-signoff-7 |
| Placed cells, slice | estimate 26,000 (plan 19,666) | 20,931 | slice-signoff-8 |
| Placed cells, top | estimate 16,000 (plan 30,209) | 31,860 | top-signoff-7 |
| Placed cells, engine | estimate 224,000 (plan 187,537) | 199,308 | both runs |
| Slice outline | goal of at most 14,300 um2 | 14,234 um2 | slice-signoff-8 |
| Top outline | goal of at most 164,000 um2 | 163,800 um2 | top-signoff-7 |
| Channels between slices | at most 12 um | 11.72 um, rows 11.88 um | floorplan check |
| SLVT share | at most 35% | slice 16.1%, top 9.7% | own check |
| Clock arrival at SRAM and slice pins | own bound of 5% | 3.6% (slice), 2.0% (top) | own check |
| Hand-off views of the top | SS view within 10 ps of the layout | 0.9 ps setup, 5.4 ps hold | own view check |
| Mutants, slice draw | 26 of 30, 14 of 20 | 29 of 30, 16 of 20 | slice-signoff-8 |
| Mutants, top draw | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | top-signoff-7 |
| Coverage | 90% lines and branches | 99.8% and 99.6% | top-signoff-7 |
| Planted faults | each caught | 7 of 7 (slice), 17 of 17 (top) | both runs |
| Sign-off | SIGNOFF PASS at both levels | PASS at both levels | slice-signoff-8, top-signoff-7 |

The cell counts exclude tap, fill and decap cells. The estimates are those
of the specification, and the plan's figures are the corrected counts of
the Kaunas-BGS plan, section 1.1, which include the SRAM hold buffers. The
slice is smaller than its estimate because it keeps every vertex in its
SRAM banks (3,075 registers) and its passes share their multipliers. The
top is larger, because the slicer's column ring of 4,096 flip-flops stands
there. The planted faults break the fix of each serious review finding
that a simulation shows, and damage an input of each own check (Kaunas-BGS
design review, section 1, and the own checks' README, section 3).

What stays open or unchecked:

- The sign-off DRC deck ran on 36 of the slice's 156 windows and on 331 of
  the top's 1,652, as the command draws them. The rest of each die was not
  checked by the deck in these runs.
- The SRAM has a typical-only timing view, and its power is what that view
  states. The SRAM timing margins, the power and every IR drop are
  therefore estimates; the 64 SRAMs draw an estimated 181.5 mW of the
  216.2 mW.
- The slice abstract that the top reads gives each pin the metal of its
  net on the pin's layer and holds obstructions only within 1 um of the
  slice's edges. A level that places the slice must block M1 to M6 over
  the rest, as the top does (Kaunas-BGS integration notes, section 7.1).
- Mutant survivors, none proved equivalent: one of the slice's all-modules
  draw and four of its control draw, three of the top's all-modules draw
  and two of its control draw. Each changes nothing that a port shows in
  any run that the top can make, or changes power only (a bank's read clock
  gate held open, which the testbench cannot see without reaching inside
  the design). The reasons are in the record of mutant survivors.
- The review finding R14 in its asynchronous form (the core side of the
  stream reset asserted without a clock edge) has no planted fault, because
  a simulation without delays does not show it.
- The sign-off's comparison of RTL and netlist rests on 64 random runs of
  20,000 cycles for 274 of the slice's 9,923 compare points and 211 of the
  top's 26,613.

The RTL is frozen at 4ef3308 (record `rtl_freeze`); the testbench and its
reference model changed after that, as the record of mutant survivors
describes.

## Release 1.0

Release 1.0 is commit a80ae44. At that commit `make signoff` rebuilt both
levels from an empty build folder and signed them off (runs
slice-signoff-8 and top-signoff-7, all own checks passing), and the
release runs of the sign-off command on the same build gave SIGNOFF PASS
at both levels with nothing open (runs slice-release-1 and
top-release-1). The record
[runs/release_1_0.rst](runs/release_1_0.rst) lists every target of the
specification against its measured figure. The released views of the top
are in [views/kaunas_bgs/](views/kaunas_bgs/), and `make handoff` writes
the full hand-off folder of both levels.

## Building

The flow needs the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout and Verilator, with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. The build folder `build/` is
created on first use.

| Command | Result |
|---|---|
| `make synth-bgs_slice`, `make place-bgs_slice` | slice netlist and placed slice |
| `make views-bgs_slice` | slice LEF and one Liberty view a corner |
| `make place-kaunas_bgs` | placed top level |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make handoff-release` | the top's LEF and Liberty views copied from `build/handoff/` to `views/kaunas_bgs/` |
| `make check-own` | the own checks of [checks/](checks/README.rst) on the built databases |
| `make signoff` | both levels rebuilt to GDS, signed off, then the own checks |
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
| [views/kaunas_bgs/](views/kaunas_bgs/) | released LEF and Liberty views of the top, written by `make handoff` |
| [runs/](runs/) | run table and run records |
