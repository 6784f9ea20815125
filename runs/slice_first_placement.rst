.. ===========================================================================
.. slice_first_placement.rst : first synthesis and placement of the slice
.. ===========================================================================

===================================
Slice first synthesis and placement
===================================

The first full-size slice RTL was synthesized at 1.0 GHz with the slow corner
Liberty and placed on the floorplan of the plan. The run decided the slice
outline and the slice count.

Cell counts
===========

The counts at the two points that the sizing rule names are given in the
table below. Placed cells exclude taps and count the scan flops, the scan
enable tree and repair buffers.

=========================  ==========  ===========
Figure                     Synthesis   Placement
=========================  ==========  ===========
cells                      15,840      16,706
registers                  3,075       3,075
standard cell area (um2)   2,095       2,506
macro area (um2)           5,618       5,618
SLVT share                 32.6%       26.9%
worst setup slack (ps)     -48.2       +52.5
=========================  ==========  ===========

The synthesis slack is estimated from fan-out alone, before repair. The
placed slack is the slow corner with 5% derate and 30 ps uncertainty, with
ideal clocks.

Slice count
===========

With the allowance of 2,960 SRAM hold buffers a slice, a slice counts about
19,700 placed cells. That is far below the 29,714 cells at which six slices
would come nearer to 224,000 cells, so the engine keeps eight slices
(``N_SLICES = 8``). The engine then counts about 8 x 19,700 + 16,000 =
173,600 cells, below the statement of work's 224,000. No logic is added to
reach a size.

Outline
=======

At 54% of standard cells plus macros over the core, the slice outline is
113.130 x 125.820 um (whole sites and rows), smaller than the plan's
120 x 132 um that rested on the 26,000-cell estimate. The die of the top is
derived from this outline.
