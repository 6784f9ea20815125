.. ===========================================================================
.. clean_signoff.rst : one clean sign-off of both levels
.. ===========================================================================

=====================================
Clean sign-off of both levels
=====================================

Both levels were rebuilt from an empty build folder by ``make signoff`` at
one commit, judged in a whole run each, and then held to the own checks on
the same databases. Before that run, the locked limits gained the outline
goals, the own checks and the serious review findings gained planted
faults, and the top's hand-off views were committed and named for the
rebuilt check.

1 Runs
======

The runs are listed in the table below. The two pre-flight runs judged the
databases of the earlier build with the new configuration. The slice's ran
on be02007 with the planted faults and testbench changes of the next
commits still uncommitted in the tree.

==================  ==========  ======================  =============================================
Run                 Commit      Build                   Verdict
==================  ==========  ======================  =============================================
slice-signoff-6     be02007     earlier build           SIGNOFF PASS, faults 7 of 7
top-signoff-5       636ca7a     earlier build           SIGNOFF FAIL: levels, record (see below)
slice-signoff-7     636ca7a     empty, make signoff     SIGNOFF PASS
top-signoff-6       636ca7a     same make               stopped, 17 checks ERROR (section 2)
slice-signoff-8     a80ae44     empty, make signoff     SIGNOFF PASS
top-signoff-7       a80ae44     same make               SIGNOFF PASS
==================  ==========  ======================  =============================================

``top-signoff-5`` ran beside ``slice-signoff-6`` and started before the
slice's report was written, so its levels check found no verdict of the
slice for its GDS and its power took the slices at their Liberty power
alone (2.8 mW against the recorded 216.2 mW). Both follow from the overlap
and not from the design; in the clean runs the top starts after the slice.

2 Missing slice views
=====================

The first clean ``make signoff`` (commit 636ca7a) passed the slice, then
stopped the top's run in 17 checks with::

    ERROR size         0 of 1 items passed, 6 s
            error run: corner TT: there is no file build/bgs_slice/views/bgs_slice_tt.lib

The top's flow reads only the slice's slow view, so from an empty build
folder make built the SS view alone, while the top's sign-off configuration
names the slice's view at every corner. Earlier runs had found the TT and
FF views left over from ``make views-bgs_slice``. The top's target in
``signoff.mk`` now depends on ``views-bgs_slice`` (commit a80ae44), and
the run was repeated from an empty build folder.

======================================  ==================  ==================
Item                                    636ca7a             a80ae44
======================================  ==================  ==================
slice views built by ``make signoff``   SS                  SS, TT, FF
top checks in ERROR                     17                  0
top verdict                             stopped             SIGNOFF PASS
======================================  ==================  ==================

3 Results
=========

The main figures of ``slice-signoff-8`` and ``top-signoff-7`` are given in
the table below. Both runs judged the record of ``runs/signoff.csv`` and
passed it, so the file was not renewed.

=====================================  ===================  ===================
Figure                                 bgs_slice            kaunas_bgs
=====================================  ===================  ===================
checks passed, not applicable          30, 4                32, 2
setup slack, SS                        +32.9 ps             +39.4 ps
hold slack, SS and FF                  +14.7 ps             +9.3 ps
power, workload at TT                  26.67 mW             216.2 mW
IR drop, VDD and VSS                   0.51%, 0.47% (0.6%)             0.51%, 0.91% (1.8%)
die area (goal)                        14,234 um2 (14,300)  163,800 um2 (164,000)
placed cells                           20,931               31,860
mutants, all and control               29 of 30, 16 of 20   27 of 30, 18 of 20
planted faults caught                  7 of 7               17 of 17
=====================================  ===================  ===================

The own checks (``make check-own``) on the same databases gave::

    passed  check-reset-xcheck-*: 6 of 6 (RTL, synthesized and layout netlists of both levels)
    passed  check-scan-shift-kaunas_bgs: scan_shift: PASS, kaunas_bgs: 19 chains ... 3495, 3494, 1490 cells shifted through at 100 MHz
    passed  check-slvt-share-bgs_slice: slvt_share: PASS, final.def: 3367 of 20931 cells SLVT (16.1%, at most 35%)
    passed  check-slvt-share-kaunas_bgs: slvt_share: PASS, final.def: 3086 of 31860 cells SLVT (9.7%, at most 35%)
    passed  check-port-skew-bgs_slice: port_skew: PASS, bgs_slice: 8 macro arrivals, the worst 3.6% of the period from the registers' mean (at most 5%)
    passed  check-port-skew-kaunas_bgs: port_skew: PASS, kaunas_bgs: 16 macro arrivals, the worst 2.0% of the period from the registers' mean (at most 5%)
    passed  check-flat-timing: flat_timing: PASS, worst setup 16.0 ps (func_ss), worst hold 9.7 ps (func_ff), 4 scenes
    passed  check-ir-slices: ir_slices: PASS, worst u_slice_3 VDD 1.13% (top 0.62% + slice 0.51%) against 2.40%
    passed  check-views: view_check: PASS, kaunas_bgs_ss.lib: setup and hold of 160 ports within 5.4 ps of the layout
    passed  check-floorplan-built-bgs_slice, check-floorplan-built-kaunas_bgs (34 and 38 items, 0 failed)
    17 passed, 0 failed, 0 skipped

The whole ``make signoff`` took 35 minutes 44 seconds. The floorplan
check prints no result line of the form the summary picks up, so its
summary text is empty.

4 Not run or not shown
======================

- The top's two planted faults of the checks across the levels (flat
  timing and the drop of each slice instance) are planted only at a
  release, and were not planted in these runs. The release run of the top
  on the same build planted and caught both (record of release 1.0). They
  read estimated parasitics and power in the faults' copy, whose build
  keeps only the report of a sign-off run.
- The slice's clock arrival check has no planted fault, since a fault would
  need a layout edit. Its self-test stands for it.
- R14 of the design review has no planted fault for its asynchronous form,
  which a simulation without delays does not show.
- The sign-off's comparison of RTL and netlist left 274 of the slice's
  9,923 compare points and 211 of the top's 26,613 to 64 random runs of
  20,000 cycles, as its notes say.
- The TT and FF Liberty views of the top and the slice's views are not
  compared with a layout by the view check, and the reset and scan ports
  are not compared.
- The testbench lowers both resets together only at power-up, so both
  resets asserted together in mid-traffic are not tested. The capture
  cycle of test is not timed as a mode of its own.
- The hand-off SPEF is not compared with the sign-off's own extraction.
  Timed from the clock edge rather than from the mean arrival at the port
  registers, the top's Liberty view shows misses that the block does not
  have (integration notes, section 7.2).
- The own checks' summary shows no result text for the two floorplan
  checks, whose last line has another form; their logs give 34 and 38
  items passed.
