# Kaunas-BGS

Kaunas-BGS is the bilateral-grid depth solver of a phone ISP. It splats
sparse stereo matches into a 32 x 32 x 16 bilateral grid, solves the grid
by Jacobi-preconditioned conjugate gradient on a seven-point stencil, and
slices the solution back along the guide image into a dense depth map of
up to 512 x 512 pixels. It is built in ASAP7 for 1.0 GHz from eight
hardened solver slices (`bgs_slice`, 64 SRAM macros in all) and one top
level (`kaunas_bgs`), with stream ports on a 600 MHz asynchronous clock.

![Routed top level](doc/figures/kaunas_bgs.png)

The routed top level: slices in two rows around the keep-out at the middle
of the south edge, stream logic in the north-west pocket, the solver control
in the centre pocket and the buses in the channel between the rows.

## Status

Not signed off. The slice `bgs_slice` passes its whole sign-off run
(SIGNOFF PASS, run slice-signoff-4 at 7ead1dd). The top level `kaunas_bgs`
is routed to GDS, and its first whole run (top-signoff-1 at 1925b8c) passed
25 checks and failed four: crossings (mended in the configuration since,
and passing alone on the same layout), routing (31 end-of-line markers at
slice pins), DRC (one V4 spacing marker) and levels (the slice's passing run
ended after the top read it). The table below gives each target against the
measured result. Runs are described in [runs/](runs/), and every open item
stands in [signoff/pending](signoff/pending).

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Iteration time | at most 6,200 cycles | 6,193 cycles | bench `test=workload` (4ef3308) |
| Slicing rate | 1 pixel a cycle (1.02) | 1.005 cycles a pixel | bench `test=workload` (4ef3308) |
| Slice setup, SS, 5% OCV | met | +32.9 ps | slice-signoff-4 (7ead1dd) |
| Slice hold, SS and FF | met | +14.7 ps | slice-signoff-4 (7ead1dd) |
| Top setup, SS | met | +51.8 ps | top-signoff-1 (1925b8c) |
| Top hold, SS and FF | met | +4.8 ps (FF) | top-signoff-1 (1925b8c) |
| Flat timing, whole engine | met | setup +25.0 ps, hold +4.1 ps | own check on the routed top (4bee69d) |
| Slice IR drop | 0.6% of the 2.4% at peak | 0.52% | slice-signoff-3 (f5ecdf7) |
| IR drop of each slice instance | 2.4% at peak (3% at 1.25 x) | worst 1.20%, an estimate on the unrouted top | own check (fc1644e) |
| Top IR drop | 1.8% | 0.33%, top cells only (slices' power left out) | top-signoff-1 (1925b8c) |
| Slice utilization | 54% at RTL freeze | 54.2% synthesized | rtl_freeze (4ef3308) |
| Channels between slices | at most 12 um | 11.72 um, rows 11.88 um | floorplan check (e0b319f) |
| SLVT share | at most 35% | slice 16.1%, top 9.2% | final databases (7ead1dd, 1925b8c) |
| Clock arrival at SRAM pins | own bound of 5% | 6.7% (bank 5) | own check, slice clock tree (f5ecdf7) |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | top-signoff-1 (1925b8c) |
| Coverage | 90% lines and branches | 99.8% and 99.1% | coverage run (eb24e23) |
| Sign-off | SIGNOFF PASS at both levels | slice PASS, top FAIL (4 checks) | slice-signoff-4, top-signoff-1 |

The RTL is frozen at 4ef3308 (record `rtl_freeze`). Figures that rest on the
SRAM's typical-only timing view are estimates.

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
| [runs/](runs/) | run table and run records |
