.. ===========================================================================
.. kaunas_bgs6_trials.rst : layout attempts of the six-slice derivative
.. ===========================================================================

==========================================
Six-slice derivative, layout attempts
==========================================

The six-slice derivative ``kaunas_bgs6`` is a new top around the release
1.3 slice (Kaunas-BGS architecture plan, section 13). Its layout was made on
2026-12-24 on the development build (``make DERIVATIVE=6``), judged first
on the stream ports' slack and the row channel's congestion at placement
and global route, and routed once those were met. Figures marked
"estimate" are the layout's own, from placement wires or global routes;
the others are from the development sign-off run top6-signoff-dev-1 (the
run with ``--record`` of 2026-12-24, commit 1e1eed5 with the derivative's
first layout, which is the layout released).

1 Attempt 1: the planned floorplan
==================================

The floorplan script computed the arch from the slice abstract, the
keep-out and a 12 um channel, as the floorplan log gives it::

    arch: slice 113.130 x 125.820 um, top row span 488.520 um, edges 8.240 um (x) and 8.180 um (y), bottom pockets 85.130 and 85.130 um
    channel top 0-1: 11.718 um
    channel between rows: 11.880 um
    keep-out margin 206.500 to 298.500 um, bottom slices end at 206.280 and start at 298.782 um
    pocket south_west: 91.0 x 135.0 um, 4738 cells
    pocket centre: 90.3 x 55.0 um, 15403 cells

Each slice is stepped along the site grid until its pins lie on the top's
tracks. ``u_slice_0`` is therefore snapped 0.22 um west of the keep-out's
margin, toward its pocket, and ``u_slice_5`` 0.28 um east of it.

The stream port registers, the FIFOs and the reset controller went to the
south-west pocket, which the stream nets reach over ``u_slice_1`` on M7,
and the decoder, solver control, reductions, divider, distributor and
slicer to the centre pocket, where the ``res_*`` buses of all six slices
arrive through the row channel. The FIFOs' read data registers of the
decoder and slicer stand with the FIFOs, so one word crosses the channel
to the centre in place of a row each. The south-east pocket took spare
groups and the repair's buffers.

The first placement and the global route of the clock tree stage gave the
figures below (``make DERIVATIVE=6 derivative-stream-report``, estimate).

===============================  =====================  =====================
Figure                           placement              clock tree
===============================  =====================  =====================
overflow, whole top              0                      0
overflow markers, row channel    0                      0
resources used                   5.58%                  6.72%
tightest area                    117% at (200.6, 141.4) 117% at (185.8, 137.9)
stream inputs, setup             +450.2 ps              +299.3 ps
stream inputs, hold              +57.9 ps               +27.0 ps
stream outputs, setup            +62.0 ps               +67.6 ps
stream outputs, hold             +117.1 ps              +106.9 ps
===============================  =====================  =====================

The tightest area lies in the row channel at the top west corner of the
centre pocket, where the south-west pocket's and the top row's wires turn
into it. It is 2.3 um square and 0.6% of the die is above 100%, which the
detailed router resolved without a marker. The worst stream output is
``m_depth_tvalid`` on the stream reset's bound of one core period less the
output budget (170 ps), a path that does not cross the slice. The stream
data paths over ``u_slice_1`` had a larger margin.

The stage reports are given in the table below.

=======================  ==========  ==========  ==========  ==========
Figure                   placement   clock tree  route       final
=======================  ==========  ==========  ==========  ==========
setup (estimate)         +60.7 ps    +46.7 ps    +67.6 ps    +69.2 ps
hold (estimate)          +32.6 ps    +10.2 ps    +10.0 ps    +10.3 ps
SLVT share               4.95%       11.35%      11.77%      11.77%
placed cells             25,151      25,729      26,166      26,175
utilization              64.68%      64.81%      64.86%      64.86%
=======================  ==========  ==========  ==========  ==========

The detailed route ended with no marker (2,949 in its first pass). The
repair stage on the routed top's extracted wires found one slew miss that
the estimates had not shown, on the enable of a scan mux (``remap5944/E``,
377 ps against 320 ps at SS), and mended it with two buffers on that net
alone. It added seven hold buffers, and the changed nets were routed
again with no marker.
The slice clock tree balanced in five rounds of delay buffers on the
register tree, ending with the registers at 377.9 ps against the slice
flops at 389.8 and 384.8 ps at SS.

2 Sign-off of attempt 1
=======================

The development sign-off run top6-signoff-dev-1 passed 30 checks (faults
not yet listed in the configuration, record written). Its figures, and the
own checks on the same layout, are given in the table below.

================================  ==================================
Figure                            Value
================================  ==================================
setup, SS / TT / FF               +69.5 / +97.5 / +111.4 ps
hold, FF / TT / SS                +10.0 / +16.5 / +28.0 ps
clock skew, slew                  59.6 ps, 46.7 ps
power (workload)                  163.7 mW
top drop                          0.88%
flat timing, six instances        +38.7 ps setup (func SS), +7.5 ps hold (shift FF)
worst slice instance drop         1.25% (``u_slice_4``, VDD) of 2.4%
SLVT share, top                   11.8%
spares                            38 groups, 456 cells, 1.77%, worst reach 23.7 um
mutants                           26 of 30, 18 of 20
coverage                          99.6% of lines, 99.4% of branches
================================  ==================================

Nothing failed, so there was no second attempt. The first sign-off run on
this layout, made before the derivative's testbench patch existed, failed
only in the bench and the checks that run it, in the view comparison (no
committed views yet) and in the record (no rows yet).

3 Not judged here
=================

The planted faults were run separately (Kaunas-BGS architecture plan,
section 13.4), and the release run judges the layout against the record
rows above.
