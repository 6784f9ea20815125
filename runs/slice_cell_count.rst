.. ===========================================================================
.. slice_cell_count.rst : placed cells of the slice, release 1.0 to 1.1
.. ===========================================================================

=====================================
Slice cell count, release 1.0 to 1.1
=====================================

The final database of ``bgs_slice`` held 20,931 placed cells at release 1.0
(commit a80ae44, ``slice-signoff-8``) and 19,726 at release 1.1 (commit
a48d692, ``slice-signoff-15``), of which 300 are spare cells. The logic
cells therefore fell by 1,505, although synthesis gave the same netlist of
15,832 cells at both commits. The release 1.1 record left this fall
untraced. Cell counts here exclude tap, fill and decap cells, and spare
cells are counted apart.

1 Builds
========

Three builds of the slice were compared. They are listed in the table
below. Two were rebuilt from empty build folders with
``make build/bgs_slice/final.odb LAYOUT_THREADS=4``. Commit 869f5ae is the
last one before the SRAM clock buffers were changed, and it already has the
spare groups. The release 1.1 slice is the build of ``make signoff`` at
a48d692, whose final DEF has the checksum given in the release record.

=================  ========  ==============  ============  ===========
Run                Commit    Layout threads  Placed cells  Spare cells
=================  ========  ==============  ============  ===========
slice-count-1      a80ae44   4               20,931        none
slice-count-2      869f5ae   4               20,655        300
slice-signoff-15   a48d692   8               19,726        300
=================  ========  ==============  ============  ===========

The release figures came from 8 layout threads. The 4-thread build of
a80ae44 gave the release count of 20,931 and the same 3,367 SLVT cells. The
build of 869f5ae gave the SRAM clock offsets of -51.3 and +56.3 ps that its
8-thread development build had reported (record ``spares_abstract``,
section 4). The thread count did not move these figures, but a48d692 was
not rebuilt at 4 threads.

2 Counts by stage
=================

The logic cells of each stage, spare cells excluded, are given in the table
below.

======  =============  =============  ================  ==========
Stage   slice-count-1  slice-count-2  slice-signoff-15  1.1 vs 1.0
======  =============  =============  ================  ==========
place   16,716         16,716         16,716            0
cts     20,577         20,070         19,161            -1,416
route   20,931         20,355         19,426            -1,505
final   20,931         20,355         19,426            -1,505
======  =============  =============  ================  ==========

All three builds hold the same 16,716 logic cells after placement, since
the spare groups are inserted after the first repair and only move cells.
The fall arises in the clock tree stage (1,416 cells) and in the hold
repair after global routing (89 cells).

The final databases are divided by kind in the next table. Hold buffers are
the instances that the hold repair names ``hold*``, all of them BUFx2 or
BUFx4 (RVT), and no build holds a hold delay cell. Clock buffers are those
of the tree and the eight SRAM clock buffers. A hold buffer counts as in
front of an SRAM when a chain of hold buffers, buffers and inverters leads
from it to an SRAM input pin.

===============================  =============  =============  ================  ==========
Kind, final database             slice-count-1  slice-count-2  slice-signoff-15  1.1 vs 1.0
===============================  =============  =============  ================  ==========
registers and clock gates        3,098          3,098          3,098             0
logic gates and tie cells        8,831          8,829          8,820             -11
inverters                        4,338          4,354          4,306             -32
repair and scan enable buffers   397            417            357               -40
hold buffers                     4,083          3,496          2,686             -1,397
of which in front of SRAMs       2,540          1,846          1,164             -1,376
hold delay cells                 0              0              0                 0
clock buffers                    184            161            159               -25
total                            20,931         20,355         19,426            -1,505
===============================  =============  =============  ================  ==========

Hold buffers make up 1,397 of the 1,505 cells, and 1,376 of those stood in
front of the SRAM inputs. The other 108 cells come from the tree, which got
25 fewer buffers with the spare flip-flops among its sinks, and from the
setup repair, which rebuilt other cones of logic.

3 Repair log lines
==================

The repair lines of the clock tree stage, and the main hold repair after
routing, are given in the table below.

=============================================  =============  =============  ================
Log line                                       slice-count-1  slice-count-2  slice-signoff-15
=============================================  =============  =============  ================
tree sinks, buffers (CTS-0099, CTS-0018)       3,075, 176     3,100, 153     3,100, 151
setup, buffers removed (RSZ-0059)              56             17             77
setup, buffers inserted (RSZ-0040)             90             77             56
setup, cells resized (RSZ-0051)                5,249          4,876          8,433
setup, cones rebuilt (RSZ-9903)                194            153            289
hold endpoints found (RSZ-0046)                1,780          1,779          1,725
hold WNS before repair                         -49.4 ps       -46.9 ps       -50.3 ps
hold TNS before repair                         -16,699 ps     -11,998 ps     -4,782 ps
hold buffers inserted (RSZ-0032)               3,722          3,204          2,409
hold buffers inserted after routing            327            285            243
=============================================  =============  =============  ================

The number of endpoints that miss hold hardly changes, but their total
does. Release 1.0 started its hold repair from -16,699 ps over 1,780
endpoints, release 1.1 from -4,782 ps over 1,725, so in release 1.1 each
failing input needs fewer buffers.

4 Cause
=======

The hold margin at an SRAM's write data input depends on how late the
SRAM's clock arrives against the registers that drive it
(``g_bank[i].u_bank.write_data_q``, 64 a bank). The offset was measured on
the clock tree database of each build with placement estimates, as the
arrival at the SRAM clock pin minus the mean arrival at those registers at
FF. Each entry of the table below gives that offset and the hold buffers in
front of the bank's inputs in the final database.

====  ===================  ===================  ===================
Bank  slice-count-1        slice-count-2        slice-signoff-15
====  ===================  ===================  ===================
0     +17.8 ps, 328        +13.2 ps, 258        -12.8 ps, 94
1     +17.5 ps, 310        +13.2 ps, 260        -12.7 ps, 94
2     +15.0 ps, 357        -28.3 ps, 60         -3.8 ps, 140
3     +14.4 ps, 340        +19.2 ps, 315        -4.0 ps, 133
4     +8.2 ps, 249         +14.4 ps, 337        -9.6 ps, 138
5     +11.6 ps, 312        +7.7 ps, 227         -4.2 ps, 155
6     +11.9 ps, 315        -5.0 ps, 187         -0.1 ps, 201
7     +13.1 ps, 329        -5.1 ps, 202         -0.6 ps, 209
====  ===================  ===================  ===================

In release 1.0 each SRAM clock buffer was a copy of the register leaf
nearest the SRAM's clock pin, fed from the same net and placed at the pin.
Every SRAM was clocked 8 to 18 ps after its write data registers at FF (16
to 36 ps at SS), and the repair put 2,540 hold buffers in front of the 592
SRAM inputs, about 4.3 a pin. Since commit 48642e1 each buffer is fed from
whichever of the five nearest leaves brings the SRAM pin nearest the
registers' mean at SS, and since 4ddce27 it is the smallest clock buffer.
In release 1.1 every SRAM is clocked 0 to 13 ps before its write data
registers at FF, and 1,164 hold buffers stand in front of the SRAM inputs,
about 2.0 a pin.

Commit 869f5ae lies half way. Its spare flip-flops joined the tree and
changed its leaves, so the nearest leaf clocked banks 2, 6 and 7 early and
the other five late. Bank 2, 28.3 ps early at FF, got 60 buffers, and bank
3, 19.2 ps late, got 315.

The fall is therefore caused by the SRAM clock arrival, which sets the hold
buffers at the SRAM inputs. The spare flip-flops moved that arrival by
chance and took 576 cells (20,931 to 20,355). The leaf choice by arrival of
48642e1, with the smaller buffer of 4ddce27, clocked every SRAM early of its
registers and took the other 929 (20,355 to 19,426). Hold did not suffer.
The repair met the same 20 ps margin in every build, and the sign-off hold
slack of the slice rose from +14.7 to +16.5 ps. Note that a later change to
the SRAM clock buffers can move the slice's cell count by as much again.

5 Not checked
=============

- Commit a48d692 was not rebuilt at 4 threads. Its figures are those of the
  8-thread release build.
- The 929 cells from 869f5ae to a48d692 also include the change of
  73f7f1c to the spare sites. Commits 48642e1, 73f7f1c and 4ddce27 were not
  built apart, so their shares are not known. The offsets of each bank tie
  the fall to the SRAM clock.
- The sign-off command was not run on ``slice-count-1`` or
  ``slice-count-2``. The offsets come from the layout timer on placement
  estimates, not on extracted wires.
- Clocking the SRAMs earlier still, to save more hold buffers at the cost
  of setup into the SRAMs, was not tried.
