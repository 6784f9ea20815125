.. ===========================================================================
.. grid.rst : power grid of both levels and each slice's drop margin
.. ===========================================================================

=====================
Kaunas-BGS grid note
=====================

Kaunas-BGS takes VDD and VSS only from bumps above the die. Current runs down
the top's M9 and M8 mesh, onto M7 straps that land on the M6 supply pins of
each slice, and through M5 to the cell rails on M1 and M2. The top's own
cells in the channels and pockets hang on an M5 and M6 mesh of the top. The
figures below are those that the flow scripts build and that the project's
drop check measured.

1 Bumps
=======

Bump sites lie at (25 + 50i, 25 + 50j) um, VDD where i + j is even, and each
bump is taken as a 20 um square pad. The 585 x 280 um die holds 12 x 5 = 60
sites. The four sites whose pads touch the keep-out, (275, 25), (275, 75),
(325, 25) and (325, 75), belong to the thermal sensor, which leaves 56 bumps,
28 of each net. Every pad covers four M9 and four M8 straps of its own net,
and the sign-off sources are their 16 crossings under each pad, 448 points a
net, written by ``flow/kaunas_bgs/bump_sources.tcl``.

2 Straps
========

The straps of both levels are given in the table below. The pitch is that at
which the straps of one net repeat. VDD and VSS alternate at half the pitch,
except on M5 of both levels and on the top's M6, where they stand in pairs.

=======  ======  ==========  ==========  ==========  ================================================
Level    Layer   Direction   Width (um)  Pitch (um)  Placement
=======  ======  ==========  ==========  ==========  ================================================
slice    M1, M2  rails       0.018       0.54        along the rows
slice    M5      vertical    0.120       5.4         joins the rails and the SRAM supply bars on M4
slice    M6      horizontal  0.288       5.4         supply pins, first centre 0.81 um from the south
                                                     edge, 24 VDD and 23 VSS, symmetric about the
                                                     horizontal centre line
top      M1, M2  rails       0.018       0.54        rows of the channels and pockets
top      M5      vertical    0.216       2.7         over the top's own cells
top      M6      horizontal  0.288       5.4         over the top's own cells
top      M7      vertical    0.544       10.8        over the top's own cells
top      M7      vertical    0.544       10.8        over each slice, first centre 2.565 um from its
                                                     west edge, 11 VDD and 10 VSS, symmetric about
                                                     its vertical centre line
top      M8      horizontal  1.5         5.0         VDD centred 1.25 um and VSS 3.75 um into each
                                                     period from the die origin, across the keep-out
top      M9      vertical    1.5         5.0         as M8, not over the keep-out
=======  ======  ==========  ==========  ==========  ================================================

Both patterns over a slice map onto themselves, net for net, when the slice
is turned by 180 degrees, so every slice receives the same 264 VDD and 230
VSS landings under R0 and R180. The slice's own sign-off is fed at exactly
these points.

3 Drop budget
=============

The specification allows 3% of the supply per rail at 1.25 times peak power.
Static drop scales with current, so at the measured peak power the budget is
3% / 1.25 = 2.4%, shared between the levels as in the table below, at the
typical corner (0.70 V).

=============================================  ======  =======
Share                                          Drop    At 0.70 V
=============================================  ======  =======
top, bump to the M7 landings on a slice        1.8%    12.6 mV
slice, M7 landing to cell                      0.6%    4.2 mV
sum at peak power                              2.4%    16.8 mV
sum at 1.25 times peak power                   3.0%    21.0 mV
=============================================  ======  =======

4 Margin of each slice
======================

The drop of each slice instance is the sum of two parts (Kaunas-BGS own
checks, section 4.2). The top's grid is solved from the bumps with every
slice drawing the power of the slice's sign-off run, 26.61 mW, and the worst
landing of each instance gives the top part. The slice part is the worst
drop of the slice's own sign-off run, fed at its landings, which is 3.63 mV
(0.52%) on VDD and 3.47 mV (0.50%) on VSS. The results are given in the
table below, with the margin to 2.4%.

==========  =========  =========  =========  ======  =========  =========  =========  ======
Instance    VDD top    VDD sum    VDD        VDD     VSS top    VSS sum    VSS        VSS
            (mV)       (mV)       (%)        margin  (mV)       (mV)       (%)        margin
==========  =========  =========  =========  ======  =========  =========  =========  ======
u_slice_0   4.74       8.37       1.20       1.20    2.94       6.41       0.92       1.48
u_slice_1   2.04       5.67       0.81       1.59    2.57       6.05       0.86       1.54
u_slice_2   4.07       7.71       1.10       1.30    3.57       7.05       1.01       1.39
u_slice_3   4.33       7.97       1.14       1.26    3.71       7.18       1.03       1.37
u_slice_4   4.27       7.90       1.13       1.27    3.82       7.30       1.04       1.36
u_slice_5   4.23       7.87       1.12       1.28    3.73       7.20       1.03       1.37
u_slice_6   2.05       5.68       0.81       1.59    2.00       5.47       0.78       1.62
u_slice_7   3.31       6.94       0.99       1.41    3.74       7.21       1.03       1.37
==========  =========  =========  =========  ======  =========  =========  =========  ======

The worst instance is ``u_slice_0`` on VDD, at 1.20% with a margin of 1.20%,
or 1.50% of 3% at 1.25 times the power. Its worst landing is at its east
edge (243.9, 91.0 um), beside the centre pocket. ``u_slice_1`` and
``u_slice_6`` at the die's corners have the most margin. In the same run the
top's own cells drop 2.06% on VDD, more than the top's 1.8%, and 1.66% on
VSS, worst in the centre pocket above the keep-out.

All figures of this section are estimates. The top is not routed, and the
run took the top's clock tree database built at commit 11e0e72, with its
own cells at the timer's default activity in place of the top's workload
run (``make check-ir-slices IR_TOP_DB=DB IR_TOP_POWER=``). The slice part
and the slice power come from the slice's third whole sign-off run
(``slice-signoff-3``, commit f5ecdf7), whose SRAM power rests on the kit's
typical-only view. The check ran at commit fc1644e. The table must be made
again on the routed top with the top's own power run.
