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
slice drawing the power of the slice's sign-off run, 26.67 mW, and the top's
own cells the power of the top's sign-off run; the worst landing of each
instance gives the top part. The slice part is the worst drop of the slice's
own sign-off run, fed at its landings, which is 3.55 mV (0.51%) on VDD and
3.28 mV (0.47%) on VSS. The results are given in the table below, with the
margin to 2.4%.

==========  =========  =========  =========  ======  =========  =========  =========  ======
Instance    VDD top    VDD sum    VDD        VDD     VSS top    VSS sum    VSS        VSS
            (mV)       (mV)       (%)        margin  (mV)       (mV)       (%)        margin
==========  =========  =========  =========  ======  =========  =========  =========  ======
u_slice_0   2.39       5.94       0.85       1.55    2.70       5.97       0.85       1.55
u_slice_1   2.04       5.59       0.80       1.60    2.58       5.85       0.84       1.56
u_slice_2   4.05       7.60       1.09       1.31    3.50       6.78       0.97       1.43
u_slice_3   4.34       7.89       1.13       1.27    3.71       6.99       1.00       1.40
u_slice_4   4.28       7.83       1.12       1.28    3.83       7.11       1.02       1.38
u_slice_5   4.24       7.79       1.11       1.29    3.73       7.01       1.00       1.40
u_slice_6   2.05       5.60       0.80       1.60    2.00       5.27       0.75       1.65
u_slice_7   3.23       6.78       0.97       1.43    2.81       6.09       0.87       1.53
==========  =========  =========  =========  ======  =========  =========  =========  ======

The worst instance is ``u_slice_3`` on VDD, at 1.13% with a margin of
1.27%, or 1.41% of 3% at 1.25 times the power. Its worst landing is on its
north edge (270.0, 271.9 um); the slices of the north row, fed from the
die's north edge only, have the least margin. ``u_slice_1`` and
``u_slice_6`` at the die's south corners have the most. In the same run the
top's own cells drop 0.69% on VDD and 0.62% on VSS. The sign-off run of the
top, with each slice at 26.67 mW, found 0.51% on VDD and 0.91% on VSS from
bump to cell against its 1.8%.

The check ran on the routed top at commit ec88d8f, with the top's power from
its fourth whole sign-off run (``top-signoff-4``) and the slice part and
power from the slice's fifth (``slice-signoff-5``). The SRAM power in both
rests on the kit's typical-only view, so these figures are estimates of the
SRAM's share.
