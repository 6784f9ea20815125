.. ===========================================================================
.. release_1_1.rst : release 1.1 of Kaunas-BGS
.. ===========================================================================

=========================
Kaunas-BGS release 1.1
=========================

Release 1.1 is commit a48d692, the base-layer release that adds spare cells
to both levels, gives the slice an abstract that protects it without the
top's blockage, and tests the cases that release 1.0 left untested (the
Kaunas-BGS integration notes, sections 7.1 and 10, and the Kaunas-BGS design
review, section 2). ``make signoff`` rebuilt both levels from an
empty build folder at that commit and signed them off (``slice-signoff-15``
and ``top-signoff-10``), and every own check passed on the same databases.
The release runs then judged the same build with the sign-off command's
release bars, each into an output folder of its own. The outline, the pins,
the bump map and the port budgets of both levels are those of release 1.0.

1 Verdicts
==========

The runs of the release are listed in the table below.

=================  ================================  ===============================================
Run                Command                           Verdict
=================  ================================  ===============================================
slice-signoff-15   ``make signoff``                  SIGNOFF PASS, 30 passed, 4 not applicable
top-signoff-10     ``make signoff``                  SIGNOFF PASS, 32 passed, 2 not applicable
own checks         ``make signoff``                  21 passed, 0 failed, 0 skipped
slice-release-2    ``signoff run --release``         SIGNOFF PASS, 30 passed, 4 not applicable
top-release-2      ``signoff run --release``         SIGNOFF PASS, 32 passed, 2 not applicable
=================  ================================  ===============================================

Nothing was open: the pending list holds no row. Both whole runs judged the
goals, the planted faults and the record of main figures. The release runs
planted every fault, the two of the checks across the levels included (flat
timing and the drop of each slice instance), which only a release plants:
the top caught 24 of 24 and the slice 10 of 10. Their figures equal those
of the sign-off runs, and both judged the record of main figures and passed
it. The top's levels check read the verdict of ``slice-signoff-15`` for the
slice's GDS. The whole ``make signoff`` took 38 minutes 55 seconds. Run
side by side with each other and with the second build of section 4, the
slice's release run took 15 minutes and the top's 27. The last lines of the
release runs were::

    SIGNOFF PASS bgs_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS kaunas_bgs: 32 passed; not applicable: frozen, antenna

The own checks (``make check-own``) on the same databases gave, in short::

    passed  check-reset-xcheck-*: 6 of 6 (RTL, synthesized and layout netlists of both levels)
    passed  check-scan-shift-*: slice 2 chains of 1538 and 1537 cells, top 19 chains, at 100 MHz
    passed  check-slvt-share-bgs_slice: slvt_share: PASS, final.def: 3520 of 19726 cells SLVT (17.8%, at most 35%)
    passed  check-slvt-share-kaunas_bgs: slvt_share: PASS, final.def: 3374 of 29547 cells SLVT (11.4%, at most 35%)
    passed  check-port-skew-bgs_slice: port_skew: PASS, bgs_slice: 8 macro arrivals, the worst 2.0% of the period from the registers' mean (at most 5%)
    passed  check-port-skew-kaunas_bgs: port_skew: PASS, kaunas_bgs: 16 macro arrivals, the worst 1.3% of the period from the registers' mean (at most 5%)
    passed  check-flat-timing: flat_timing: PASS, worst setup 38.7 ps (func_ss), worst hold 9.4 ps (func_ff), 4 scenes, ...
    passed  check-ir-slices: ir_slices: PASS, worst u_slice_3 VDD 1.09% (top 0.62% + slice 0.47%) against 2.40%, margin 1.31%, 16 instance rails
    passed  check-views-bgs_slice: view_check: PASS, bgs_slice: 6 views at ss, tt and ff: setup and hold of 235 ports within 4.0 ps of the layout ...
    passed  check-views-kaunas_bgs: view_check: PASS, kaunas_bgs: 3 views at ss, tt and ff: setup and hold of 160 ports within 5.7 ps of the layout ...
    passed  check-floorplan-built-bgs_slice: floorplan: PASS, bgs_slice place.def: all 34 rules held
    passed  check-floorplan-built-kaunas_bgs: floorplan: PASS, kaunas_bgs place.def: all 38 rules held
    passed  check-spares-bgs_slice: spares: PASS, bgs_slice: all 9 rules held; 25 groups, 300 cells, 1.54% of 19,426 placed cells, worst reach 19.9 um ...
    passed  check-spares-kaunas_bgs: spares: PASS, kaunas_bgs: all 9 rules held; 46 groups, 552 cells, 1.90% of 28,995 placed cells, worst reach 23.3 um ...
    passed  check-abstract-bgs_slice: abstract: PASS, 3,544,266 drawn shapes of final.gds on V0 M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 lie in pins or under obstructions of bgs_slice.lef ...
    21 passed, 0 failed, 0 skipped

The lines are shortened where they end in ``...``; the build folder's
``checks/own.txt`` holds them whole. The spare checks leave the clock tree
cells out of the reach rule (159 in the slice, 579 at the top), as the
plan allows, and say so.

2 Runs that led to the release
==============================

The runs between release 1.0 and this release are listed in the table
below. The development builds of the spare groups and the abstract are
described in the record of those runs (``spares_abstract``).

=================  ==========  ===============================================================
Run                Commit      Verdict, and what it showed
=================  ==========  ===============================================================
slice-signoff-9    c88c40d     FAIL in faults: the slice abstract was not built ahead of the
                               slice's run, so its planted fault found no LEF
slice-signoff-10   869f5ae     PASS; the own clock arrival check of the slice then failed
                               (5.6% of the period against 5%) and stopped ``make``
slice-signoff-11   e702441     FAIL in ir: VSS 0.608% against 0.6%, at an SRAM clock buffer
slice-signoff-12   4ddce27     FAIL in record only: the spares moved the slice's figures
slice-signoff-13   4ddce27     PASS, with ``--record``: the slice's figures renewed
top-signoff-8      4ddce27     stopped by a restart of the machine, after its clocks check
                               had failed: clock slew 98.4 ps at TT (at most 60 ps) on 804
                               of 8,524 register clock pins, in the centre pocket
slice-signoff-14   7a53423     PASS, record held
top-signoff-9      7a53423     FAIL in faults only, with ``--record``: the top's figures
                               renewed; two planted faults named their message as a pattern
=================  ==========  ===============================================================

The clocks check of ``top-signoff-8``, run again alone on a rebuilt top,
failed the same way. Its worst pin hung on a leaf buffer 68 um from the
middle of its 53 registers: the tree builder had put half of the centre
pocket's 342 leaf buffers more than 20 um, and up to 67 um, from the
registers that they drive, since the pocket, 75 to 80% full in every 10 um
square, had no room among the registers. Letting the buffers into the
pocket's placement group alone gave 90.9 ps on 659 pins. Each leaf buffer
is now moved to the mean place of its loads before legalization (commit
9553982), and the clock slew came out at 44.7 ps. Comparing the top's
rebuilt LEF with that of release 1.0 then showed that the pin placer had
moved 162 of the top's 217 signal pins along the north edge, within their
regions, since release 1.0; the floorplan now places every pin from a
table written from the release 1.0 LEF (commit 5aeb285), and the new LEF's
pins equal those of release 1.0. The faults check reads a planted fault's message as
plain text, and the two new faults of the view check, written as patterns,
were mended (commit 5edb6ea) and passed 22 of 22 in a run of the faults
alone on the same build.

3 Figures that the spares moved
===============================

The spare groups, the clock tree changes and the repair confined to the
nets that miss on extracted wires moved the main figures by more than the
record's 2%, so both levels' rows of ``runs/signoff.csv`` were renewed with
``--record`` (``slice-signoff-13`` and ``top-signoff-9``). The figures
before and after are given in the table below.

==========================  ================  ================  ================  ================
Figure                      slice, 1.0        slice, 1.1        top, 1.0          top, 1.1
==========================  ================  ================  ================  ================
setup slack, SS             +32.9 ps          +39.3 ps          +39.4 ps          +80.9 ps
hold slack, FF              +14.7 ps          +16.5 ps          +9.3 ps           +7.6 ps
cell area                   2,867.8 um2       2,783.7 um2       5,738.1 um2       5,599.4 um2
power, workload at TT       26.67 mW          26.64 mW          216.17 mW         216.42 mW
wire length                 128,677 um        127,738 um        444,461 um        437,073 um
synthesized cells           15,832            15,832            22,340            23,102
placed cells                20,931            19,726            31,860            29,547
of which spare cells        none              300               none              552
==========================  ================  ================  ================  ================

The top's synthesis reads the slice's slow view, which the slice's new
layout changed, and gave 762 more cells. The placed cells fell at both
levels. At the top, moving the leaf buffers to their registers took a
development build from 31,191 to 29,910 cells, most of them repair
buffers; the fall in the slice was not traced to a cause.

4 Exact rebuild
===============

The released databases are the start of the next metal-only change, so
they must rebuild exactly. The checksums (SHA-256) of the final DEF and GDS
of both levels in the build of ``make signoff`` are given in the table
below. A second build of the layouts at the release commit, in another
build folder and at the same pinned thread counts (synthesis 4, layout 8),
started beside the release runs, gave the same four files, byte for byte, in 7
minutes 39 seconds. The development build of commit 5aeb285, whose flow
files equal those of the release commit, gave them too.

=============================  ====================================================================
File                           SHA-256
=============================  ====================================================================
``bgs_slice/final.def``        ``6de869234c2dbf64c85dba64727e1268f4515421ffbc0c4a1f8df657f8946535``
``bgs_slice/final.gds``        ``952b48299ce31d02592fb2ad6f88cf243e0fa7c5ad243e0942eeeeecfc71743b``
``kaunas_bgs/final.def``       ``52c14d64f258f538fac48b1b1a38f72f9ff18d8e5535f3f80ff10c89c1ae54db``
``kaunas_bgs/final.gds``       ``ff9f27b301fbceb9e2854b55bf4467848deab3e87662e1246ede033c5b030324``
=============================  ====================================================================

5 Targets
=========

Every target of the statement of work is given in the table below against
its measured figure. The figures come from ``slice-signoff-15``,
``top-signoff-10`` and the own checks of the same make.

======================================================  ==========================================  ==========================================
Target                                                  Specification                               Measured
======================================================  ==========================================  ==========================================
core clock, functional mode                             1.0 GHz                                     met at SS in both levels and flat
stream clock, asynchronous                              600 MHz                                     met, crossings bounded to 1.0 ns
scan shift                                              100 MHz, full scan                          met in the shift mode; 19 chains shift
setup at SS, 0.63 V, 100 C, 5% OCV                      met                                         slice +39.3 ps, top +80.9 ps, flat +38.7 ps
hold at SS and FF                                       met                                         slice +16.5 ps, top +7.6 ps, flat +9.4 ps
setup and hold uncertainty                              30 ps core, 50 ps stream, 10 ps hold        applied in both modes
stream port delays                                      750 ps in, 830 ps out                       met; worst output setup +80.9 ps
clock slew at the registers, TT                         at most 60 ps                               slice 31.9 ps, top 44.7 ps
slice utilization at RTL freeze                         54%                                         54.2%
channels between slices                                 at most 12 um                               11.72 um, rows 11.88 um
SLVT share of cells at each level                       at most 35%                                 slice 17.8%, top 11.4%
static IR drop, worst instance of each slice and top    3% at 1.25 times peak power                 1.37% (``u_slice_3`` VDD, 1.09% at peak);
                                                                                                    top 0.91% at peak (1.14% at 1.25 times)
iteration time                                          about 6,200 cycles                          6,193 cycles
slicing rate                                            1 pixel a cycle (1.02)                      1.005 cycles a pixel
size                                                    about 224,000 placed cells, 64 SRAMs        187,355 placed cells, of which 2,952
                                                                                                    spare cells, and 64 SRAMs
spare cells                                             1% to 2% of each level, 25 um reach         slice 1.54%, 19.9 um; top 1.90%, 23.3 um
outline                                                 about twice as wide as tall                 585 x 280 um (2.1), slices in two rows of four
outline goals at RTL freeze                             14,300 um2 slice, 164,000 um2 top           14,234 um2, 163,800 um2
keep-out                                                80 x 80 um, no cells, no routing below M8   held (floorplan check, view check)
pins                                                    stream north, scan west; as release 1.0     held (floorplan check, view check); the
                                                                                                    217 signal pins of the top and 238 of the
                                                                                                    slice where release 1.0 has them
layers                                                  slices M1 to M6, top signals to M7          held (sign-off routing check)
supply                                                  bumps on a 50 um staggered array only       56 bumps, 28 VDD and 28 VSS
mutants                                                 26 of 30, 14 of 20 at each level            slice 29 and 16, top 27 and 18
coverage                                                90% of lines and branches                   slice 100% and 100%, top 99.8% and 99.6%
======================================================  ==========================================  ==========================================

The power and IR drop figures rest on the SRAM's typical-only view and are
estimates. The DRC deck ran on 36 of the slice's 156 windows and 331 of the
top's 1,652, as the sign-off command draws them.

6 Issue items
=============

The items of release 1.1 are given in the table below with the check or
run that holds each.

=======================================  ====================================================
Item                                     Held by
=======================================  ====================================================
spare groups at both levels              the spare check of each level: slice 25 groups,
                                         300 cells, worst reach 19.9 um; top 46 groups,
                                         552 cells, worst reach 23.3 um
slice abstract without the top's         the abstract check (3,544,266 drawn shapes in pins
blockage                                 or under obstructions); the top's routing check
                                         (0 router violations, no end-of-line marker) and
                                         DRC on its sample of windows
both resets in mid-traffic               bench run ``test=both_resets`` at both levels,
                                         passing; the testbench gained it for this
                                         release, and the RTL is unchanged since its freeze
every corner's view against the layout   the view check of both levels: the slice's 6 views
                                         within 4.0 ps and the top's 3 within 5.7 ps of the
                                         layout, against 10 ps
floorplan check result line              the own checks' summary shows it for both levels
exact rebuild                            section 4
hand-off views and inventories           the rebuilt check of ``top-signoff-10`` (6 of 6)
=======================================  ====================================================

7 Not run or not shown
======================

- The DRC deck ran on a sample of windows at each level, as listed above.
- The sign-off's comparison of RTL and netlist left 268 of the slice's
  9,923 compare points and 212 of the top's 26,613 to 64 random runs of
  20,000 cycles, as its notes say.
- The abstract check does not see the SRAMs' metal, which the kit does not
  draw.
- R14 of the design review has no planted fault for its asynchronous form,
  which a simulation without delays does not show.
- No metal-only change has been made on the released databases yet; the
  procedure of the integration notes, section 10.2, is untried.
