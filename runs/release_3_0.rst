.. ===========================================================================
.. release_3_0.rst : release 3.0 of Kaunas-BGS, the six-slice derivative
.. ===========================================================================

=========================
Kaunas-BGS release 3.0
=========================

Release 3.0 is commit ed7c241. It is a six-slice derivative of the engine,
``kaunas_bgs6``: six slices, 48 SRAM macros and 12 luma bins, at 1.0 GHz,
with release 1.3's function in every other respect (Kaunas-BGS plan,
section 12). Its slice is the release 1.3 slice as it was signed off, and
only the top is new, in a die of 505 x 280 um. Releases 1.0 to 2.0 are not
changed.

1 Verdicts
==========

``make signoff`` ran from an empty build folder at that commit on
2026-12-24, from 09:09:02 to 11:21:49 UTC (132 minutes 47 seconds), with
releases 1.1 to 1.3 and the derivative on one line and the 1.1 GHz grade on
another beside it; the grade's line ended at 10:14. A second build (section
3) ran beside its first 19 minutes. The derivative was built once the
release 1.3 slice had been signed off (10:32) and was judged beside the
release 1.2 top with that slice, and its part, from its sources to the end
of its own checks, took 45 minutes (10:32:40 to 11:17:25). The release 1.3
slice's configuration ran once. The runs of the release are listed in the
table below.

An earlier ``make signoff`` at the same commit, from 07:08:55 to 08:59:51
UTC on the same day, ended with the same verdicts and the same checksums,
but the machine was shut down during the release run that followed it,
and its build folder was lost. The release was therefore run again from an
empty build folder, and every run and figure in this record is from that
second run.

=========================  ================================  ===============================================
Run                        Command                           Verdict
=========================  ================================  ===============================================
eco-start                  ``make signoff``                  both release 1.1 levels as released
slice-signoff-19           ``make signoff``                  SIGNOFF PASS, 30 passed, 4 not applicable
eco-signoff-5              ``make signoff``                  SIGNOFF PASS, 33 passed, 1 not applicable
own checks, release 1.2    ``make signoff``                  21 passed, 0 failed, 0 skipped
eco-slice-start            ``make signoff``                  the release 1.1 slice and the release 1.2 top
                                                             as released
slice-eco-signoff-3        ``make signoff``                  SIGNOFF PASS, 32 passed, 2 not applicable
top-eco-slice-signoff-3    ``make signoff``                  SIGNOFF PASS, 33 passed, 1 not applicable
slice comparison           ``make signoff``                  the five release 1.3 slice files equal, and
                                                             each with one byte changed fails
top6-signoff-1             ``make signoff``                  SIGNOFF PASS, 32 passed, 2 not applicable
own checks, derivative     ``make signoff``                  22 passed, 0 failed, 0 skipped
own checks, release 1.3    ``make signoff``                  21 passed, 0 failed, 0 skipped
benches of 1.2 and 1.3     ``make signoff``                  each fails in its new frame on the release
                                                             before, RTL and netlist, and passes on its own
slice-1100-signoff-2       ``make signoff``                  SIGNOFF PASS, 31 passed, 3 not applicable
top-1100-signoff-2         ``make signoff``                  SIGNOFF PASS, 32 passed, 2 not applicable
own checks, grade          ``make signoff``                  22 passed, 0 failed, 0 skipped
top6-release-1             ``signoff run --release``         SIGNOFF PASS, 32 passed, 2 not applicable
=========================  ================================  ===============================================

The release run of the derivative ran once ``make signoff`` had ended, on
the same build, into a folder of its own (``build/release/kaunas_bgs6``),
from 11:46:25 to 12:06:02 UTC. Nothing was open, and the
pending list holds no row. The derivative's runs judged the planted faults
(26 of 26 in top6-signoff-1, of which two are planted only at a release,
and 28 of 28 in top6-release-1 in top6-release-1) and the record, 21 of 21 figures. Its
levels check read the verdict of slice-eco-signoff-3. The last lines of
the derivative's runs were::

    SIGNOFF PASS kaunas_bgs6: 32 passed; not applicable: frozen, antenna
    SIGNOFF PASS kaunas_bgs6: 32 passed; not applicable: frozen, antenna

The record rows of ``kaunas_bgs6`` were written by the development run
top6-signoff-dev-1 with ``--record`` on this layout, and no later run
overwrote them. top6-signoff-1 gave the same figures to the last digit
(setup slack 0.069506 ns, hold slack 0.009998 ns, power 163.659 mW).

The release 1.1, 1.2 and 1.3 runs and the grade's gave the verdicts and
figures of release 2.0's runs, with the faults and records judged as there
(15 of 15 and 10 of 10 faults for release 1.3, 16 of 16 and 23 of 23 for
the grade).

2 Figures
=========

The derivative's main figures are given in the table below, with those of
release 1.3 for comparison. Those of release 1.3 are from its own record;
the derivative's from top6-signoff-1 and the own checks that followed it.

=========================================  =====================  =====================
Figure                                     Release 1.3            Release 3.0
=========================================  =====================  =====================
slices, SRAM macros, luma bins             8, 64, 16              6, 48, 12
die                                        585 x 280 um,          505 x 280 um,
                                           163,800 um2            141,400 um2
iteration                                  6,193 cycles, 6.19 us  6,193 cycles, 6.19 us
slicing                                    1.005 cycles a pixel   1.005 cycles a pixel
top setup, SS / TT / FF                    +80.9 ps at SS         +69.5 / +97.5 / +111.4 ps
top hold, FF / TT / SS                     +7.6 ps                +10.0 / +16.5 / +28.0 ps
flat setup, hold                           +38.7 ps, +9.4 ps      +38.7 ps, +7.5 ps
clock slew at the registers, TT, top       44.7 ps                46.7 ps
mean ``clk_core`` arrival, SS              408.6 ps               364.8 ps
power at the workload, TT                  217.7 mW               163.7 mW
top IR drop                                0.91%                  0.88% (VSS)
worst slice instance IR drop               1.10%                  1.25% (``u_slice_4``)
SLVT share, top                            11.4%                  11.8%
logic cells, top                           n/a                    20,570 (32,000)
placed cells, top                          28,995 and 552 spares  25,719 and 456 spares
spare groups, top, worst reach             46, 23.3 um            38, 23.7 um
scan chains                                19                     15
mutants, top draw                          26 of 30, 18 of 20     26 of 30, 18 of 20
coverage, lines and branches               met                    99.6%, 99.4%
=========================================  =====================  =====================

The top's worst setup path is the stream reset into ``s_guide_tready``,
bounded by one core period less the stream output budget, a path that does
not cross the slice. The worst hold path is a scan path in the slicer at
FF. The drop of each slice instance, from ``make DERIVATIVE=6
check-ir-slices`` on the release build, is given in the table below, in
percent of the supply with every slice at 26.80 mW.

=========  =====  =====  ==============  ===============
Instance   VDD    VSS    at 1.25 x, VDD  at 1.25 x, VSS
=========  =====  =====  ==============  ===============
u_slice_0  0.92   0.88   1.15            1.10
u_slice_1  1.07   1.19   1.34            1.48
u_slice_2  1.09   1.05   1.36            1.31
u_slice_3  1.07   1.07   1.34            1.34
u_slice_4  1.25   1.05   1.57            1.31
u_slice_5  0.81   0.92   1.01            1.15
=========  =====  =====  ==============  ===============

The limit is 2.4% at peak. ``u_slice_4`` drops most, in the north-east
corner beyond the last bump column and row, and the slices beside the
keep-out drop least (Kaunas-BGS grid note, section 4).

The own checks on the derivative gave, among their result lines::

    flat_timing: PASS, worst setup 38.7 ps (func_ss), worst hold 7.5 ps (shift_ff), 4 scenes
    ir_slices: PASS, worst u_slice_4 VDD 1.25% (top 0.78% + slice 0.47%) against 2.40%, margin 1.15%
    scan_shift: PASS, kaunas_bgs: 15 chains of 1538, 1537, ... 2979, 2979, 1490 cells shifted through at 100 MHz
    port_skew: PASS, kaunas_bgs: 12 macro arrivals, the worst 2.9% of the period from the registers' mean (at most 5%)
    spares: PASS, kaunas_bgs: all 9 rules held; 38 groups, 456 cells, 1.77% of 25,719 placed cells, worst reach 23.7 um
    view_check: PASS, kaunas_bgs: 3 views at ss, tt and ff: setup and hold of 160 ports within 5.7 ps of the layout
    slice_compare: PASS, the slice abstract, SS, TT and FF views and GDS that the derivative reads equal release 1.3's (GDS 47846aee)

3 Checksums
===========

The final DEF and GDS of the derivative, and the release 1.3 slice GDS
that it holds, are given in the table below. A second build at ed7c241, in
a build folder of its own (``make eco-slice-views eco-slice-gds``, then
``make DERIVATIVE=6 build/kaunas_bgs6/final.gds``, from 09:09:07 to
09:28:10 UTC, beside the first 19 minutes of the release build), gave the
same three files byte for byte, and so did the development build and the
earlier release build (section 1).

=======================================  ======================================================================
File                                     sha256
=======================================  ======================================================================
``build/kaunas_bgs6/final.def``          ``05410108efb029c22577539f556467eb0ff7e577f14434b3a17cbd0387c3d638``
``build/kaunas_bgs6/final.gds``          ``3c2c7abc28dba1ec457e1539156d1f49e6701dda6d9401a0a35466a6b6d8e92d``
``build/bgs_slice_eco/final.gds``        ``47846aee7c338a531e04b86d5e12cd91f0fbee461ffead2406108d746e8c26f2``
=======================================  ======================================================================

The release 1.1 and 1.2 layouts held their record checksums (``eco-start``
and ``eco-slice-start``); the release 1.3 slice's final DEF and GDS were
those of the release 1.3 record (``59ca18d8...`` and ``47846aee...``), with
the top's at ``b826768a...`` and ``b3f30378...``; and the grade's four
files were those of the release 2.0 record (``7b2bb613...``,
``125d40ec...``, ``19a7a932...`` and ``e570ccb4...``).

4 Continuous integration
========================

Review row D3 asks for CI's time before and after its steps were run side
by side. Each run below is ``.ci/run`` in a clean clone with an empty HOME
on this machine's 15 cores.

=========  ===============================  =====  ===============  ==========================
Commit     CI steps                         Steps  Time             Result
=========  ===============================  =====  ===============  ==========================
23b5179    release 2.0, one after another   20     730 s (12 min)   9 passed, 11 failed
ed7c241    release 3.0, side by side        24     467 s (8 min)    24 passed, 0 failed
=========  ===============================  =====  ===============  ==========================

Both ran on 2026-12-24 with the machine otherwise idle, the first from
12:12:26 UTC and the second from 13:54:55 UTC. Release 3.0's CI runs four
more steps (the derivative's design, bench, mutant and coverage checks and
its synthesis with an early run) in 64% of the time that release 2.0's took
for its 20. The 11 steps that failed at 23b5179 are its sign-off command
steps, and each failed in its lock check alone: the locked limits now
include the derivative's, which that commit does not hold. Every other
check of those steps ran to its end and passed, so the time is that of the
full work.

5 Open and unchecked
====================

- ``u_slice_0`` ends 0.22 um west of the keep-out margin (206.28 um, not
  206.50 um), and ``u_slice_5`` starts 0.28 um east of it, because each
  slice is stepped along the site grid until its pins lie on the top's
  tracks, and the south slices are snapped toward their pockets.
- The worst slice instance for IR drop is ``u_slice_4``, not one of the
  slices beside the keep-out that the plan expected to draw from the
  farthest bumps (section 2).
- The derivative's mutant draw of all modules is at its bar, 26 of 30. Its
  survivors (all 0, 8, 10 and 16; control 100 and 101) are of the kinds
  that survive in the 8-slice top, none proved equivalent (record of
  mutant survivors, section 8).
- The record rows come from top6-signoff-dev-1, written before the planted
  faults were listed in the configuration; top6-signoff-1 judged them
  21 of 21.
- The CI step that judges the derivative's synthesis by an early run reads
  the committed release 1.3 slice views when no slice is built, and takes
  the slice's ports from the RTL, since CI builds no slice LEF.
- The sign-off DRC deck ran on 286 of the derivative's 1,428 windows, as
  the command draws them. The rest of the die was not checked by the deck
  in this run.
- The comparison of RTL and netlist rests on 20,000 random cycles for 218
  of the derivative's 23,244 compare points.
- The SRAM has a typical-only timing view. The SRAM timing margins, the
  power and every IR drop are estimates.
- The items of release 1.3 that its record lists hold for the derivative's
  slice, which is that slice.
