# Kaunas-BGS

Kaunas-BGS is the bilateral-grid depth solver of a phone ISP. It splats
sparse stereo matches into a 32 x 32 x 16 bilateral grid, solves the grid
by Jacobi-preconditioned conjugate gradient on a seven-point stencil, and
slices the solution back along the guide image into a dense depth map of
up to 512 x 512 pixels. It is built in ASAP7 for 1.0 GHz from eight
hardened solver slices (`bgs_slice`, 64 SRAM macros in all) and one top
level (`kaunas_bgs`), with stream ports on a 600 MHz asynchronous clock.

![Routed top level](doc/figures/kaunas_bgs.png)

The routed top level (run top-signoff-4, commit ec88d8f): slices in two rows
around the keep-out at the middle of the south edge, stream logic in the
north-west pocket, the solver control in the centre pocket and the buses in
the channel between the rows.

## Status

Both levels are signed off. The slice `bgs_slice` passes its whole
sign-off run (SIGNOFF PASS, run slice-signoff-5, flow unchanged since
7ead1dd, rebuilt at 973eb9e), and the top level `kaunas_bgs` passes its
fourth whole run (SIGNOFF PASS, run top-signoff-4 at ec88d8f), which read
the slice's verdict and power. The project's own checks (`make check-own`)
all pass on the same databases. The table below gives each target against
the measured result. Runs are described in [runs/](runs/), the last ones in
[runs/top_abstract_signoff.rst](runs/top_abstract_signoff.rst), and
[signoff/pending](signoff/pending) holds one row, a locked limit that
misstates the specification (below).

| Target | Specification | Measured | Run (commit) |
|---|---|---|---|
| Iteration time | at most 6,200 cycles | 6,193 cycles | bench `test=workload` (4ef3308) |
| Slicing rate | 1 pixel a cycle (1.02) | 1.005 cycles a pixel | bench `test=workload` (4ef3308) |
| Slice setup, SS, 5% OCV | met | +32.9 ps | slice-signoff-5 (973eb9e) |
| Slice hold, SS and FF | met | +14.7 ps | slice-signoff-5 (973eb9e) |
| Top setup, SS | met | +39.4 ps | top-signoff-4 (ec88d8f) |
| Top hold, SS and FF | met | +9.3 ps | top-signoff-4 (ec88d8f) |
| Flat timing, whole engine | met | setup +16.0 ps, hold +9.7 ps | own check on top-signoff-4 (ec88d8f) |
| Slice IR drop | 0.6% of the 2.4% at peak | 0.51% | slice-signoff-5 (973eb9e) |
| IR drop of each slice instance | 2.4% at peak (3% at 1.25 x) | worst 1.13% (`u_slice_3`, VDD) | own check on top-signoff-4 (ec88d8f) |
| Top IR drop, slices at 26.67 mW each | 1.8% | 0.51% VDD, 0.91% VSS | top-signoff-4 (ec88d8f) |
| Power, workload at TT | none | 216.2 mW | top-signoff-4 (ec88d8f) |
| Slice utilization | 54% at RTL freeze | 54.2% synthesized | rtl_freeze (4ef3308) |
| Channels between slices | at most 12 um | 11.72 um, rows 11.88 um | floorplan check (e0b319f) |
| SLVT share | at most 35% | slice 16.1%, top 9.7% | own check on final databases (ec88d8f) |
| Clock arrival at SRAM and slice pins | own bound of 5% | 3.6% (slice), 2.0% (top) | own check on clock tree databases (ec88d8f) |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | top-signoff-4 (ec88d8f) |
| Coverage | 90% lines and branches | 99.8% and 99.6% | top-signoff-4 (ec88d8f) |
| Sign-off | SIGNOFF PASS at both levels | PASS at both levels | slice-signoff-5, top-signoff-4 |

What stays open or unchecked:

- The locked limit `cells` is twice the specification's cell estimates at
  both levels (52,000 and 32,000 for 26,000 and 16,000); it stands in
  signoff/pending as `lock-cells`. The measured counts (15,832 and 22,340
  synthesized cells) lie within 1.5 times the estimates.
- The sign-off DRC ran on 331 of the top's 1,652 windows, as the command
  draws them; the rest of the die was not checked by the deck in this run.
- Figures that rest on the SRAM's typical-only timing view and its power
  are estimates, the IR drops among them.
- The slice abstract that the top reads gives each pin the metal of its
  net on the pin's layer and holds obstructions only within 1 um of the
  slice's edges; a level that places the slice must block M1 to M6 over
  the rest (Kaunas-BGS integration notes, section 8).

The RTL is frozen at 4ef3308 (record `rtl_freeze`).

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
