.. ===========================================================================
.. repair.rst : releases 1.4, 2.1 and 3.1, the repaired engines
.. ===========================================================================

=====================================
Kaunas-BGS releases 1.4, 2.1 and 3.1
=====================================

Releases 1.4 (1.0 GHz), 2.1 (1.1 GHz) and 3.1 (six slices) are commit
87c3ac8, whose layouts are those of commit e8e4a7f. They repair two RTL faults that releases 1.3, 2.0 and 3.0 share,
and each engine is laid out anew from the repaired RTL (Kaunas-BGS plan,
section 13).

1 Faults
========

Stream reset into the input FIFOs. The match and guide FIFO write enables
were ``s_match_tvalid && s_match_tready`` (and the guide's), where
``s_match_tready = match_ready && stream_rst_n`` and ``stream_rst_n`` falls
with ``rst_stream_n`` without a clock. The stream reset resets none of the
write pointers, their Gray copies or the 16 row clock-gate enables, which
only the later FIFO clear sets. A fall a few tens of ps before a taking
edge reaches those registers through paths of different depth, so they can
disagree: the Gray pointer advances over a row that was not written, or the
binary pointer takes part of its carry. The core sees the advanced pointer
two ``clk_core`` edges later and the reset one edge after that, so the idle
decoder loads the stale row, and a configuration word in it enters the
shadow registers, which the stream reset keeps. A zero-delay simulation
cannot show this. The crossing entry of scheme ``other`` from the two reset
ports had no target and took these paths too.

Splat stall on one vertex. ``bgs_splat_accum`` held the head splat whenever
its bank was that of the splat in the accumulate stage, whose write-back
falls in the head's read cycle. In a run to one vertex the unit issued five
and waited five, 2.0 cycles a match against the plan's 1.67.

2 Repair and its evidence
=========================

``repair/rtl.patch`` takes the FIFO write side's view of the stream reset
from the ready registers alone (``match_take = s_match_tvalid &&
match_ready``), keeping the asynchronous gate on the three handshake
outputs, corrects the packet tracker comment to 17 packets, and gives the
splat forwarding window a fifth entry, with no wait when the head and the
accumulated splat are on one vertex.

The crossing entry now names the registers that the raw resets reach and
reset. The crossings check was run with it on the release 1.1 top's placed
layout, whose stream port is release 1.3's, and on a netlist synthesized
from the repaired RTL (scratch configurations, ``--only crossings``):

==========================  =====================================================================
RTL                         ``unlisted/func``
==========================  =====================================================================
release 1.3                 FAIL, 52 crossings from ``rst_stream_n``: ``wr_ptr`` and
                            ``wr_ptr_gray`` (5 bits each) and the 16 row gate enables of
                            ``u_match_fifo`` and ``u_guide_fifo``
repaired                    PASS
repaired, planted fault     FAIL, 26 crossings into ``u_match_fifo`` (the fault's build in a copy)
==========================  =====================================================================

The bench's ``pileup`` run now starts with the splat frame of
``repair/tb.patch`` (section 3 of the plan's repair). Its figures, in
Verilator, are given in the table below; ``make repair-bench`` repeats the
first two rows in the project's simulator. The judge of the expected failure
was seen to fail once, when it was given the repaired RTL as the design
before the repair (BENCH PASS, judge FAIL).

============================  ===============  =================  =========
Design                        Splat cycles     Cycles a match     Bound
============================  ===============  =================  =========
release 1.3, 8 slices, 1 ns   2,999            1.999              2,516.5
repaired, 8 slices, 1 ns      2,486            1.657              2,516.5
release 1.3, 8 slices, 0.909  2,999            1.999              2,766.8
repaired, 8 slices, 0.909     2,730            1.820              2,766.8
release 3.0, 6 slices, 1 ns   2,999            1.999              2,516.5
repaired, 6 slices, 1 ns      2,486            1.657              2,516.5
============================  ===============  =================  =========

The bench may hold at most twelve runs, and the design file already had
twelve, so the frame opens the ``pileup`` run instead of being a run of its
own. The margin is small: 30.5 cycles (1.2%) at 1.0 GHz and 36.8 at 0.909
ns, at the bench's one clock phase. With 1,500 matches of confidence 1 the
weight clips at 255, so the frame checks the sums only through the depth
map. A copy whose forwarding search was cut back to four entries still
passes the frame, because at stream rate the newest result on one vertex is
never more than two slots back; the ``pileup`` frames that follow catch it.

3 Layouts
=========

Each level was laid out from the repaired RTL by the flow that built
release 1.1 (1.0 GHz), release 2.0 (1.1 GHz) and release 3.0 (six slices),
with the release 1.1 pin tables, at commit c4d6f14, and the derivative three
times more, as given below. A slice took about 30 seconds from synthesis to
GDS and a top about 2.5 minutes. The flow's own figures of the layouts are
given in the table below.

======================  ==================  ===========  ===========  ==============
Layout                  Level               Setup (ps)   Hold (ps)    Cells
======================  ==================  ===========  ===========  ==============
slice-repair-a1         1.0 GHz slice       +39.3        +16.4        19,711
slice-1100-repair-a1    1.1 GHz slice       +26.0        +14.8        20,044
top-repair-a1           1.0 GHz top         +36.5        +11.2        28,510
top-1100-repair-a1      1.1 GHz top         +16.6        +10.0        30,551
kaunas_bgs6-repair-a1   six-slice top       +72.9        +10.5        25,905
kaunas_bgs6-repair-a2   six-slice top       +73.2        +10.3        26,132
kaunas_bgs6-repair-a3   six-slice top       +41.0        +10.4        26,456
kaunas_bgs6-repair-a4   six-slice top       +53.9        +12.0        26,958
======================  ==================  ===========  ===========  ==============

Runs of the sign-off command on the layout groups (``--only``, no bench,
mutants or faults) passed at every level. A first try ran three top runs
beside two slice runs, and the kernel stopped two of them for memory (43 of
47 GB in use), so ``make signoff`` now judges the derivative after the
1.0 GHz top, and each run that make starts takes 7 cores.

The development runs with ``--record`` (slice-repair-record-1,
slice-1100-repair-record-1, top-repair-record-1, top-1100-repair-record-1,
top6-repair-dev-1, top6-repair-record-1 and top6-repair-record-2) wrote the
record rows and found four faults of the configurations and layouts, each
mended before the release:

- The four-state reset faults of the slices and tops damage
  ``rtl/bgs_splat_accum.sv`` and ``rtl/bgs_stream_port.sv``, which the
  repaired design files read from the patched copy, so the damage was never
  read and the slices' faults check failed on ``check_reset_xcheck``. Each
  fault now makes the patched copy again.
- The drop-in check read the release 1.1 slice abstract from a release 1.1
  build, which no longer exists. The release 1.3 abstract, which equals
  release 1.1's (sha256 fad1b5cc...), is committed as
  ``views/bgs_slice_eco/bgs_slice.lef``, written by ``make views-bgs_slice``
  at ed7c241, and the check reads it.
- On the derivative's first layout the spare check found 11 logic cells
  beyond the 25 um reach, the worst a slew buffer 28.5 um from group g12, in
  the clean run of two planted faults. Repair had stood them after the spare
  sites were chosen. Choosing the sites after the last repair of placement
  (``kaunas_bgs6-repair-a2``) gave 42 groups and a worst reach of 22.7 um.
  Its slice-comparison fault expected the message of release 3.0 and was
  corrected too.
- The derivative's pins then proved to differ from release 3.0: the pin
  placer, run on the repaired netlist, had moved 164 of the 209 signal
  pins, so release 3.1 would not have been a drop-in. The derivative now
  places each pin from a table written from the release 3.0 LEF
  (``kaunas_bgs6-repair-a3``), and its hand-off LEF holds every pin of
  release 3.0's, supply pins included, unchanged. With those pins the sites
  chosen after the last repair needed 44 groups, 2.04% of the placed cells,
  over the 2% bar, so the sites are again chosen after the first repair and
  later repair is moved into 23 um of a group instead
  (``kaunas_bgs6-repair-a4``): 39 groups, 1.77%, worst reach 23.4 um.

4 Verdicts
==========

``make signoff`` ran from an empty build folder in a fresh clone at commit
e8e4a7f on 2026-12-25, from 04:10:47 UTC, with the 1.1 GHz grade on one
line and the 1.0 GHz grade and then the derivative on the other; the run ended at 06:00:35 UTC with exit code 0 (1 hour 50 minutes). The slices were signed off by 04:27, both 8-slice tops by 05:17, and the derivative, started after the 1.0 GHz own checks, at 05:58.
The runs are listed in the table below.

===========================  ================================  ===============================================
Run                          Command                           Verdict
===========================  ================================  ===============================================
slice-repair-signoff-1       ``make signoff``                  SIGNOFF PASS, 31 passed, 3 not applicable
slice-1100-repair-signoff-1  ``make signoff``                  SIGNOFF PASS, 31 passed, 3 not applicable
top-repair-signoff-1         ``make signoff``                  SIGNOFF PASS, 32 passed, 2 not applicable
top-1100-repair-signoff-1    ``make signoff``                  SIGNOFF PASS, 32 passed, 2 not applicable
own checks, 1.0 GHz          ``make signoff``                  22 passed, 0 failed, 0 skipped
own checks, 1.1 GHz          ``make signoff``                  22 passed, 0 failed, 0 skipped
repair bench, 1.0 GHz        ``make signoff``                  fails on release 1.3's RTL, passes on the
                                                               repaired RTL and netlists
repair bench, 1.1 GHz        ``make signoff``                  the same
top6-repair-signoff-1        ``make signoff``                  SIGNOFF PASS, 32 passed, 2 not applicable
own checks, derivative       ``make signoff``                  22 passed, 0 failed, 0 skipped
repair bench, derivative     ``make signoff``                  fails on release 3.0's RTL, passes on the
                                                               repaired RTL and netlists
===========================  ================================  ===============================================

The final DEF and GDS files of all five levels equal, byte for byte, those
of the development build in another folder, which was made incrementally
from commit c4d6f14 on. Checksums (sha256, first 12 digits): 1.0 GHz slice
DEF 74f223872351, GDS bdb74ab795d2; top DEF a0940a00a917, GDS 3181c508e8ce;
1.1 GHz slice DEF 899470585797, GDS 9c67edae0bd0; top DEF 4c675d99f665,
GDS 60f5b2501e23; derivative DEF 3e0e8087f0c3, GDS f9a22af17ecd.

CI (``.ci/run``) was not run end to end at commit e8e4a7f. At the landing
of the records that followed it failed after 566 s in
``check-self-test``: the reset check's slice self-test and the top's
planted reset fault named ``rtl/bgs_splat_accum.sv`` and
``rtl/bgs_stream_port.sv``, which the repaired engines read from their
patched copy, so the check stopped with "not among the sources". Commit
87c3ac8 points both at the file that the design lists for that source.
``make check-self-test`` and ``make check-faults-reset`` then gave FAIL on
the fault and PASS as due, and ``.ci/run`` in a fresh clone at 87c3ac8,
with an empty home folder, passed its 21 steps in 572 s.

Neither target is made by ``make signoff``, which ran again from an empty
build folder in a fresh clone at commit 87c3ac8, from 06:28:59 to 08:06:53
UTC with exit code 0, with the lines of the first run. Its runs are
listed in the table below. Every verdict, own check and repair bench
outcome, every figure of section 5 and all ten checksums above came out
as in the first run.

===========================  ================================  ===============================================
Run                          Command                           Verdict
===========================  ================================  ===============================================
slice-repair-signoff-2       ``make signoff``                  SIGNOFF PASS, 31 passed, 3 not applicable
slice-1100-repair-signoff-2  ``make signoff``                  SIGNOFF PASS, 31 passed, 3 not applicable
top-repair-signoff-2         ``make signoff``                  SIGNOFF PASS, 32 passed, 2 not applicable
top-1100-repair-signoff-2    ``make signoff``                  SIGNOFF PASS, 32 passed, 2 not applicable
top6-repair-signoff-2        ``make signoff``                  SIGNOFF PASS, 32 passed, 2 not applicable
own checks, each engine      ``make signoff``                  22 passed, 0 failed, 0 skipped
repair bench, each engine    ``make signoff``                  fails on the RTL before the repair, passes on
                                                               the repaired RTL and netlists
===========================  ================================  ===============================================

5 Figures
=========

The main figures of each engine are given in the table below, from the runs
of section 4 and the own checks that followed them.

=========================================  ====================  ====================  ====================
Figure                                     1.0 GHz               1.1 GHz               six slices
=========================================  ====================  ====================  ====================
slice setup / hold, worst corner (ps)      +46.7 / +14.9         +32.5 / +14.6         1.0 GHz slice
top setup at SS / hold at FF (ps)          +42.5 / +10.3         +17.0 / +9.9          +59.7 / +11.6
flat timing, setup / hold (ps)             +21.3 / +10.4         +5.9 / +9.9           +45.6 / +11.6
power at the workload, TT (mW)             218.3                 239.4                 164.2
top IR drop, VSS                           0.92%                 1.01%                 0.89%
worst slice instance IR drop               1.05% ``u_slice_3``   1.17% ``u_slice_3``   1.20% ``u_slice_4``
slice IR drop, VSS                         0.47%                 0.51%                 1.0 GHz slice
top chains (cells)                         3,495, 3,494, 1,490   3,495, 3,494, 1,490   2,979, 2,979, 1,490
DRC windows, slice and top                 36 of 156, 331 of     36 of 156, 331 of     286 of 1,428 (top)
                                           1,652                 1,652
compare points on random cycles, top       212 of 26,613         218 of 26,613         211 of 23,244
=========================================  ====================  ====================  ====================


6 Open or unchecked
===================

- A beat presented at the first ``clk_stream`` edge after ``rst_stream_n``
  falls is still written whole into its FIFO, although the handshake output
  has already fallen, because the write side sees the reset only at that
  edge. If the decoder reads it before the reset reaches the core, a
  configuration word in it is applied, while the host sees the beat as not
  taken. This follows from the repair, found by reasoning and not by a run.
- The splat frame's margin is small (1.2% at 1.0 GHz), and it checks the
  sums only through the depth map (section 2).
- The core-side asynchronous form of R14 still has no planted fault.
- The planted crossing fault is judged on an unplaced netlist without scan,
  so its run also fails the shift mode's crossings; the fault names the
  functional item.
- The tops' all-modules mutant draws are at their bar, 26 of 30, with the
  survivors of release 1.3, none proved equivalent.
- No own check holds the derivative's pins to release 3.0's; the LEFs were
  compared pin by pin once, at this release.
- The DRC deck ran on a sample of windows of each level, and the RTL
  comparison rests on random cycles for a few hundred points of each top
  (section 5).
- SRAM timing is typical-only, and power and IR are estimates.
- No release run of the sign-off command (``--release``) was made.
