.. ===========================================================================
.. release_1_0.rst : release 1.0 of Kaunas-BGS
.. ===========================================================================

=========================
Kaunas-BGS release 1.0
=========================

Release 1.0 is commit a80ae44. ``make signoff`` rebuilt both levels from an
empty build folder at that commit and signed them off (``slice-signoff-8``
and ``top-signoff-7``, record ``clean_signoff``), and the own checks passed
on the same databases. The release runs then judged the same build with
the sign-off command's release bars, each into an output folder of its
own.

1 Verdicts
==========

The runs of the release are listed in the table below.

=================  ================================  ===============================================
Run                Command                           Verdict
=================  ================================  ===============================================
slice-signoff-8    ``make signoff``                  SIGNOFF PASS, 30 passed, 4 not applicable
top-signoff-7      ``make signoff``                  SIGNOFF PASS, 32 passed, 2 not applicable
own checks         ``make signoff``                  17 passed, 0 failed, 0 skipped
slice-release-1    ``signoff run --release``         SIGNOFF PASS, 30 passed, 4 not applicable
top-release-1      ``signoff run --release``         SIGNOFF PASS, 32 passed, 2 not applicable
=================  ================================  ===============================================

Nothing was open: the pending list holds no row. The release runs planted
every fault, the two of the checks across the levels included, which only a
release plants: the top caught 19 of 19 and the slice 7 of 7. Their
figures equal those of the sign-off runs, and both judged the record of
main figures and passed it. The top's levels check read the verdict of
``slice-signoff-8`` for the slice's GDS. Run side by side, the slice's release run
took 13 minutes and the top's 26. The last lines were::

    SIGNOFF PASS bgs_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS kaunas_bgs: 32 passed; not applicable: frozen, antenna

2 Targets
=========

Every target of the statement of work is given in the table below against
its measured figure. The figures come from ``slice-signoff-8``,
``top-signoff-7`` and the own checks of the same make.

======================================================  ==========================================  ==========================================
Target                                                  Specification                               Measured
======================================================  ==========================================  ==========================================
core clock, functional mode                             1.0 GHz                                     met at SS in both levels and flat
stream clock, asynchronous                              600 MHz                                     met, crossings bounded to 1.0 ns
scan shift                                              100 MHz, full scan                          met in the shift mode; 19 chains shift
setup at SS, 0.63 V, 100 C, 5% OCV                      met                                         slice +32.9 ps, top +39.4 ps, flat +16.0 ps
hold at SS and FF                                       met                                         slice +14.7 ps, top +9.3 ps, flat +9.7 ps
setup and hold uncertainty                              30 ps core, 50 ps stream, 10 ps hold        applied in both modes
stream port delays                                      750 ps in, 830 ps out                       met; worst output setup +57.2 ps
slice utilization at RTL freeze                         54%                                         54.2%
channels between slices                                 at most 12 um                               11.72 um, rows 11.88 um
SLVT share of cells at each level                       at most 35%                                 slice 16.1%, top 9.7%
static IR drop, worst instance of each slice and top    3% at 1.25 times peak power                 1.41% (``u_slice_3`` VDD, 1.13% at peak);
                                                                                                    top 0.91% at peak (1.14% at 1.25 times)
iteration time                                          about 6,200 cycles                          6,193 cycles
slicing rate                                            1 pixel a cycle (1.02)                      1.005 cycles a pixel
size                                                    about 224,000 placed cells, 64 SRAMs        199,308 placed cells, 64 SRAMs
outline                                                 about twice as wide as tall                 585 x 280 um (2.1), slices in two rows of four
outline goals at RTL freeze                             14,300 um2 slice, 164,000 um2 top           14,234 um2, 163,800 um2
keep-out                                                80 x 80 um, no cells, no routing below M8   held (floorplan check, view check)
pins                                                    stream north, scan west                     held (floorplan check, view check)
layers                                                  slices M1 to M6, top signals to M7          held (sign-off routing check)
supply                                                  bumps on a 50 um staggered array only       56 bumps, 28 VDD and 28 VSS
mutants                                                 26 of 30, 14 of 20 at each level            slice 29 and 16, top 27 and 18
coverage                                                90% of lines and branches                   slice 100% and 100%, top 99.8% and 99.6%
======================================================  ==========================================  ==========================================

The power and IR drop figures rest on the SRAM's typical-only view and are
estimates. The DRC deck ran on 36 of the slice's 156 windows and 331 of the
top's 1,652, as the sign-off command draws them.

3 Hand-off
==========

``make handoff`` writes the views of both levels from the final databases
of this build, and the README of the hand-off folder names the commit. The
top's LEF and Liberty views are committed under ``views/kaunas_bgs/``, and
the rebuilt check of ``top-signoff-7`` found them equal to those just
built. The view check passed on them (SS view within 5.4 ps of the
layout).
