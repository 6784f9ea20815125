.. ===========================================================================
.. spares_abstract.rst : development runs of spare cells and slice abstract
.. ===========================================================================

==================================================
Kaunas-BGS spare cells and slice abstract (1.1)
==================================================

These runs took the release 1.0 flow to the flow of release 1.1, with spare
groups at both levels and a slice abstract that obstructs the slice by
itself. They ran in development build folders, the last at commit 4ddce27.
The top's results below are the flow's own figures at SS (setup) and FF
(hold) with the flow's extraction, not the sign-off's.

1 North-west corner
===================

With the first spare groups, global routing of the top stopped with
overflow at the north-west corner of ``u_slice_2``::

    [WARNING GRT-9012] 1% of the die asks for more than detailed routing can fill,
    up to 156% near (88.9, 269.0) um

The horizontal gap between the slice's corner and the north edge carries
every wire from the north-west pocket to the north strip. Trials on the
same netlist showed the cause. Without spares the route passed (overflow 77
after repair). With every site near the pocket's north-east corner
forbidden it passed, and with the north-strip group moved it did not. With
the top's spare flip-flops left off the clock it passed too. The leaf buffers
of the pocket's registers are created in no placement group, so the
legalizer pushed them out of the pocket (11% full) into the north strip
beside the corner, where their wires crossed it. Spare sites now keep 6 um
from every region edge, and the pocket's clock tree buffers join the
pocket's group before each legalization (167 on the last build).

Repair buffers were tried in the pocket as well. The repeaters of the
slicer's long nets then collapsed into the pocket, those nets left routing
with 930 ps slews against 320 ps, and the repair of the routed top added
2,865 buffers and left 7,557 router violations. Only clock buffers join.

2 Repair of the routed top
==========================

The repair stage on the routed top works from estimated wires. On the new
layouts it counted 727 to 910 slew misses where the extracted wires had
none or missed on 202 pins, and its 2,363 to 3,126 buffers filled the
centre pocket: the router was left with 5,371 to 17,981 violations, or
with none but 13 ps of setup lost. The slew repair now runs only on the
nets that miss a limit on the extracted wires, with every other signal net
held. On the last build one net missed and got one buffer.

3 Groups in the centre pocket
=============================

Counting cells, the site cover put 12 of the top's 40 groups in the centre
pocket, which is 70% full. The slicer to reduction paths there then crossed
three hold buffers and lost about 100 ps against release 1.0 (final -35 ps
estimated, against +65.8 ps). Each logic bin now counts once. The same run
showed repeaters on the north-edge ports' nets added after placement up to
106 um from any group, so points along the die edge from each port count as
logic too.

4 SRAM clock arrival and the share of spares
============================================

The first clean build (commit 869f5ae) stopped at the own clock arrival
check of the slice::

    port_skew: FAIL, bgs_slice: 8 macro arrivals, the worst 5.6% of the period
    from the registers' mean (at most 5%); beyond: g_bank[2].u_bank.u_ram/clk
    -51.3, g_bank[3].u_bank.u_ram/clk +56.3

Each SRAM's clock buffer copies the register leaf nearest its pin, and with
the spare flip-flops in the tree those leaves of banks 2 and 3 sat early and
late. The buffer is now fed from whichever of the five nearest leaves brings
the SRAM's pin nearest the registers' mean, which gave 2.1%.

The same rebuild gave the top 49 groups, 588 cells or 2.02% of its 29,120
placed cells. The greedy cover is not monotonic in its radius (49, 46, 50
and 44 groups at 22, 23, 22.5 and 22.8 um). Trading two neighbouring sites
for one that covers every bin only they cover brought it to 44 to 46 groups
at 22 um. Tied inputs of the slices count as logic too, since their tie
cells are moved beside the slice pins after the sites are chosen.

The third clean build (e702441) failed the slice's drop, VSS 0.608%
against 0.6%, at the clock buffer of bank 4, a copy of a BUFx16f leaf for
one clock pin. Each SRAM now gets the tree's smallest buffer (BUFx4f), and
the drop came out at 0.50%.

5 Results
=========

The last development build and the earlier ones that showed each fault gave
the figures in the table below.

=============================  ==================  ==================
Figure                         Earlier builds      Last build
=============================  ==================  ==================
top groups, cells              41, 492             45, 540
top spare share                1.59%               1.77%
top worst reach                106.5 um            23.8 um
slice groups, worst reach      25, 22.6 um         25, 19.9 um
slice SRAM clock arrival       5.6% of the period  2.0%
top final setup, hold          -98.4, +10.8 ps     +75.3, +10.8 ps
top router violations          7,557               0
=============================  ==================  ==================

The abstract check passed on every slice built (3.56 million drawn shapes
under pins or obstructions). No end-of-line marker came back at the slice
pins with the top's own blockage gone. The sign-off command ran on these
builds only for the drop, DRC, LVS and routing of the last slice; its whole
runs are those of the release record.
