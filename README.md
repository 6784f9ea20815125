# Kaunas-BGS

Kaunas-BGS is the bilateral-grid depth solver of a phone ISP. It splats
sparse stereo matches into a 32 x 32 x 16 bilateral grid, solves the grid
by Jacobi-preconditioned conjugate gradient on a seven-point stencil, and
slices the solution back along the guide image into a dense depth map of
up to 512 x 512 pixels. It is built in ASAP7 for 1.0 GHz from eight
hardened solver slices (`bgs_slice`, 64 SRAM macros in all) and one top
level (`kaunas_bgs`), with stream ports on a 600 MHz asynchronous clock.

![Placed top level](doc/figures/kaunas_bgs_placed.png)

The top level as placed: slices in two rows around the keep-out at the
middle of the south edge, stream logic in the north-west pocket and the
solver control in the centre pocket.

## Status

Not signed off. Both levels are placed at full size on the designed
floorplan, the testbench passes, and the slice is being taken through
routing. The table below gives each target of the statement of work
against the measured result, with the run and commit that gave it.

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Iteration time | at most 6,200 cycles | 6,193 cycles | bench `test=workload` (4ef3308) |
| Slicing rate | 1 pixel a cycle (1.02) | 1.005 cycles a pixel | bench `test=workload` (4ef3308) |
| Slice setup at SS, placed | WNS at least -50 ps | +52.5 ps | slice-first-place (8584b11) |
| Top setup at SS, placed | WNS at least -50 ps | -66 ps | top placement (317e8e0) |
| Slice utilization | 54% | 54.2% synthesized, 57.6% placed | slice-first-place (8584b11) |
| Channels between slices | at most 12 um | 11.72 um, rows 11.88 um | top placement (317e8e0) |
| SLVT share | at most 35% | slice 26.9% placed | slice-first-place (8584b11) |
| Static IR drop | 3% at 1.25 x peak | not measured | -- |
| Hold at SS and FF | met | not measured | -- |
| Sign-off | SIGNOFF PASS at both levels | not run | -- |

Open items stand in [signoff/pending](signoff/pending), and each decided
run has a record in [runs/](runs/).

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
