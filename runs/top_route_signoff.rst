.. ===========================================================================
.. top_route_signoff.rst : routed top level and its first whole sign-off run
.. ===========================================================================

=========================================
Top routing and first whole sign-off run
=========================================

The top level was taken on the 585 x 280 um die through its clock tree,
routing and final database to a GDS, and the whole sign-off of
``kaunas_bgs`` was run once on the result (flow at commit 1925b8c, with the
slice at the GDS of its passing run).

1 Flow
======

Before this run the top's ports were buffered, each top scan chain got delay
buffers after its scan input, and slew and capacitance were repaired with a
margin of 20%. On the clock tree database flat timing had found a shift hold
miss of -26.3 ps from ``scan_in[18]``, and routed scan enables of the guide
FIFO rows had reached 373 ps of slew against 320 ps. Global routing ended
with an overflow of 22 in the centre pocket, which the incremental passes
took down to none. The router left 26 markers, and its repair rounds moved
only those away from the slices' pins.

2 Result
========

The run ended with SIGNOFF FAIL: 25 checks passed, four failed and five
were not applicable. The figures are given in the table below.

=================================  ====================
Figure                             Value
=================================  ====================
setup slack, SS (func, shift)      +51.8 ps, +52.3 ps
hold slack, FF (func and shift)    +4.8 ps
clock latency, skew                409 ps, 78.6 ps
port register skew                 14.2 ps
placed cells of the top            28,980
utilization of the core            73.9%
wire length                        423,870 um
router markers                     31
static IR drop, top cells only     0.33%
power of the top's own cells       2.76 mW
=================================  ====================

The four misses were these lines of the report::

    FAIL  crossings  unlisted/func: 16 crossings with no [[crossing]] entry:
          scan_in[15] (asynchronous) to u_slice_7.scan_in[1] (clk_core)
    FAIL  routing    rules/Lef58EolKeepOut/M3: 15 ... rules/Lef58EolKeepOut/M5: 16
    FAIL  drc        rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm'
                     at (8.53, 111.71)
    FAIL  levels     bgs_slice: no run of its own has judged this GDS

- Crossings. The slices' scan inputs were not listed, and a shift-mode reset
  entry matched nothing because shift mode is not searched. The scan inputs
  are now listed as static in functional mode and the shift entry is gone.
  A run of the crossings check alone on the same layout then passed.
- Routing. Each slice has one pin where a top wire ends too close to the
  abstract's obstruction, on M3 at the north row and on M5 at the south
  row. The abstract covers the pins, so rerouting the top does not move the
  markers. An abstract with its obstructions cut back at the pins is the
  fix to try next. The item stays open.
- DRC. One V4 spacing marker near the west edge, in the 331 of 1,652 windows
  that the deck ran on. Not yet diagnosed. The item stays open.
- Levels. The slice's own run on this GDS was still running when the top
  read its verdict. That run ended with SIGNOFF PASS, so the next whole run
  of the top will find it.

3 What stays unchecked
======================

The power check counted the top's own cells only (2.76 mW), because the
slice's Liberty view carries no power and no ``power.macro_mw`` was set for
it. The top's IR figure of 0.33% therefore leaves out the slices' current,
about 8 x 26.7 mW. The project's drop check of each slice instance counts
them, and its last figures (worst 1.20% of 2.4%) were taken on the top's
clock tree database, not on this routed layout. Figures that rest on the
SRAM's typical-only view are estimates.
