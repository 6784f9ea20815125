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
26.64 mW, plus the slice's own worst drop, 3.30 mV (0.47%) on VDD and 3.51 mV
(0.50%) on VSS. The table gives the top part and the sum in mV at 0.70 V, the
sum in % and the margin to 2.4% in points.

=========  =======  =======  =====  ======  =======  =======  =====  ======
Instance   VDD top  VDD sum  VDD %  Margin  VSS top  VSS sum  VSS %  Margin
=========  =======  =======  =====  ======  =======  =======  =====  ======
u_slice_0  2.38     5.68     0.81   1.59    2.69     6.21     0.89   1.51
u_slice_1  2.04     5.34     0.76   1.64    2.58     6.09     0.87   1.53
u_slice_2  4.05     7.35     1.05   1.35    3.52     7.03     1.00   1.40
u_slice_3  4.35     7.65     1.09   1.31    3.72     7.23     1.03   1.37
u_slice_4  4.29     7.59     1.08   1.32    3.83     7.34     1.05   1.35
u_slice_5  4.25     7.55     1.08   1.32    3.74     7.25     1.04   1.36
u_slice_6  2.05     5.35     0.76   1.64    2.00     5.51     0.79   1.61
u_slice_7  3.22     6.52     0.93   1.47    2.81     6.32     0.90   1.50
=========  =======  =======  =====  ======  =======  =======  =====  ======

The worst is ``u_slice_3`` on VDD, 1.09% (1.37% at 1.25 times the power), at
(270.0, 271.9 um), north of the last bump row at y = 225 um. The top's own
cells drop 0.68% on VDD and 0.65% on VSS, and the top's sign-off found 0.51%
and 0.91% from bump to cell. The drop check of the project (Kaunas-BGS own
checks, section 4.2) ran on the routed top of release 1.1 (commit a48d692)
with the power of ``top-signoff-10`` and the slice part of
``slice-signoff-15``. Release 1.0 (commit a80ae44) gave 1.13% at the same
place, with the slice's own drop at 0.51% on VDD. The SRAM power
rests on the kit's typical-only view, so all these figures are estimates.

3 The 1.1 GHz grade
===================

The grade keeps both levels' straps and bumps as section 1 gives them. At
0.909 ns each slice draws 29.57 mW at the workload (``slice-1100-record-1``),
and the slice's own worst drop is 3.35 mV (0.48%) on VDD and 3.77 mV (0.54%)
on VSS, under the 0.57% at which its grid was to be strengthened. The drop
of each instance, counted as in section 2 with every slice at 29.57 mW, is
given in the table below.

=========  =======  =======  =====  ======  =======  =======  =====  ======
Instance   VDD top  VDD sum  VDD %  Margin  VSS top  VSS sum  VSS %  Margin
=========  =======  =======  =====  ======  =======  =======  =====  ======
u_slice_0  2.64     5.99     0.86   1.54    2.99     6.76     0.97   1.43
u_slice_1  2.27     5.62     0.80   1.60    2.86     6.62     0.95   1.45
u_slice_2  4.50     7.85     1.12   1.28    3.90     7.67     1.10   1.30
u_slice_3  4.84     8.20     1.17   1.23    4.13     7.90     1.13   1.27
u_slice_4  4.76     8.11     1.16   1.24    4.25     8.02     1.15   1.25
u_slice_5  4.71     8.06     1.15   1.25    4.15     7.91     1.13   1.27
u_slice_6  2.27     5.63     0.80   1.60    2.21     5.98     0.85   1.55
u_slice_7  3.58     6.93     0.99   1.41    3.12     6.89     0.98   1.42
=========  =======  =======  =====  ======  =======  =======  =====  ======

The worst is again ``u_slice_3`` on VDD, 1.17% (1.46% at 1.25 times the
power), at the same landing as in release 1.1. The top's own cells drop
0.84% on VDD and 0.69% on VSS. These figures come from the drop check of the
project on the grade's routed top (commit given in the README), with the
power of ``top-1100-record-3``.

4 The six-slice derivative
==========================

The derivative ``kaunas_bgs6`` keeps the bump array's origin and pitch on a
die of 505 x 280 um (Kaunas-BGS plan, section 12.5). The die holds
10 x 5 = 50 sites. The four whose pads touch the keep-out, (225, 25) and
(275, 75) of VDD and (225, 75) and (275, 25) of VSS, are left to the sensor,
which leaves 46 bumps, 23 a net. Its sign-off sources,
``signoff/kaunas_bgs6.sources.toml``, are generated from its outline and
hold 368 points a net.

The derivative's settings change no strap, so every width and pitch of
section 1 holds, and the top's grid stage builds the same M7 pattern over
each slice. Each of the six slices receives 494 landings in both
orientations, and 201 M9 straps stand on the bump pattern with none over the
keep-out (grid stage of the derivative's first layout).

At the workload each slice draws 26.80 mW, the power of the release 1.3
slice in its own sign-off run (slice-eco-signoff-2 of the release 2.0 build,
which the derivative's levels check read), and the slice's own worst drop in that
run is 3.30 mV (0.47%) on VDD and 3.51 mV (0.50%) on VSS. The drop of each
instance, counted as in section 2 with every slice at 26.80 mW and the top's
cells at the power of the development sign-off run of 2026-12-24
(``top6-signoff-dev-1``), is given in the table below.

=========  =======  =======  =====  ======  =======  =======  =====  ======
Instance   VDD top  VDD sum  VDD %  Margin  VSS top  VSS sum  VSS %  Margin
=========  =======  =======  =====  ======  =======  =======  =====  ======
u_slice_0  3.16     6.46     0.92   1.48    2.62     6.14     0.88   1.52
u_slice_1  4.18     7.48     1.07   1.33    4.80     8.31     1.19   1.21
u_slice_2  4.34     7.64     1.09   1.31    3.85     7.36     1.05   1.35
u_slice_3  4.21     7.50     1.07   1.33    3.98     7.49     1.07   1.33
u_slice_4  5.47     8.77     1.25   1.15    3.83     7.34     1.05   1.35
u_slice_5  2.34     5.64     0.81   1.59    2.94     6.45     0.92   1.48
=========  =======  =======  =====  ======  =======  =======  =====  ======

The worst is ``u_slice_4`` on VDD, 1.25% (1.57% at 1.25 times the power), at
(482.9, 271.9 um) in the north-east corner, and the worst VSS drop is that
of ``u_slice_1``, 1.19%, at (16.6, 269.2 um) in the north-west corner. The
505 um die ends 30 um east of its last bump column at x = 475 um, where the
585 um die ended 10 um beyond its own, and the north corners lie beyond the
last bump row at y = 225 um as before. ``u_slice_0`` and ``u_slice_5``,
beside the keep-out, drop least (0.81% to 0.92%). Each stands under six
bumps, where a slice of the north row stands under four, and loses only the
neighbouring sites over the keep-out. The top's own cells drop 0.77% on VDD
and 0.66% on VSS, and the sign-off of ``top6-signoff-dev-1`` found 0.52% and
0.88% from bump to cell, against the top's 1.8%. The drop check of the
project (``make DERIVATIVE=6 check-ir-slices``) ran on the derivative's
first routed layout, the one that ``top6-signoff-dev-1`` judged. The SRAM
power rests on the kit's typical-only view, so all these figures are
estimates.
