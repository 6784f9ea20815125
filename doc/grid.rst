.. ===========================================================================
.. grid.rst : power grid of both levels and each slice's drop margin
.. ===========================================================================

=====================
Kaunas-BGS grid note
=====================

VDD and VSS enter only through 56 bumps, 28 a net, at (25 + 50i, 25 + 50j) um
with VDD where i + j is even, the four sites over the keep-out left out. The
top's M9 and M8 mesh feeds M7 straps, which land on the M6 supply pins of each
slice and on the top's own M5 and M6 mesh. The sign-off sources are the 16 M8
and M9 crossings under each 20 um pad, 448 a net.

1 Straps
========

The straps are given in the table below, in um, with the pitch at which the
straps of one net repeat. VDD and VSS alternate at half the pitch, but stand in
pairs on M5 and on the top's M6.

=====  ======  =====  =====  ============================================================
Level  Layer   Width  Pitch  Direction and placement
=====  ======  =====  =====  ============================================================
both   M1, M2  0.018  0.54   rails along the rows
slice  M5      0.120  5.4    vertical, joins the rails and the SRAM supply bars on M4
slice  M6      0.288  5.4    horizontal supply pins, 24 VDD and 23 VSS, first at 0.81
top    M5      0.216  2.7    vertical, over the top's own cells
top    M6      0.288  5.4    horizontal, over the top's own cells
top    M7      0.544  10.8   vertical, over the top's cells, and 11 VDD and 10 VSS over
                             each slice, first at 2.565 from its west edge
top    M8      1.5    5.0    horizontal, VDD at 1.25 and VSS at 3.75, across the keep-out
top    M9      1.5    5.0    vertical, as M8, not over the keep-out
=====  ======  =====  =====  ============================================================

Both slice patterns map onto themselves, net for net, under a turn of 180
degrees, so every slice gets the same 264 VDD and 230 VSS landings, the points
at which the slice's own sign-off is fed.

2 Margin of each slice
======================

The limit of 3% per rail at 1.25 times peak power is 2.4% at the measured
power, 1.8% for the top and 0.6% for the slice (Kaunas-BGS plan, section 8.3).
An instance drops its worst landing on the top's grid, with every slice at
26.67 mW, plus the slice's own worst drop, 3.55 mV (0.51%) on VDD and 3.28 mV
(0.47%) on VSS. The table gives the top part and the sum in mV at 0.70 V, the
sum in % and the margin to 2.4% in points.

=========  =======  =======  =====  ======  =======  =======  =====  ======
Instance   VDD top  VDD sum  VDD %  Margin  VSS top  VSS sum  VSS %  Margin
=========  =======  =======  =====  ======  =======  =======  =====  ======
u_slice_0  2.39     5.94     0.85   1.55    2.70     5.97     0.85   1.55
u_slice_1  2.04     5.59     0.80   1.60    2.58     5.85     0.84   1.56
u_slice_2  4.05     7.60     1.09   1.31    3.50     6.78     0.97   1.43
u_slice_3  4.34     7.89     1.13   1.27    3.71     6.99     1.00   1.40
u_slice_4  4.28     7.83     1.12   1.28    3.83     7.11     1.02   1.38
u_slice_5  4.24     7.79     1.11   1.29    3.73     7.01     1.00   1.40
u_slice_6  2.05     5.60     0.80   1.60    2.00     5.27     0.75   1.65
u_slice_7  3.23     6.78     0.97   1.43    2.81     6.09     0.87   1.53
=========  =======  =======  =====  ======  =======  =======  =====  ======

The worst is ``u_slice_3`` on VDD, 1.13% (1.41% at 1.25 times the power), at
(270.0, 271.9 um), north of the last bump row at y = 225 um. The top's own
cells drop 0.69% on VDD and 0.62% on VSS, and the top's sign-off found 0.51%
and 0.91% from bump to cell. The drop check of the project (Kaunas-BGS own
checks, section 4.2) ran on the routed top at a80ae44 with the power of
``top-signoff-7`` and the slice part of ``slice-signoff-8``. The SRAM power
rests on the kit's typical-only view, so all these figures are estimates.
