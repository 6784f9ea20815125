.. ===========================================================================
.. release_2_0.rst : release 2.0 of Kaunas-BGS, the 1.1 GHz grade
.. ===========================================================================

=========================
Kaunas-BGS release 2.0
=========================

Release 2.0 is commit 10216ab. It is a 1.1 GHz speed grade of the engine,
a new base-layer implementation of both levels with ``clk_core`` at
0.909 ns, made as a drop-in for release 1.3 (Kaunas-BGS plan, section 11).
It keeps release 1.3's function, each level's outline and pins, the bumps
and the stream port timing, and is signed off as ``bgs_slice_1100`` and
``kaunas_bgs_1100``. Releases 1.0 to 1.3 are not changed.

1 Verdicts
==========

``make signoff`` ran from an empty build folder at that commit, with the
releases 1.1 to 1.3 and the grade side by side, in 130 minutes 31 seconds. The grade's
line, layouts, sign-off of both levels and own checks, took 68 minutes.
The runs of the release are listed in the table below.

=======================  ================================  ===============================================
Run                      Command                           Verdict
=======================  ================================  ===============================================
eco-start                ``make signoff``                  both release 1.1 levels as released
slice-signoff-18         ``make signoff``                  SIGNOFF PASS, 30 passed, 4 not applicable
eco-signoff-4            ``make signoff``                  SIGNOFF PASS, 33 passed, 1 not applicable
own checks, release 1.2  ``make signoff``                  21 passed, 0 failed, 0 skipped
eco-slice-start          ``make signoff``                  the release 1.1 slice and the release 1.2 top
                                                           as released
slice-eco-signoff-2      ``make signoff``                  SIGNOFF PASS, 32 passed, 2 not applicable
top-eco-slice-signoff-2  ``make signoff``                  SIGNOFF PASS, 33 passed, 1 not applicable
own checks, release 1.3  ``make signoff``                  21 passed, 0 failed, 0 skipped
benches, releases 1.2    ``make signoff``                  each fails in its new frame on the release
and 1.3                                                    before, RTL and netlist, and passes on its own
slice-1100-signoff-1     ``make signoff``                  SIGNOFF PASS, 31 passed, 3 not applicable
top-1100-signoff-1       ``make signoff``                  SIGNOFF PASS, 32 passed, 2 not applicable
own checks, grade        ``make signoff``                  22 passed, 0 failed, 0 skipped
slice-1100-release-1     ``signoff run --release``         SIGNOFF PASS, 31 passed, 3 not applicable
top-1100-release-1       ``signoff run --release``         SIGNOFF PASS, 32 passed, 2 not applicable
=======================  ================================  ===============================================

Nothing was open, and the pending list holds no row. The grade's runs
judged the planted faults (16 of 16 at the slice; 23 of 23 at the top, and
25 of 25 in the release run) and the record, 19 of 19 figures at the
slice and 21 of 21 at the top. The top's levels check read the verdict of
slice-1100-signoff-1. The release runs were started once the grade's line
of ``make signoff`` had ended, while releases 1.1 to 1.3 were still being
judged, and read the same build. The last lines of the grade's runs were::

    SIGNOFF PASS bgs_slice_1100: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS kaunas_bgs_1100: 32 passed; not applicable: frozen, antenna

The record rows of ``kaunas_bgs_1100`` were written by the development run
top-1100-record-2 on this layout. A later run on another layout
(top-1100-record-3, record of the grade's attempts, section 6) overwrote
them, and they were put back from the figures that top-1100-record-2
printed, to five significant digits. The release's run gave the same
figures to the last digit (setup slack 0.016158 ns, hold slack 0.01136 ns,
power 240.08 mW).

2 Figures
=========

The grade's main figures are given in the table below, with those of
release 1.3 for comparison.

=========================================  =====================  =====================
Figure                                     Release 1.3            Release 2.0
=========================================  =====================  =====================
``clk_core`` period                        1.000 ns               0.909 ns
iteration                                  6,193 cycles, 6.19 us  6,193 cycles, 5.63 us
slice setup, hold                          +39.3 ps, +16.5 ps     +29.7 ps, +15.5 ps
top setup, hold                            +80.9 ps, +7.6 ps      +16.2 ps, +11.4 ps
flat setup, hold                           +38.7 ps, +9.4 ps      +16.1 ps, +11.1 ps
power at the workload, TT                  217.7 mW               240.1 mW
slice power                                26.8 mW                29.57 mW
slice IR drop                              0.50%                  0.54%
worst slice instance IR drop               1.10%                  1.17%
top IR drop                                0.91%                  1.01%
SLVT share, slice and top                  17.8%, 11.4%           25.5%, 11.9%
placed cells, slice and top                19,454, 28,995         19,876, 30,263
spare groups, slice and top                25, 46                 25, 44
=========================================  =====================  =====================

The top's worst setup path is the stream reset into ``m_depth_tvalid``,
bounded by one core period less the stream output budget (79 ps). The
netlist step of the grade (record of the grade's attempts, section 4) feeds
the reset port into the last gate of the three cleared outputs, which the
run's path shows::

    rst_stream_n (in) -> input buffer -> AND2 -> output buffer -> m_depth_tvalid
    slack +16.2 ps at SS

3 Drop-in
=========

The own drop-in check gave::

    dropin: PASS, equal to release 1.1: top outline 585 x 280 um and 217 signal and
    2 supply pins (247,815 shapes); slice outline 113.13 x 125.82 um and 238 pins as
    drawn, abstract pins within 0.5 um of their edges (125 of 238 of another inward
    extent than release 1.1's abstract); 896 bump source points; M9 straps of the
    final DEF equal the committed LEF's and release 1.1's final DEF (12519 M9 wires
    and vias)

The top's LEF equals release 1.1's in its outline and in every pin, supply
pins included; only its obstructions differ. The slice's pins as drawn equal
release 1.1's. In the slice's abstract each pin also takes its net's own
metal up to 0.5 um inside the edge, and 125 of the 238 reach a different
depth than in release 1.1, because the slice is routed anew. The slice's
abstract is read by the top alone.

4 Checksums
===========

The final DEF and GDS of the grade are given in the table below. A second
build of the grade's layouts at 10216ab, in a build folder of its own
(``make GRADE=1100 gds-kaunas_bgs``, 9 minutes 18 seconds), gave the same
four files byte for byte, and so did the development build.

=======================================  ======================================================================
File                                     sha256
=======================================  ======================================================================
``build/bgs_slice_1100/final.def``       ``7b2bb613c0a372527c79a4daa8de012329c51434fbb6943cb923693cef2697fb``
``build/bgs_slice_1100/final.gds``       ``125d40ec8674b01e5f6b411a172077b212317620d4985aa176bc3e49a8bd4d3d``
``build/kaunas_bgs_1100/final.def``      ``19a7a932c9ef881eeac568d4ab44ca80517144cde8d51a0a9c5bed34b4478c08``
``build/kaunas_bgs_1100/final.gds``      ``e570ccb4adc506040ef9183e12fc8fb53336b962a4424afdcc7737bba61a7afa``
=======================================  ======================================================================

The release 1.1 and 1.2 layouts held their record checksums (``eco-start``
and ``eco-slice-start``), and the release 1.3 slice's final DEF and GDS
were those of the release 1.3 record (``59ca18d8...`` and ``47846aee...``), with the top's at ``b826768a...`` and ``b3f30378...``.

5 Open and unchecked
====================

- The slice abstract's pins differ from release 1.1's in inward extent at
  125 of 238 pins (section 3).
- The top's record rows were put back from a run's printed figures
  (section 1).
- The sign-off DRC deck ran on 36 of the slice's 156 windows and on a
  sample of the top's, as the command draws them. The rest of each die was
  not checked by the deck in these runs.
- The SRAM has a typical-only timing view. The SRAM timing margins, the
  power and every IR drop are estimates.
- Mutant survivors are those of release 1.3, none proved equivalent; the
  top's draw of all modules is at its bar, 26 of 30 (record of mutant
  survivors, section 7).
- The CI run of this commit (``.ci/run``, clean clone, empty HOME) passed
  20 of 20 steps in 20 minutes.
