.. ===========================================================================
.. grade_1100_measure.rst : release 1.3 layouts timed at 0.909 ns
.. ===========================================================================

=====================================
Release 1.3 layouts timed at 0.909 ns
=====================================

The release 1.3 slice and top were rebuilt at commit 01c035f, and their
final DEF and GDS files held the checksums of the release 1.3 record. Before
any layout of the 1.1 GHz grade, these layouts were timed with a
``clk_core`` period of 0.909 ns (Kaunas-BGS architecture plan, section
12.2). Every run was made at SS (0.63 V, 100 C) for setup and at FF for
hold, in the functional mode, with propagated clocks, 5% OCV, the SRAMs
derated 10%, and 30 ps of setup and 10 ps of hold uncertainty on
``clk_core``. ``make measure-1100`` (``grade/measure.mk``) writes all of it
into ``build/measure_1100/``. The whole target took 24 s, with three runs
at a time on 4 threads each.

1 Runs
======

Each level was read from its routed netlist by the layout tool
(``grade/measure.tcl``), as given in the table below.

========  =================================  ====================================================
Run       Design                             Parasitics
========  =================================  ====================================================
slice     ``bgs_slice_eco/final.v``          extracted here from ``bgs_slice_eco/final.odb``
                                             with the kit's rules, since the slice's final stage
                                             writes no SPEF
top       ``kaunas_bgs_eco_slice/final.v``,  the top's ``final.spef``; the slice by its release
          the slice as a cell                1.3 view ``bgs_slice_eco/views/bgs_slice_ss.lib``
                                             (``_ff.lib`` for hold), written at 1.0 ns
flat      both netlists, all eight slice     the top's ``final.spef`` and the slice's extraction
          instances linked flat              read into each instance
========  =================================  ====================================================

The slice views were written at 1.0 ns, which does not matter here. Their
arcs (clock to output, setup and hold at the pins, and the tree as a clock
path) do not depend on the period. Only the slice's port budgets do, and
those are judged in the slice run. The project's flat timing check
(``checks/flat_timing.tcl``) also ran on the same inputs with the measuring
copy of the top's constraints. It gave::

    flat_timing: FAIL, setup func_ss -56.8 ps; worst setup -56.8 ps (func_ss), worst hold 11.0 ps
    (func_ff), 2 scenes, the top's extracted parasitics, propagated clocks

2 Constraints at 0.909 ns
=========================

``grade/measure_sdc.py`` writes the measuring copies of both levels'
constraints. It changes the functional period of ``clk_core`` and every
figure tied to it, and leaves ``clk_stream`` at 1,667 ps, the shift period
at 10,000 ps and the stream port budgets as they are. Its changes to the
two files are given in the table below.

===========  ====  ===========================================  ===================
Level        Line  Item                                         Copy
===========  ====  ===========================================  ===================
slice        18    functional period of ``clk_core``            1000 to 909 ps
slice        68    input and output budgets, 0.6 x ``$period``  545.4 ps, unchanged
                                                                text
top          19    functional period of ``clk_core``            1000 to 909 ps
top          74    ``stat_phase`` output budget                 500 to 454.5 ps
top          90    core scan chain budgets, 0.4 x period        363.6 ps, unchanged
                                                                text
top          118   ``clk_core`` to ``clk_stream`` bound         1000 to 909 ps
top          119   ``clk_stream`` to ``clk_core`` bound         1000 to 909 ps
top          130   reset bound of ``rst_core_n``,               1000 to 909 ps
                   ``rst_stream_n``
===========  ====  ===========================================  ===================

``stat_phase`` has a fixed 500 ps output budget, half the period, so it is
scaled with the period. The scan budgets are false paths in the functional
mode. The script stops with an error when the period row is missing, when a
``set_max_delay`` is not in the form ``set_max_delay PERIOD ...``, when an
SDC with two clocks has no bound between them, or when any other line still
holds the old period. It was seen to stop on four damaged copies of the
top's constraints::

    measure_sdc: ERROR, reset_reordered.sdc: line 130: set_max_delay in an unread form: set_max_delay
    -ignore_clock_latency 1000 -from [get_ports {rst_core_n rst_stream_n}]
    measure_sdc: ERROR, no_bounds.sdc: 2 clocks and no set_max_delay bound between them
    measure_sdc: ERROR, no_row.sdc: expected one func row in the period table, found 0
    measure_sdc: ERROR, extra_figure.sdc: line 132 still holds 1000: set_max_time_borrow 1000
    [get_clocks clk_core]

3 Results
=========

The figures of each run are given in the table below, with release 1.3's
sign-off figures at 1.0 ns for comparison. Every loaded net of every run
had parasitics.

=====  ==============  ==========  ==========  ===========  =========  ==========
Run    Setup SS        Setup SS    TNS SS      Failing      Hold SS    Hold FF
       at 1.0 ns       at 0.909                endpoints
=====  ==============  ==========  ==========  ===========  =========  ==========
slice  +39.3 ps        -56.8 ps    -8,302.9    266          +38.6 ps   +15.0 ps
top    +80.9 ps        -10.6 ps    -37.5       6            +31.8 ps   +11.0 ps
flat   +38.7 ps        -56.8 ps    -66,717.9   2,134        +31.8 ps   +11.0 ps
=====  ==============  ==========  ==========  ===========  =========  ==========

Hold passes in every run at both corners. No class fails hold, and the
closest paths are those from the top's stream inputs to their port
registers (+11.0 ps at FF) and the slice's halo inputs (+15.0 ps).

4 Failing endpoints by class
============================

Each endpoint is counted once, in the class of its worst path: the reset
and crossing bounds first, then ports, then the unit of the endpoint
register. The setup failures at SS are given in the table below, with TNS
in ps. The flat run counts every slice instance.

==============================  ======================  ======================  ======================
Class                           Slice alone             Top alone               Flat
                                (count, worst, TNS)     (count, worst, TNS)     (count, worst, TNS)
==============================  ======================  ======================  ======================
slice vector update             140, -56.8, -4,023.6    not in this run         1,120, -56.8, -32,040.5
slice prepare                   82, -56.6, -2,942.8     not in this run         656, -56.6, -23,542.2
slice stencil                   24, -55.6, -954.4       not in this run         192, -56.3, -8,041.2
slice splat accumulator         20, -45.4, -382.0       not in this run         160, -45.4, -3,056.4
top slicer                      not in this run         1, -3.8, -3.8           1, -3.8, -3.8
top reduction and divider       not in this run         2, -1.6, -2.9           2, -1.6, -2.9
reset bound (``rst_stream_n``)  not in this run         3, -10.6, -30.8         3, -10.6, -30.8
==============================  ======================  ======================  ======================

The classes that pass at SS, and their worst setup slack, are given in the
table below.

=============================================  ================  ======================
Class                                          Slice alone       Top alone and flat
=============================================  ================  ======================
slice bank address and write registers         +39.3 ps          +39.3 ps
slice crossbar, paths not from a bank          +84.6 ps          +84.6 ps
slice control                                  +202.2 ps         over +100 ps
bank read to operand register, SRAM inputs,    over +400 ps      over +100 ps
SRAM to read-data register, readout
top distributor                                                  +11.3 ps
top decoder                                                      +27.7 ps
top control                                                      +85.9 ps
top stream FIFOs                                                 +87.0 ps
top reset control                                                +267.6 ps
top stream and status ports                                      +95.8 ps (top),
                                                                 +49.8 ps (flat)
crossings, both directions                                       +431.4 ps
reset bound of ``rst_core_n``                                    +390.9 ps
=============================================  ================  ======================

The three failing reset paths run from ``rst_stream_n`` to the handshake
outputs ``m_depth_tvalid``, ``s_guide_tready`` and ``s_match_tready``. The
bound of 909 ps less the 830 ps output budget of those ports leaves 79 ps,
and the path takes 89.6 ps through an input buffer, three gates and an
output buffer. With the bound left at 1,000 ps the same paths would pass
with +80.4 ps, which is the 91 ps that such a copy would hide.

5 Slice ports by group
======================

The worst slack through each group of slice ports, failing or not, is given
in the table below. Alone, the slice is held to its own port budget of 60%
of the period outside it. At the top and flat, the path runs from register
to register across the boundary, and the halo rows are the same paths seen
at both ends.

=========  ====  =============  =============  =============  =============
Group      Side  Slice alone    Top alone      Flat           Flat
                 setup SS       setup SS       setup SS       hold FF
=========  ====  =============  =============  =============  =============
``ctl``    in    +112.1 ps      +128.6 ps      +131.9 ps      +63.2 ps
``splat``  in    +133.5 ps      +149.5 ps      +149.0 ps      +73.2 ps
``halo``   in    +127.5 ps      +301.8 ps      +303.2 ps      +50.8 ps
``rst_n``  in    +176.9 ps      +224.0 ps      +223.6 ps      +64.8 ps
``res``    out   +146.6 ps      +70.6 ps       +71.6 ps       +50.9 ps
``splat``  out   +199.9 ps      +114.6 ps      +115.8 ps      +81.0 ps
``halo``   out   +155.7 ps      +301.8 ps      +303.2 ps      +50.8 ps
=========  ====  =============  =============  =============  =============

No port group fails on either side. The ``res_*`` buses have the least
slack at the top (+71.6 ps flat), while the halo links keep +303 ps and the
slice side of every group keeps more than 110 ps.

6 Worst paths
=============

The ten worst setup paths flat are one ``u_vector_update.write_data``
path in each of the eight slice instances (-56.8 ps in every one, from
``u_ctrl.mode[3]``), then the ``u_prepare.stage4_quotient`` path of
``u_slice_3`` and ``u_slice_1`` (-56.6 ps). The slices are alike, so the
stages are given for the worst path into each of the ten worst endpoint
buses, slice instance and bit merged, in the table below. Cells and wires
are the sums along the data path. Skew is the capture clock arrival less
the launch clock arrival plus the pessimism removed on their common path,
so a negative skew takes time from the path.

====  ==================================  =======  =====  ========  =======  ======  =======  =======  ======
Rank  Endpoint bus                        Slack    Cells  Cell      Wires    Launch  Capture  Common   Skew
                                                          delay                               path
====  ==================================  =======  =====  ========  =======  ======  =======  =======  ======
1     ``u_vector_update.write_data``      -56.8    24     898.2     3.3      427.4   370.0    39.4     -18.0
2     ``u_prepare.stage4_quotient``       -56.6    31     893.5     5.9      427.5   367.2    52.8     -7.5
3     ``u_stencil.scaled``                -56.3    27     882.1     5.2      426.5   362.5    46.3     -17.7
4     ``u_prepare.stage1_diagonal``       -54.0    23     889.0     6.5      423.0   366.2    39.4     -17.4
5     ``u_prepare.stage2_remainder``      -53.3    30     897.2     10.3     429.6   367.4    52.8     -9.4
6     ``u_vector_update.q_term``          -50.9    22     870.8     9.9      421.4   364.4    39.0     -18.0
7     ``u_vector_update.res_data``        -50.6    24     884.5     7.7      424.4   371.1    39.4     -13.9
8     ``u_prepare.stage1_remainder``      -47.7    32     883.0     7.1      429.3   367.8    39.4     -22.1
9     ``u_prepare.stage3_remainder``      -47.6    29     883.9     3.5      423.3   360.8    53.4     -9.1
10    ``u_splat.recent_word``             -45.4    25     863.0     13.8     426.2   362.6    50.3     -13.3
====  ==================================  =======  =====  ========  =======  ======  =======  =======  ======

All figures are in ps. At the top, the three failing paths inside units
are given in the table below in the same way.

====  ==================================  =======  =====  ========  =======  ======  =======  =======  ======
Rank  Endpoint bus                        Slack    Cells  Cell      Wires    Launch  Capture  Common   Skew
                                                          delay                               path
====  ==================================  =======  =====  ========  =======  ======  =======  =======  ======
1     ``u_slicer.corner``                 -3.8     29     821.5     14.5     454.0   388.2    52.6     -13.2
2     ``u_divider.remainder``             -1.6     21     830.5     8.3      434.3   372.1    49.2     -13.0
3     ``u_reduce.sum``                    +0.2     18     772.4     5.3      468.7   366.7    33.5     -68.5
====  ==================================  =======  =====  ========  =======  ======  =======  =======  ======

The worst path flat, in ``u_slice_0``, runs stage by stage as below
(wire, then the cell that it drives, in ps). Every wire takes 1.0 ps at
most. Three RVT cells near the end take 151 ps::

    cell                     wire   cell   arrival
    SDFHx1_ASAP7_75t_L        0.0   80.6    508.0   u_ctrl.mode[3], clock to output
    BUFx3_ASAP7_75t_SL        0.1   42.6    550.7
    AO32x1_ASAP7_75t_L        1.0   43.1    594.7
    AO21x1_ASAP7_75t_SL       0.1   29.9    624.7
    AND2x2_ASAP7_75t_L        0.1   41.6    666.4
    INVx1_ASAP7_75t_L         0.3   31.3    698.1
    OA222x2_ASAP7_75t_L       0.1   47.0    745.2
    OR2x2_ASAP7_75t_L         0.1   25.8    771.1
    FAx1_ASAP7_75t_L          0.0   18.7    789.9
    INVx1_ASAP7_75t_SL        0.0   18.1    808.0
    FAx1_ASAP7_75t_L          0.0   29.1    837.1
    FAx1_ASAP7_75t_L          0.1   43.8    881.0
    FAx1_ASAP7_75t_L          0.1   29.7    910.8
    AND2x2_ASAP7_75t_SL       0.1   31.7    942.6
    AO331x2_ASAP7_75t_SL      0.1   44.6    987.3
    AO32x1_ASAP7_75t_SL       0.2   32.5   1020.0
    AO21x1_ASAP7_75t_L        0.1   32.2   1052.3
    FAx1_ASAP7_75t_L          0.1   30.5   1082.9
    XOR2x2_ASAP7_75t_L        0.1   36.4   1119.4
    AO32x1_ASAP7_75t_R        0.1   53.1   1172.6
    AO32x1_ASAP7_75t_R        0.1   52.0   1224.7
    AO22x1_ASAP7_75t_R        0.1   46.0   1270.7
    AO21x1_ASAP7_75t_L        0.1   32.2   1303.1
    AO21x1_ASAP7_75t_L        0.0   25.8   1328.9   u_vector_update.write_data[42]

The threshold mix of the ten slice paths differs. The ``u_prepare``
division paths (ranks 2, 8 and 9) hold no more than two RVT cells each, and
rank 2 none, with 17 of its 31 cells SLVT already. The stencil and
``stage1_diagonal`` paths (ranks 3 and 4) hold 4 and 9 RVT cells, which
take 190 and 331 ps. All stage-by-stage listings are in
``build/measure_1100/flat_ss/stages.txt`` and the full reports in
``worst_paths.txt`` beside it.

7 Clock arrival at the SRAMs
============================

The late clock arrival at SS at the clock pins of each slice instance's
eight SRAMs and 3,100 flip-flops is given in the table below, in ps from
the ``clk_core`` port.

=============  =====================  =====================  ==============
Slice          SRAMs                  Flip-flops             SRAM mean less
               (min, mean, max)       (min, mean, max)       flip-flop mean
=============  =====================  =====================  ==============
slice alone    154.6, 163.8, 169.5    163.1, 173.5, 187.2    -9.7
``u_slice_0``  413.3, 422.5, 428.2    421.7, 432.2, 445.8    -9.7
``u_slice_1``  407.6, 416.8, 422.5    416.0, 426.5, 440.2    -9.7
``u_slice_2``  407.8, 417.0, 422.7    416.3, 426.7, 440.4    -9.7
``u_slice_3``  413.1, 422.3, 428.0    421.5, 432.0, 445.6    -9.7
``u_slice_4``  408.6, 417.9, 423.5    417.1, 427.6, 441.2    -9.7
``u_slice_5``  408.0, 417.2, 422.9    416.4, 426.9, 440.5    -9.7
``u_slice_6``  407.6, 416.8, 422.5    416.1, 426.5, 440.2    -9.7
``u_slice_7``  408.6, 417.9, 423.5    417.1, 427.5, 441.2    -9.7
=============  =====================  =====================  ==============

The SRAMs see the clock 9.7 ps before the flip-flops' mean in every
instance, and the earliest SRAM 18.9 ps before it. That is 2.1% of the
period against the bound of 5% (45.5 ps at 0.909 ns). The instances differ
by 5.7 ps in the top's tree.

8 Conclusion
============

At 0.909 ns four units of the slice fail setup by up to 56.8 ps: vector
update (-56.8 ps), prepare (-56.6 ps), stencil (-56.3 ps flat) and splat
accumulator (-45.4 ps), 266 endpoints a slice and 2,134 flat. Their paths
are limited by logic depth: 22 to 32 cells take 863 to 898 ps, and wires
take 3 to 14 ps. Skew takes 7 to 22 ps from them, so even a zero skew would
leave every one of the ten failing by 25 ps or more. Useful skew is
therefore not the means for these classes. The stencil, ``stage1_diagonal``
and vector update paths hold RVT cells that sizing and threshold changes
can speed up, while the prepare division paths (ranks 2, 8 and 9) are
nearly all LVT and SLVT already and are the first candidates for a change
beyond the layout if a placed attempt leaves them failing.

At the top, the slicer (-3.8 ps) and the divider (-1.6 ps) fail by a few
ps with 21 to 29 cells, and are limited by logic as well. The reduction
endpoint ``u_reduce.sum`` passes by only 0.2 ps with 18 cells and a skew of
-68.5 ps, since its launch registers in the slicer see the clock 102 ps
later than it does (68.5 ps once the pessimism of the common path is
removed). It is the one path measured here that is limited by its
launch and capture clocks, and a candidate for useful skew. The
distributor (+11.3 ps) and decoder (+27.7 ps) pass with little margin.

Every slice port group passes on both sides of the boundary, so the port
budgets need not move for timing alone. The ``res_*`` group has the least
margin at the top (+71.6 ps), against +146.6 ps inside the slice. The
crossings pass with more than 430 ps. The reset bound fails by 10.6 ps on
the three stream handshake outputs, because the 909 ps bound and the
830 ps output budget leave 79 ps for their reset path. Hold passes
everywhere, with +11.0 ps on the top's stream inputs at FF.

9 Not measured
==============

The shift mode was not timed at 0.909 ns, since its period stays 10 ns.
The typical corner was not timed. The slice's parasitics come from an
extraction of its final database by the layout tool, not from a sign-off
run, and the top's are those of its final stage. The figures that pass
through an SRAM rest on its typical-only view, derated 10%, and are
estimates. How much slack the stages before and after each failing path
could lend to useful skew was not measured, nor the hold at FF that skew
would cost. The slice views used by the top alone were written at 1.0 ns,
which changes no arc.
