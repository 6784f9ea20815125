.. ===========================================================================
.. eco_rounding.rst : bench runs of the rounded reciprocal code
.. ===========================================================================

===============================================
Rounded reciprocal code, bench of release 1.3
===============================================

Release 1.3 changes the reciprocal code of prepare inside ``bgs_slice``.
The code is now mu = min(round(512 / (16 + f)) - 16, 15), rounded to
nearest, where release 1.2 takes the floor (Kaunas-BGS interface, section
5.3). The shift sh and ten of the sixteen codes stay as they were. The six
codes that change are listed in the table below.

=====  ================  ===========  ===========
f      512 / (16 + f)    Release 1.2  Release 1.3
=====  ================  ===========  ===========
3      26.95             10           11
4      25.60             9            10
10     19.69             3            4
11     18.96             2            3
13     17.66             1            2
15     16.52             0            1
=====  ================  ===========  ===========

The runs below were made on 2026-12-23 with ``make eco-slice-sources`` and
the targets of ``eco/slice_bench.mk``, on the working tree with the
``eco/slice_rtl.patch`` of commit 779b802. The Makefile did not yet
include ``eco/slice_bench.mk``, so each target was run as ``make -f
Makefile -f eco/slice_bench.mk TARGET``. The planted faults were run in
copies of that tree, each with its own build folder and with the include
added.

1 Change to the bench
=====================

The RTL change is ``eco/slice_rtl.patch``, in the ``scale`` table of
``bgs_prepare``. The test change is ``eco/slice_tb.patch``, which applies
after ``eco/tb.patch``. It makes three changes.

- The reference model computes the code in integers, as the quotient
  (1024 + 16 + f) / (32 + 2f) less 16, at most 15. No f gives a quotient
  of 512 / (16 + f) that ends in one half, because 1024 has no odd factor,
  so the rounding needs no tie rule.
- The error for a wrong depth beat names the frame ("frame 0 rounded codes,
  depth beat 593"), so that the judge of ``eco/bench.mk`` can find it.
- The sparse run starts with a new frame, "rounded codes".

Most runs already fail on the release 1.2 design, but only through the
random scenes of their frames, which another simulator or seed draws
differently. The pileup run cannot see the change. All of its vertices
that hold matches have w = 255 and lambda 1, so D is 260 or 261 and f is
0, and with a single iteration only the z of prepare reaches x. An empty
vertex has r = 0 and so z = 0 under either table. Before the new frame,
the sparse run also missed the faults of f = 3, 10, 11 and 15 (section 4).

The frame "rounded codes" uses no random numbers, and the sparse run has
no gaps or stalls, so it does not depend on the seed. It failed at the same
beat and time in both simulators (section 3). It is a 64 x 64 map with lambda 16 and two iterations, and holds six
lone matches of disparity 16000 on interior vertices. With six neighbours
D = w + 96, so a confidence of 36 + 8f gives D = 132 + 8f, e = 7 and sh =
4. The table below gives each vertex and the z that prepare computes for it
under each table.

=====  ===============  ==========  =====  =====  =================  =================
f      Vertex (x y z)   Confidence  D      r      z, release 1.2     z, release 1.3
=====  ===============  ==========  =====  =====  =================  =================
3      4 20 7           60          156    3750   6093               6328
4      8 20 8           68          164    4250   6640               6906
10     12 20 8          116         212    7250   8609               9062
11     16 20 8          124         220    7750   8718               9203
13     20 20 8          140         236    8750   9296               9843
15     24 20 11         156         252    9750   9750               10359
=====  ===============  ==========  =====  =====  =================  =================

The second iteration also takes the codes through the z of pass B, where
vertices without matches have a nonzero r. The frame adds 18,841 core
cycles to the sparse run, whose frames now take 78,687 cycles, and the
run's watchdog limit was raised from 90,000 ns to 110,000 ns to keep a
margin. The new frame draws no random number, but in the project's
simulator the frame "sparse" after it now gets other random matches than
without it (1,032 depth pixels above zero instead of 1,228).

2 Release 1.2 design
====================

The release 1.2 design is the RTL with ``eco/rtl.patch`` alone, which
``eco/slice_bench.mk`` copies and patches in its own folder. With the bench
of release 1.3, the sparse run stops in frame 0, "rounded codes" (run ``make
eco-slice-bench-rtl``, 2026-12-23)::

    ERROR 17176.248 ns: frame 0 rounded codes, depth beat 593 (pixel 4, row 37): got 00c0000000000000, model 00bd000000000000
    ERROR 17179.582 ns: frame 0 rounded codes, depth beat 594 (pixel 8, row 37): got 0000000000f401c6, model 0000000000f101c0
    ERROR 17184.583 ns: frame 0 rounded codes, depth beat 595 (pixel 12, row 37): got 0085000000000000, model 0083000000000000
    BENCH FAIL: 10 errors in test=sparse

Each of the six planted faults also first shows at beat 593 (section 4).
The routed netlists of release 1.2 (run ``make
eco-slice-bench-netlist-frozen``, the top's ``build/kaunas_bgs_eco/final.v``
with the release 1.1 slice's ``build/bgs_slice/final.v``) give the same
first error at the same time.

Each of the twelve runs of the design file was also made on the release
1.2 RTL, with the files of ``eco-slice-bench-rtl-frozen``. Eleven fail, and
their first errors are listed in the table below. The pileup run passes,
for the reason given in section 1.

==============  ========================  ==============================
Run             First failing frame       First error
==============  ========================  ==============================
workload        0, workload               27765.032 ns, depth beat 0
wide            0, wide                   9653.077 ns, depth beat 0
sparse          0, rounded codes          17176.248 ns, depth beat 593
pileup          none, passes              none
stream_reset    0, before                 8939.601 ns, depth beat 5
core_reset      0, first                  8836.247 ns, depth beat 0
slice_reset     0, cut                    9047.956 ns, depth beat 7
frames          0, first                  9047.956 ns, depth beat 6
backpressure    0, stalled                15762.632 ns, depth beat 0
limits          1, tall                   27750.029 ns, depth beat 1
test_mode       0, test mode              8916.263 ns, depth beat 0
both_resets     1, after splat cut        28056.757 ns, depth beat 0
==============  ========================  ==============================

3 Release 1.3 design
====================

All twelve runs of the design file pass on the RTL with both RTL patches
and both test patches (run ``make eco-slice-bench-rtl-runs``, 2026-12-23).
The model gives the frame "rounded codes" a depth above zero at 171
pixels, at most 9,179, and every depth beat of the frame matched it.

The release 1.2 top netlist with the changed slice netlist
``build/bgs_slice_eco/final.v`` passes the sparse run (run ``make
eco-slice-bench-netlist-patched``, 2026-12-23). That slice netlist was a
development build of the change, written at 15:51 UTC that day (sha256
7740912b...), and not a released one. The run must be made again on the
netlist that is signed off. ``make signoff`` at the release commit 1a08e1b
made it again on the released slice netlist, and it passed
(``eco-slice-bench-netlist``, record of release 1.3).

The sign-off command's own bench, which runs in another simulator, was run
on a copy of the ``kaunas_bgs_eco`` configuration that reads
``build/kaunas_bgs_eco_slice/design.json`` (``signoff run --only
design,bench``, 2026-12-23). It gave design 14 of 14 and bench 16 of 16,
with 23.6 s of simulation for the twelve runs. The same configuration on
the release 1.2 RTL failed eleven runs, with the sparse run stopping at the
same beat and time as above.

4 Planted faults
================

Each fault patch edits ``eco/slice_rtl.patch`` so that one changed code
keeps its release 1.2 value. It was planted in a copy of the tree, the
patched copy was made again by ``make eco-slice-sources``, and the sparse
run was made by ``make eco-slice-bench-rtl-run-test_sparse``. Every fault
stops the sparse run in frame 0, "rounded codes", as the table below shows.

======================  ====  ==========  ============================  ===========================  =========
Fault                   f     Code kept   Run and frame                 First error, beat 593         Wall time
======================  ====  ==========  ============================  ===========================  =========
``eco_mu_f3.patch``     3     10          sparse, 0 rounded codes       got 00b7..., model 00bd...   2.8 s
``eco_mu_f4.patch``     4     9           sparse, 0 rounded codes       got 00be..., model 00bd...   2.6 s
``eco_mu_f10.patch``    10    3           sparse, 0 rounded codes       got 00bf..., model 00bd...   2.4 s
``eco_mu_f11.patch``    11    2           sparse, 0 rounded codes       got 00be..., model 00bd...   2.2 s
``eco_mu_f13.patch``    13    1           sparse, 0 rounded codes       got 00bf..., model 00bd...   2.3 s
``eco_mu_f15.patch``    15    0           sparse, 0 rounded codes       got 00bf..., model 00bd...   2.3 s
======================  ====  ==========  ============================  ===========================  =========

The wall times include make and the simulator's compilation on 4 threads.
Every first error is at 17176.248 ns. With every fault, all twelve runs
were also made, and every run but pileup failed. Before the frame
"rounded codes" was added, the sparse run passed with the faults of f = 3,
10, 11 and 15. The sign-off command's bench, run as in section 3 on each
fault, failed every run but pileup, and its sparse run stopped at the same
beat and time.

5 Run times
===========

The wall times of the targets on the working tree are given in the table
below. Each includes make, which reads every design file.

=====================================  =================================  ===========
Run                                    Outcome                            Wall time
=====================================  =================================  ===========
``eco-slice-bench-rtl``                release 1.2 fails in frame 0       4.1 s
                                       "rounded codes", release 1.3
                                       passes
``eco-slice-bench-rtl-runs``           all twelve runs pass               18.3 s
``eco-slice-bench-netlist-frozen``     fails in frame 0 as due            5.0 s
``eco-slice-bench-netlist-patched``    passes, on a development netlist   7.1 s
=====================================  =================================  ===========

Each target was seen to fail on a bad input. The expected failure was
refused when the release 1.2 run was given the release 1.3 RTL (exit code
0 and BENCH PASS), when the simulation was cut by a 0.3 s time-out (exit
code 124), and when the frame "sparse" was named instead, at RTL and at
gate level. The passing runs failed on the release 1.2 RTL and on the
release 1.1 slice netlist, and the gate-level run stops with an error
while ``build/bgs_slice_eco/final.v`` is missing.

6 Not run
=========

The slice's own design file, ``build/bgs_slice_eco/design.json``, runs the
same bench and RTL files with eleven runs. It was not run apart. The
sign-off's gate-level runs, coverage and mutants were not run on the
change.
