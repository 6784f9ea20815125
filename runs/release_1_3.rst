.. ===========================================================================
.. release_1_3.rst : release 1.3 of Kaunas-BGS
.. ===========================================================================

=========================
Kaunas-BGS release 1.3
=========================

Release 1.3 is commit 1a08e1b, a change of the released slice. The
reciprocal code of the prepare unit is rounded to nearest (Kaunas-BGS
interface, section 5.3), which changes six of its sixteen codes. The change
was planned in metal alone, but the slice's spare groups cannot hold the new
code logic, so it is made in the base layers of the release 1.1 slice, as a
patch on the released database with every other net held (record of the
release 1.3 trials). One new slice GDS and new slice Liberty views serve all
eight instances. The slice's LEF is that of release 1.1 and the top's layout
that of release 1.2, byte for byte.

1 Verdicts
==========

``make signoff`` ran from an empty build folder at that commit in
116 minutes 48 seconds, of which the rebuild and sign-off of releases 1.1
and 1.2 took about 65. The runs of the release are listed in the table below.

=======================  ================================  ===============================================
Run                      Command                           Verdict
=======================  ================================  ===============================================
eco-start                ``make signoff``                  both release 1.1 levels as released
slice-signoff-17         ``make signoff``                  SIGNOFF PASS, 30 passed, 4 not applicable
eco-signoff-3            ``make signoff``                  SIGNOFF PASS, 33 passed, 1 not applicable
own checks, release 1.2  ``make signoff``                  21 passed, 0 failed, 0 skipped
bench, release 1.2       ``make signoff``                  fails in frame "no iterations" on release 1.1,
                                                           passes on release 1.2
eco-slice-start          ``make signoff``                  the release 1.1 slice and the release 1.2 top
                                                           as released
slice-eco-signoff-1      ``make signoff``                  SIGNOFF PASS, 32 passed, 2 not applicable
top-eco-slice-signoff-1  ``make signoff``                  SIGNOFF PASS, 33 passed, 1 not applicable
own checks, release 1.3  ``make signoff``                  21 passed, 0 failed, 0 skipped
bench, release 1.3       ``make signoff``                  sparse run fails in frame "rounded codes"
                                                           on release 1.2 RTL and netlists, passes on
                                                           release 1.3
slice-eco-release-1      ``signoff run --release``         SIGNOFF PASS, 32 passed, 2 not applicable
top-eco-slice-release-1  ``signoff run --release``         SIGNOFF PASS, 33 passed, 1 not applicable
slice-eco-drc-seed2-     ``signoff run --only drc``,       drc passed on another draw of windows
release                  ``--seed 2``
=======================  ================================  ===============================================

Nothing was open, and the pending list holds no row. The slice's run judged
``[frozen]`` (24 of 24 items), its goals, the planted faults (15 of 15) and
the record that slice-eco-record-1 had written. The top's run judged
release 1.2's ``[frozen]`` table against the release 1.1 top (25 of 25
items), the planted faults (10 of 10) and the record of
top-eco-slice-record-1, and its levels check read the verdict of
slice-eco-signoff-1. The last lines of the two runs were::

    SIGNOFF PASS bgs_slice_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS kaunas_bgs_eco_slice: 33 passed; not applicable: antenna

The frozen check of the slice gave::

    PASS  frozen       24 of 24 items passed
            note: layer/M1: frozen.except allows 85 changes
            note: layer/M4: frozen.except allows 46 changes
            note: layer/M5: frozen.except allows 1 changes
    cells_added 45, cells_removed 17, cells_resized 0, cells_moved 0, nets_rerouted 85

2 The change
============

The patch ``eco/slice_patch.csv`` copies the patched synthesis's cone of the
three changed registers (``u_prepare.stage2_mu[0]`` to ``[2]``) into the
release 1.1 slice. Its figures and the masks that it touches, from the
stage's comparison (``build/bgs_slice_eco/reports/mask_compare.txt``), are
given in the table below.

============================  ==============================================
Item                          Release 1.3
============================  ==============================================
cells added                   45 (``eco_rounding_0`` to ``eco_rounding_44``)
cells removed                 17, which fed the three registers alone
cells moved or resized        none; the fill of the new cells' rows changed
spare cells used              none
nets routed again             68, on M2 to M4, with every other net held
nets that differ              85, the 68 and the 17 removed with their cells
router markers                0
masks                         the base layers (cells with their M1), V1 to
                              V3, M2 to M4, and M5 and V4, which lost one
                              wire and two vias of ``_02563_``
slice abstract                release 1.1's, byte for byte
top layout                    release 1.2's final DEF, byte for byte
============================  ==============================================

The comparison stopped once on a DEF copy with one neighbour's wire moved
and once on one with a patched wire lifted to M5, both in ``make
check-eco-slice-compare`` and as planted faults of the slice's run.

3 Figures against release 1.2
=============================

The figures that moved are given in the table below. Every other target
figure of the README is that of release 1.2.

============================  ==================  ==================
Figure                        Release 1.2         Release 1.3
============================  ==================  ==================
slice setup, SS               +39.3 ps            +39.3 ps
slice hold, FF                +16.5 ps            +16.5 ps
slice cell area               2,783.7 um2         2,786.2 um2
slice placed cells            19,426              19,454
slice power, workload, TT     26.64 mW            26.80 mW
top power, workload, TT       216.4 mW            217.7 mW
top setup and hold            +80.9 ps, +7.6 ps   +80.9 ps, +7.6 ps
patched code paths, setup SS  +374.1 ps           +319.9 ps
patched code paths, hold FF   +69.4 ps            +90.1 ps
============================  ==================  ==================

The slack of the slice's ports and halo paths did not change (``make
eco-slice-report``, record of the release 1.3 trials, section 3).

4 DRC windows of the change
===========================

The slice's run drew 36 of its 156 windows. The changed wiring and the new
cells lie in four windows, and the run drew three of them, leaving out the
window at x 65.4 to 76.0 um and y 9.1 to 20.0 um (``eco/drc_windows.py``).
slice-eco-drc-seed2-release, another draw on the same build, drew all four,
and its drc check passed, as slice-eco-drc-seed2 had on the development
build.

5 Checksums
===========

The final files of the release build, and of a second build of the layouts
at the same commit in another build folder, are given in the table below.
The two builds gave the same files, byte for byte, and the release 1.1 and
1.2 files equal those of their records.

====================================  ====================================================================
File                                  SHA-256
====================================  ====================================================================
``bgs_slice/final.def``               ``6de869234c2dbf64c85dba64727e1268f4515421ffbc0c4a1f8df657f8946535``
``bgs_slice/final.gds``               ``952b48299ce31d02592fb2ad6f88cf243e0fa7c5ad243e0942eeeeecfc71743b``
``kaunas_bgs_eco/final.def``          ``b826768a25abd26cbb31aae9e0c40777224bfe5710c6c8b02eea64fc1f918f1a``
``kaunas_bgs_eco/final.gds``          ``f52d0607e5b5fdcc63e728eb7b306b9a972d9f9c7e8b0ddb0c039999ca2053d4``
``bgs_slice_eco/final.def``           ``59ca18d822edb79f36af93bb4143b9d22f22011ddfed0271d87faf12ba4388cb``
``bgs_slice_eco/final.gds``           ``47846aee7c338a531e04b86d5e12cd91f0fbee461ffead2406108d746e8c26f2``
``kaunas_bgs_eco_slice/final.def``    ``b826768a25abd26cbb31aae9e0c40777224bfe5710c6c8b02eea64fc1f918f1a``
``kaunas_bgs_eco_slice/final.gds``    ``b3f30378635c52f4f6b78a0e59f9217c903939304168a59592c4185c7f4800b8``
====================================  ====================================================================

The second build ran ``make eco-slice-gds eco-slice-top`` from an empty
build folder in 15 minutes, at the same thread counts.

6 Open and unchecked
====================

- The change needs base layers, so every base-layer mask of the slice is
  made again, besides V1 to V4 and M2 to M5.
- The input nets of the new cone, which also lost pins of removed cells,
  were routed anew on M2 to M4 rather than keeping their wiring and gaining
  a branch.
- The sign-off DRC deck draws 36 of the slice's 156 windows and 331 of the
  top's 1,652 in each run. Apart from the four windows of the change, the
  rest of each die was not checked in these runs.
- The SRAM has a typical-only timing view, so its margins, the power and
  every IR drop are estimates.
- Mutant survivors, none proved equivalent: the slice's 1 of 30 and 4 of 20,
  as in release 1.1, and the top's 4 of 30 and 2 of 20, as in release 1.2.
- The rtl check rests on random runs for 271 of the changed slice's 9,923
  compare points.
- The derivation compared 504 of the slice's 3,075 registers on random
  patterns alone; the sign-off's equivalence check of the changed netlist
  against the patched synthesis passed.
