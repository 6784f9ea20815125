.. ===========================================================================
.. rtl_freeze.rst : RTL freeze and the outlines that follow from it
.. ===========================================================================

==========
RTL freeze
==========

The RTL is frozen at commit 4ef3308, the last change to ``rtl/`` and
``models/``. From here an RTL change needs a reason from a report, a review
or a failing test, recorded in this folder.

At freeze the testbench passes all twelve runs, the mutant check catches
26 of 30 mutants over all modules and 18 of 20 in control logic, and the
bench covers 99.8% of the lines and 99.1% of the branches (record
``bench_mutants_coverage``). The slice has passed a whole sign-off run
(record ``slice_route_signoff``).

Outlines
========

The slice outline follows from its synthesized area at 54% utilization,
counted as standard cells plus macros over the core. The figures are given
in the table below.

=======================================  =====================
Figure                                   Value
=======================================  =====================
slice standard cell area, synthesized    2,095 um2
slice macro area (8 x 16.72 x 42 um)     5,618 um2
slice core area at 54%                   14,283 um2
slice outline (whole sites and rows)     113.130 x 125.820 um
slice utilization of that outline        54.2%
=======================================  =====================

The top outline follows from the slice outline. Each row holds four
slices with channels of 12 um. The bottom row has the 80 um keep-out with
its 6 um margins (92 um) between its second and third slices, and the top
row has the 80 um north-west pocket and three channels, so both rows span
4 x 113.13 + 2 x 12 + 92 = 568.5 um. Two rows and one channel are
2 x 125.82 + 12 = 263.6 um tall. With an edge of about 8 um for the pins,
supply straps and tap rows, the die is 585 x 280 um.
