.. ===========================================================================
.. integration.rst : notes for placing Kaunas-BGS in the SoC
.. ===========================================================================

=============================
Kaunas-BGS integration notes
=============================

Kaunas-BGS refines sparse stereo matches into a dense depth map for the image
signal processor. It takes matches and a guide image on two AXI4-Stream
inputs and returns the depth map on a third, all on the 600 MHz stream clock
of the fabric, and it computes on its own 1.0 GHz core clock. The block is a
hard macro of ASAP7 with its own supply bumps. Its main figures are given in
the table below.

===================  ===========================================================
Item                 Value
===================  ===========================================================
outline              585 x 280 um, with an 80 x 80 um keep-out for the SoC
cells                196,428 in the routed layout (28,980 at the top and 20,931 in
                     each slice, without tap, fill and decap cells), and 64
                     ``fakeram_256x64`` macros
clocks               ``clk_core`` 1.0 GHz, ``clk_stream`` 600 MHz, asynchronous
supply               VDD and VSS through 56 bumps, no other supply pin
routing              signals on M1 to M7, power on M8 and M9
test                 full scan, 19 chains, shift at 100 MHz
===================  ===========================================================

The ports, formats and behaviour are specified in the Kaunas-BGS interface,
and the structure and budgets in the Kaunas-BGS plan.

1 Clocks and resets
===================

1.1 Clocks
----------

The clocks are listed in the table below. Neither clock is divided or
generated inside the block. The two functional clocks are asynchronous, and
the paths between them are bounded in delay rather than timed against either
clock.

==============  =========  ===========  ===================================================
Clock           func       shift        Domain
==============  =========  ===========  ===================================================
``clk_core``    1.000 ns   10 ns        the engine and the core side of the FIFOs
``clk_stream``  1.667 ns   10 ns        the stream port registers and the stream side of
                                        the FIFOs
==============  =========  ===========  ===================================================

1.2 Resets
----------

Both resets are active low and may be asserted at any time, asynchronously to
either clock. Each can be used alone, and the block needs no order of release.
What each reset alone does is given in short in the table below. The
Kaunas-BGS interface, sections 2.2 and 6.3, gives the full rules.

==================  =========================================================================
Reset               Effect
==================  =========================================================================
``rst_stream_n``    Interface reset. The three stream ports close at once, the FIFOs are
                    emptied, and a frame in progress is abandoned. The configuration is kept.
                    After the reset the next beat on each input starts a new packet.
``rst_core_n``      Engine reset, configuration included. The inputs close within three
                    ``clk_stream`` edges. A depth beat already presented stays valid until it
                    is taken, and a cut depth packet is closed by one beat with
                    ``m_depth_tlast`` and ``m_depth_tuser`` high. The inputs then discard
                    beats up to a frame boundary, so matches and guide stay paired.
                    A frame that either input has already begun is discarded on both.
==================  =========================================================================

Either reset clears the FIFOs through a handshake between the two clock
domains. Both clocks must therefore run while a reset is asserted or shortly
after it, and the ports stay closed until the clear has completed. A core
reset between frames discards nothing, unless one input has already begun
the packet of the next frame. That frame is then discarded on both inputs
(Kaunas-BGS interface, section 6.3), and no depth map is returned for it.

2 Stream interfaces
===================

The three stream ports follow AXI4-Stream and are registered at the pins. They
are listed in the table below.

==============  =========  =====  ============================================================
Port group      Direction  Bits   Content
==============  =========  =====  ============================================================
``s_match_*``   in         64     matches, configuration words and one end-of-matches beat
                                  with ``tlast`` a frame
``s_guide_*``   in         32     guide image, four 8-bit luma pixels a beat, raster order,
                                  ``tlast`` on the last beat of the frame
``m_depth_*``   out        64     depth map, four 16-bit pixels a beat, raster order,
                                  ``tlast`` on the last beat, ``m_depth_tuser`` high on the
                                  beat that closes a frame cut by a core reset
==============  =========  =====  ============================================================

Beat formats are given in the Kaunas-BGS interface, section 3, and
back-pressure in section 6.1. The block reads no match of the next frame
until the last depth beat of the current frame has entered its output FIFO.
Once the match FIFO has filled, the match input therefore stalls from the end
of the matches of a frame until that frame has been sliced. The fabric may
stall the depth output at any time without loss.

The port timing that the block is signed off with is given in the table
below, against ``clk_stream`` at the port registers. The SoC must meet the
input delay and may use the output delay.

==========  ===================================================================
Direction   Timing at the pins
==========  ===================================================================
inputs      arrive between 0 and 750 ps after the launching clock edge
outputs     valid at most 837 ps after the clock edge, which leaves 830 ps to
            the fabric before the next edge
==========  ===================================================================

Each port is driven in the constraints by a ``BUFx4_ASAP7_75t_R`` and loads
5 fF. A heavier load or a weaker driver must be agreed before the timing
views are used.

3 Configuration
===============

Configuration travels in-band on the match stream as configuration words.
The registers (map size, steps, lambda and iteration count) are listed in the
Kaunas-BGS interface, section 4.1, where their reset values are also given.
A word written before the first match or end-of-matches beat of a frame
applies to that frame. A word sent among the matches of a frame applies to
the next frame. The host computes the x and y steps from the map size.

4 Status port
=============

``stat_phase`` gives the phase of the engine as a 3-bit code (Kaunas-BGS
interface, section 4.2). It is driven by a register on ``clk_core``, and the
block is signed off with an output delay of 500 ps, so a reader on
``clk_core`` has 500 ps of each cycle. Because more than one bit can change
at once, a reader in another clock domain must synchronize it and take a
value only when two successive samples agree.

5 Test
======

The test ports are listed in the table below. ``scan_en`` and ``test_mode``
must be held low in functional operation.

=================  =========  =====  ==========================================================
Port               Direction  Bits   Use
=================  =========  =====  ==========================================================
``scan_en``        in         1      shift enable, also opens every clock gate
``test_mode``      in         1      both reset ports act directly on their registers
``scan_in``        in         19     chain inputs
``scan_out``       out        19     chain outputs
=================  =========  =====  ==========================================================

Chains 0 to 15 run through the slices, two a slice, chains 16 and 17 through
the core registers of the top, and chain 18 through its stream registers. No
chain mixes the two clocks, and both clock ports run at 10 ns during
shift. The scan flop of the kit has only an inverted output, so
data inverts at each flop, and the order and polarity of every chain follow
from the hand-off netlist. SRAM contents are not on any chain. In the shift
mode the block is timed with 40% of the 10 ns shift period outside it at
every scan port, against the clock of the chain (``clk_stream`` for chain
18, ``clk_core`` for the others). The scan ports are not timed in functional
operation.

6 Physical integration
======================

6.1 Outline and pins
--------------------

The block is a rectangle of 585 x 280 um. The pins are placed as in the table
below, on M4 and M5.

==========  ============================================================================
Edge        Pins
==========  ============================================================================
north       stream ports, ``clk_stream`` and ``rst_stream_n`` over the north-west
            corner (x = 2 to 88 um), then ``clk_core``, ``rst_core_n`` and
            ``stat_phase`` at about x = 327 um
west        ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` between about
            y = 135 and 146 um
==========  ============================================================================

The block routes signals on M1 to M7 and its power grid on M8 and M9 over the
whole outline, so the SoC routes nothing across it.

6.2 Keep-out
------------

The keep-out is 80 x 80 um at the middle of the south edge, from x = 252.5 um
to 332.5 um and from y = 0 to 80 um in block coordinates. It is reserved for
the thermal sensor of the SoC and its analog supply. The block places no cell
in it and routes nothing below M8 over it, and it keeps a further 6 um free on
its three inner sides. The M8 power straps of the block cross the keep-out
horizontally, so anything of the SoC that must pass from above M8 into the
keep-out goes between them. The M9 straps of the block stop at its edge.

6.3 Bumps
---------

The bump array has sites at (25 + 50i, 25 + 50j) um in block coordinates, for
i = 0 to 11 and j = 0 to 4, each taken as a 20 um square pad. VDD is at the
sites where i + j is even and VSS at the others. The four sites whose pads
touch the keep-out, (275, 25), (275, 75), (325, 25) and (325, 75), belong to
the sensor and its analog supply. The other 56 sites, 28 VDD and 28 VSS, are
the only supply entry of the block.

7 Power
=======

The block is designed to keep static IR drop within 3% of the supply per rail
at 1.25 times peak power. It is counted from the bumps, so the drop in the
package and the bump connection is outside the budget of the block. At peak
power the budget is 2.4%, of which 1.8% is taken by the grid of the top level
and 0.6% by the grid inside each solver slice.

Peak power is drawn while the engine iterates, with all 64 SRAM macros
accessed every cycle. The macros account for 160 mW at that rate, and the
cells add the rest, which is measured on the sustained testbench run.
Figures that include the macros rest on their typical-only library and are
estimates.

8 Hand-off views
================

Both levels are handed off, the slice too, because the top contains it as
a hardened partition. ``make handoff`` writes the views of both, and
``make handoff-bgs_slice`` or ``make handoff-kaunas_bgs`` those of one
level. Each level's views are written from its final database and GDS
(``build/LEVEL/final.odb`` and ``final.gds``) into ``build/handoff/LEVEL/``,
together with a ``README.rst`` that lists the files, the commit they were
written at and their checksums. The views of the top time its slices by
the hand-off views of the slice. The files are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - View
     - File
     - Content
   * - GDS
     - ``LEVEL.gds``
     - copy of the level's final GDS, with the kit's cell layouts and, at
       the top, the slice layout merged in. The SRAMs are empty cells,
       because the kit has no layout of them.
   * - LEF
     - ``LEVEL.lef``
     - outline, pins and obstructions. The top obstructs M1 to M9 over the
       whole outline except the keep-out square, where only its M8 straps
       are drawn. Its supply pins ``VDD`` and ``VSS`` hold its own grid,
       which is supplied through the bumps alone (section 6.3).
       The slice's abstract is the one that the top reads, with the M6
       straps as supply pins. Each of its signal pins holds all the metal
       of its net that touches the pin on the pin's layer, and its
       obstructions are the drawn shapes within 1 um of the outline. A
       level that places the slice must block M1 to M6 over the rest of
       the outline, as the top does (to 0.5 um inside on M4 and M5, the pin
       layers, and over the whole outline on the others).
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing model of the functional mode at one corner
   * - netlist
     - ``LEVEL.v``
     - final netlist with the scan chains and the tap, fill and decap
       cells. The top instantiates ``bgs_slice``, whose netlist is in the
       slice's folder.
   * - SPEF
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - parasitics extracted from the final database with the kit's rules,
       couplings included
   * - SDC
     - ``LEVEL.sdc``
     - the committed constraints of both modes

Each timing model is written in a run with only its corner loaded, in the
functional mode (``SDC_MODE=func``), with propagated clocks, the wires of
the SPEF file of the same corner and no driving cell on any input. A fault
that the extraction finds in the layout (an open net, for example) stops
the target, and so does a net that has a load but no parasitics. Because
``scan_en`` is held low in the functional mode, the models have no arcs on
it. The top's own flow reads the views of ``make views-bgs_slice``, which
leave the test pins free and differ from the hand-off models of the slice
only by the setup and hold arcs of ``scan_en``. A timing model cannot hold
an exception to a port, so the model of the top also times ``scan_out``
against the clock of its chain, which is only pessimistic. The kit has one
set of extraction rules, so the three SPEF files of a level hold the same
values.

The constraints take the mode from the environment variable ``SDC_MODE``
(``func`` or ``shift``, ``func`` when unset). They count the port delays
from the mean clock arrival at the registers through ``at_mean_arrival``,
a procedure of the sign-off installation (``/opt/signoff/sdc.tcl``). A
reader without that installation can define the procedure to return
``-clock`` and the clock name, which counts the delays from the clock
edge. The slice's constraints leave out the input drivers when
``SDC_NO_DRIVERS`` is set. The top's always set them, and the hand-off
run ignores them while it writes the timing models.

9 Status
========

The sign-off state of each level and the measured figure of every target
are given in the status table of the README. The figures of these notes
are those of the routed layout of both levels. The SRAM timing and power
figures will remain estimates for as long as the SRAM has a typical view
only.
