.. ===========================================================================
.. eco_iterations_zero.rst : bench runs of the iteration count change
.. ===========================================================================

===========================================
Iteration count of 0, bench of release 1.2
===========================================

Release 1.2 takes an iteration count of 0 as 1, as it already takes a
lambda of 0 (Kaunas-BGS interface, section 4.1). Release 1.1 runs no
iteration for that count, so x keeps the 0 that prepare gives it and every
depth pixel of the frame is 0. The runs below were made with ``make
eco-sources`` and the targets of ``eco/bench.mk`` on the working tree over
commit 2a28410, before the patched netlist existed.

1 Change to the bench
=====================

The RTL change is ``eco/rtl.patch``, in the configuration decoder. The test
change is ``eco/tb.patch``. The reference model's ``decode_config`` takes a
count of 0 as 1. In the testbench, prepare may now go to iterate only,
never straight to slice, and the failure on an illegal phase change names
the frame. The frame "no iterations" of the limits run writes a count of 0,
so it now expects the phases prepare, iterate and slice, at most 6,200
iteration cycles, and the model's depth after one iteration. Every other
frame of the twelve runs is built with a count of 1 or more and does not
change.

2 Frozen RTL
============

The patched bench on the RTL of release 1.1 (run ``eco-bench-rtl-frozen``)
passes the frames "empty" and "tall" and stops in frame 2, "no iterations".
The engine goes from prepare (3) to slice (5), and its depth beats are all
zero where the model gives one iteration::

    ERROR 69318.500 ns: stat_phase went from 3 to 5 (frame 2 no iterations, 1 iterations)
    ERROR 69345.013 ns: frame 2 depth beat 0 (pixel 0, row 0): got 0000000000000000, model 0012002700110000
    ERROR 69353.348 ns: frame 2 depth beat 2 (pixel 8, row 0): got 0000000000000000, model 0004000000000000
    BENCH FAIL: 10 errors in test=limits

The routed netlists of release 1.1 (run ``eco-bench-netlist-frozen``, the
top's ``final.v`` with the slice's ``final.v``) give the same first error
one cycle later, at 69319.500 ns.

As a cross-check, the bench of release 1.1 on the patched RTL fails in the
same frame (stat_phase from 3 to 4, "0 iterations"). Its first depth beat
there is 0012002700110000, which is the beat that the patched model
expects.

3 Patched RTL
=============

All twelve runs of the design file pass on the patched RTL with the patched
bench (run ``eco-bench-rtl-runs``). The frame "no iterations" before and
after the change is compared in the table below. The left column is the
bench of release 1.1 on the RTL of release 1.1, the right one the patched
bench on the patched RTL.

===============================  ===============  ===============
Frame "no iterations"            Release 1.1      Release 1.2
===============================  ===============  ===============
working iteration count          0                1
phases after prepare             slice            iterate, slice
iterate cycles                   0                6,193
cycles of the frame              6,763            12,956
depth pixels above zero          0                1,284
largest depth                    0                627
===============================  ===============  ===============

The depth figures are those of the model, and every depth beat of the
frame matched them in both runs.

4 Run times
===========

The wall times of the runs, each with compilation on 4 threads, are given
in the table below. The gate-level time of a passing limits run was taken
from the bench of release 1.1 on the netlists of release 1.1, which runs
the same frames to the end.

=====================================  =============================  ===========
Run                                    Outcome                        Wall time
=====================================  =============================  ===========
``eco-bench-rtl-frozen``               fails in frame 2 as due        1.8 s
``eco-bench-rtl-patched``              passes                         2.3 s
``eco-bench-rtl-runs``, twelve runs    all pass                       11.4 s
``eco-bench-netlist-frozen``           fails in frame 2 as due        5.7 s
limits run, netlists of release 1.1    passes                         10.8 s
=====================================  =============================  ===========

``eco-bench-rtl`` therefore takes about 4 s. Once the patched top was
built, ``eco-bench-netlist-patched`` (the patched top's ``final.v`` with the
slice's ``final.v``) passed the limits run in 11 s, and the whole
``eco-bench-netlist`` target, frozen and patched runs together, passed.

Each target was seen to fail on a bad input. The expected failure was
refused when the frozen run was given the patched RTL (exit code 0 and
BENCH PASS), when the simulation was cut by a 0.3 s time-out (exit code
124), and when another frame was named. The patched netlist run stops with
an error while ``build/kaunas_bgs_eco/final.v`` is missing.

5 Sign-off of the patched sources
=================================

The sign-off of the patched top (development run ``eco-signoff-1``) ran
the patched bench on the patched RTL (bench, 16 of 16 items), on its
netlists at gate level (gatesim, 24 of 24), with coverage (3 of 3) and
with mutants drawn on the patched RTL (26 of 30 and 18 of 20, the record
of mutant survivors, section 5). Gate-level runs other than the limits run
were made only by that check.
