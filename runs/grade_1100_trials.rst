.. ===========================================================================
.. grade_1100_trials.rst : layout attempts of the 1.1 GHz grade
.. ===========================================================================

=====================================
1.1 GHz grade, attempts at 0.909 ns
=====================================

The 1.1 GHz grade is a new base-layer implementation of both levels with a
``clk_core`` period of 0.909 ns (Kaunas-BGS architecture plan, section 12).
The attempts below were made on 2026-12-23 on the development build, after
the release 1.3 layouts had been timed at 0.909 ns (``grade_1100_measure.rst``).
Each attempt was judged on its stage reports at placement, clock tree and
global route, and routed only once those were met. Figures marked
"estimate" are the layout's own, from placement wires or global routes;
the others are from sign-off runs.

1 Choices from the measurement
==============================

The measurement gave the choices in the table below, cheapest means first.

==========================  ====================================================================
Means                       Choice and reason
==========================  ====================================================================
port budgets                kept at 40% of the period inside the slice (364 ps). Every port
                            group passed at 0.909 ns on both sides of the boundary, the least
                            by +71.6 ps (``res_*`` out of the slice, flat), so no split moves.
synthesis and sizing        both levels synthesized again at 0.909 ns, and repaired by the
                            flow at the new period. The four failing slice units are limited
                            by logic depth (22 to 32 cells, 3 to 14 ps of wire), which the
                            new synthesis and repair address.
SLVT                        left to the repair, which swaps only on failing paths; planned at
                            no more than 30% of each level.
useful skew                 not used. Only the top's ``u_reduce.sum`` was limited by its
                            clocks, and it passed.
placement                   the release 1.1 floorplan, unchanged.
RTL                         not needed (section 3).
==========================  ====================================================================

2 Attempt 1: both levels at 0.909 ns
====================================

Both levels were synthesized and laid out with the release flow at the new
period, and with every pin placed from the release 1.1 tables (run
grade-a1). The stage reports are given in the table below.

=========================  =============  =============  =============  =============
Figure                     placement      clock tree     route          final
=========================  =============  =============  =============  =============
slice setup (estimate)     +49.1 ps       +16.9 ps       +21.4 ps       +22.6 ps
slice hold (estimate)      -11.5 ps       +20.0 ps       +20.0 ps       +12.3 ps
slice SLVT share           34.6%          27.9%          25.5%          25.5%
slice cells                17,388         19,950         20,176         20,176
top setup (estimate)       -15.8 ps       -4.6 ps        -5.2 ps        -4.2 ps
top SLVT share             3.6%           6.6%           13.4%          13.4%
=========================  =============  =============  =============  =============

The slice met its period at every stage after the tree. A trial sign-off
run without the planted faults (slice-1100-trial-1) passed 29 checks with
+29.7 ps of setup slack, +15.5 ps of hold slack, 29.57 mW and an own IR
drop of 0.54%, under the 0.57% at which the slice's grid was to be
strengthened. The slicer and divider paths of the top, which missed by
3.8 and 1.6 ps in the measurement, were met by the new synthesis.

The top missed only on the stream reset. Its three worst paths run from
``rst_stream_n`` to ``m_depth_tvalid``, ``s_match_tready`` and
``s_guide_tready``, bounded by one core period (909 ps) less the stream
output budget (830 ps), which leaves 79 ps::

    rst_stream_n (in)                          4.12    4.12
    input5378/Y (BUFx6f_ASAP7_75t_SL)         18.73   22.85
    _24767_/Y (OAI21x1_ASAP7_75t_SL)           9.94   32.79
    _24768_/Y (INVx3_ASAP7_75t_SL)             8.60   41.39
    _24770_/Y (AND2x2_ASAP7_75t_SL)           21.76   63.15
    output5469/Y (BUFx6f_ASAP7_75t_SL)        19.11   82.25
    m_depth_tvalid (out)                        0.94   83.19   slack -4.19

The reset synchronizer clears its domain's outputs at once with its pin,
``rst_out_n = rst_in_n & (second | test_mode)``, and each output is its
register AND ``rst_out_n``. Synthesis mapped that to an OAI21 and an
inverter shared by the outputs, then an AND2 for each. With the port
buffers that layout adds, the reset passes five cells, all already SLVT.

3 Trials on the stream reset
============================

Three trials on the routed attempt 1, with its extracted parasitics, are
given in the table below.

========================================  ===============================================
Trial                                     Worst slack, ``rst_stream_n`` to ``m_depth_tvalid``
========================================  ===============================================
as routed                                 -4.2 ps
each cell of the path resized, one at a   -3.1 ps at best (AND2x4); every other size of
time (input and output buffers x2 to      either port buffer or the inverter is slower
x6f, AND2 x2 to x6, inverter x2 to x5)
synthesis at high effort                  the reset then passes INV, AO21, INV and AND2
                                          ahead of the output buffer, one cell more
AND2 of two inverted inputs taken as one  +0.9 ps (NOR2x2), with slow edges into the
NOR2                                      output buffer
========================================  ===============================================

Sizing cannot close the class, and a higher synthesis effort makes it
longer. The fix that holds is structural: the reset must enter the last
gate before each output buffer.

4 Attempt 2: the reset into the last gate
=========================================

``grade/reset_last.py`` runs after the top's synthesis. Each AND2 that
drives one of the three outputs from the synchronized reset takes the
reset port itself, and the rest of its term, register AND
``(second | test_mode)``, is formed ahead of it by one shared OR2 and an
AND2 for each output. The function is unchanged, the RTL and the mutant
draws are untouched, and the sign-off's equivalence check proves the
netlist against the RTL. The reset then passes the input buffer, one AND2
and the output buffer::

    rst_stream_n (in)                          4.50    4.50
    input5331/Y (BUFx6f_ASAP7_75t_SL)         20.21   24.71
    _24770_/Y (AND2x4_ASAP7_75t_SL)           17.95   42.66
    output5423/Y (BUFx6f_ASAP7_75t_SL)        18.60   61.26
    m_depth_tvalid (out)                        1.07   62.32   slack +16.68

The top's stage reports of attempt 2 (run grade-a2) are given in the
table below. The slice is that of attempt 1.

=========================  =============  =============  =============  =============
Figure                     placement      clock tree     route          final
=========================  =============  =============  =============  =============
top setup (estimate)       +9.5 ps        +16.9 ps       +13.8 ps       +16.7 ps
top hold (estimate)        +28.4 ps       +10.1 ps       +10.1 ps       +10.7 ps
top SLVT share             5.4%           9.3%           12.1%          12.1%
top cells                  28,156         29,045         29,837         29,854
=========================  =============  =============  =============  =============

No useful skew or RTL change was needed, and the slice's grid was kept.

5 Spare reach at the top
========================

The own spare check failed on attempt 2: two logic cells stood beyond the
25 um reach of every spare group, the worst 36.3 um away
(``load_slew5635``, a scan enable repeater 36 um up the channel between
slices 2 and 3). Groups are chosen after the first repair of placement,
and the last repair of placement, the clock tree's repair and the repair on
global routes add buffers later, some where no logic stood before. At
1.0 GHz the worst cell stood 23.3 um away. The trials are given in the
table below; each was run from placement in a build folder of its own.

==============================================  ======  ======  ===================================
Trial                                           Groups  Share   Worst reach, cells beyond 25 um
==============================================  ======  ======  ===================================
attempt 2, sites chosen after the first repair  46      1.88%   36.3 um (``load_slew5635``), 2
points along the middle of every channel        56      2.28%   not routed: over the 2% share
between slices counted as logic
sites chosen after the last repair of           44      1.74%   30.6 um (``rebuffer2386``, from the
placement                                                       repair on global routes), 3
the same, sites within 20 um of the logic       49      1.96%   32.0 um (``rebuffer2872``), 1
in place of 22 um
sites after the last repair of placement, and   44      1.74%   23.0 um, 0
each cell beyond 23 um moved toward its
nearest group before the detailed route
==============================================  ======  ======  ===================================

Covering every channel, or every row of the top (80 groups), costs more than
the 2% share, and a narrower cover still left cells that later repair put
in new places. The grade therefore chooses the sites after the last repair
of placement, and before the detailed route, and again in the repair on
the routed top, moves each logic cell that stands more than 23 um from
every group centre straight toward the nearest one (``spare_after_repair``
and ``spare_reach_move`` in the top's grade settings). In the last trial
three buffers moved, by 2.9, 7.6 and 3.2 um, and the estimated setup slack
after the repair on routed wires was +15.5 ps.

6 The netlist step made robust
==============================

The sign-off run of attempt 6, the layout of section 5 (top-1100-record-2),
passed every check, and the own checks passed on it. CI then stopped in
its early top run: there the top is synthesized against views of the
placed slice, synthesis mapped the synchronizer otherwise, and the netlist
step found no OAI21 on the reset port. A rebuild of the three outputs from
their registers by name, as ``bgs_stream_port`` has them, was made the
only form (attempt 7). Its netlist differs in a few cells, the placement
followed, and the scan enable net of the guide FIFO's rows then ran 130 um
down the north-west pocket: 87 pins over the 320 ps slew limit at
sign-off, up to 709 ps (top-1100-record-3), which the repair on the routed
top, working from estimated wires, did not see.

The step now keeps synthesis's own form where it is found, rewiring each
output's AND2 in place as attempts 2 to 6 did, and rebuilds by name only a
netlist mapped otherwise. On the grade's own flow it writes the netlist of
attempt 6, byte for byte, and on the netlist of CI's early run it takes
the rebuild. The grade's layout is that of attempt 6, rebuilt at commit ea22f44
(grade-a8). Its record rows are those that
top-1100-record-2 wrote, which top-1100-record-3 had overwritten, restored
from the figures that top-1100-record-2 printed (five significant digits).
