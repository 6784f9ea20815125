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
hard macro of ASAP7 with its own supply bumps. Its main design values are
given in the table below. Every figure measured on the layout is given once,
with the run that made it, in section 9.

===================  ===========================================================
Item                 Value
===================  ===========================================================
outline              585 x 280 um, with an 80 x 80 um keep-out for the SoC
hierarchy            ``kaunas_bgs`` with eight hardened ``bgs_slice`` instances,
                     64 ``fakeram_256x64`` SRAM macros in all
clocks               ``clk_core`` 1.0 GHz, ``clk_stream`` 600 MHz, asynchronous
supply               VDD and VSS through 56 bumps, no other supply entry
routing              signals on M2 to M7, power on M1, M2 and M5 to M9
test                 full scan, 19 chains, shift at 100 MHz
===================  ===========================================================

The ports, formats and behaviour are specified in the Kaunas-BGS interface,
and the structure and budgets in the Kaunas-BGS plan.

1 Ports
=======

1.1 Port list
-------------

The ports are listed by group in the table below. Every output is driven by
a register, except the three handshake outputs, which are also forced low
by ``rst_stream_n`` through logic (section 3.1).

==================  =====  =====  ============  ==================================================
Ports               Dir    Bits   Clock         Use
==================  =====  =====  ============  ==================================================
``clk_core``        in     1      --            core clock
``clk_stream``      in     1      --            stream clock
``rst_core_n``      in     1      async         core reset, active low
``rst_stream_n``    in     1      async         stream (interface) reset, active low
``s_match_*``       in     64     clk_stream    matches, configuration words and one
                                                end-of-matches beat with ``tlast`` a frame
``s_guide_*``       in     32     clk_stream    guide image, four 8-bit luma pixels a beat
``m_depth_*``       out    64     clk_stream    depth map, four 16-bit pixels a beat,
                                                ``m_depth_tuser`` high on the beat that
                                                closes a frame cut by a core reset
``stat_phase``      out    3      clk_core      engine phase
``scan_en``         in     1      --            shift enable, also opens every clock gate
``test_mode``       in     1      --            reset ports act directly on their registers
``scan_in``         in     19     --            chain inputs
``scan_out``        out    19     --            chain outputs
==================  =====  =====  ============  ==================================================

Beat formats are given in the Kaunas-BGS interface, section 3, and
back-pressure in section 6.1. The block reads no match of the next frame
until the last depth beat of the current frame has entered its output FIFO,
so once the match FIFO has filled, the match input stalls from the end of
the matches of a frame until that frame has been sliced. The fabric may
stall the depth output at any time without loss.

1.2 Port timing
---------------

The block is signed off with the port delays in the table below, counted
from the mean clock arrival at the block's own port registers (section 7.2).
The SoC must meet the input delays and may use the output delays. The
scan ports are timed in the shift mode only (section 4.1).

======================================  ==============  ===========================================
Ports                                   Clock           Delay outside the block
======================================  ==============  ===========================================
stream inputs                           ``clk_stream``  input 0 to 750 ps
stream outputs                          ``clk_stream``  output 0 to 830 ps
``stat_phase``                          ``clk_core``    output 0 to 500 ps
``scan_in[17:0]``, ``scan_out[17:0]``   ``clk_core``    0 ps to 40% of the 10 ns shift period
``scan_in[18]``, ``scan_out[18]``       ``clk_stream``  0 ps to 40% of the 10 ns shift period
======================================  ==============  ===========================================

Each input is driven in the constraints by a ``BUFx4_ASAP7_75t_R`` and each
output loads 5 fF. A heavier load or a weaker driver must be agreed before
the timing views are used. The minimum delays are 0 ps, so the block meets
hold on its own for an input that changes right at the clock edge.

``stat_phase`` changes more than one bit at a time. A reader in another
clock domain must synchronize it and take a value only when two successive
samples agree.

1.3 Configuration
-----------------

Configuration travels in-band on the match stream as configuration words.
The registers (map size, steps, lambda and iteration count) and their reset
values are listed in the Kaunas-BGS interface, section 4.1. A word written
before the first match or end-of-matches beat of a frame applies to that
frame, and one sent among the matches of a frame applies to the next. The
host computes the x and y steps from the map size.

2 Clocks
========

The clocks are listed in the table below. Neither is divided or generated
inside the block. The two clocks are asynchronous in both modes and cross
only at the three stream FIFOs and the reset and clear synchronizers. The
paths between them, and from the reset ports, are bounded to 1.0 ns without
clock latency instead of being timed against either clock.

==============  =========  ========  ===================  ====================================
Clock           func       shift     Setup uncertainty    Domain
==============  =========  ========  ===================  ====================================
``clk_core``    1.000 ns   10 ns     30 ps                slices and the engine, core side of
                                                          the FIFOs, chains 0 to 17
``clk_stream``  1.667 ns   10 ns     50 ps                stream port registers, stream side
                                                          of the FIFOs, chain 18
==============  =========  ========  ===================  ====================================

Hold uncertainty is 10 ps on both clocks, and every corner takes 5% on-chip
variation, early and late. The Liberty views include the clock insertion
delay of the block, and section 9 gives its mean value at the port
registers for the SoC's clock balancing.

3 Resets
========

3.1 One domain alone
--------------------

Both resets are active low and may be asserted at any time, asynchronously
to either clock, with both clocks running. What each does alone is given in
short in the table below. The Kaunas-BGS interface, sections 2.2 and 6.3,
gives the full rules, and no port accepts a transfer while the logic behind
it is in reset.

==================  =========================================================================
Reset               Effect
==================  =========================================================================
``rst_stream_n``    Interface reset. ``s_match_tready``, ``s_guide_tready`` and
                    ``m_depth_tvalid`` fall at once, through logic and without a clock
                    edge. The FIFOs are emptied, a frame in progress is abandoned and a
                    pending depth beat is dropped. The configuration is kept. After the
                    reset the next beat on each input starts a new packet.
``rst_core_n``      Engine reset, configuration included. The inputs close within three
                    ``clk_stream`` edges. A depth beat already presented stays valid until
                    it is taken, and a cut depth packet is then closed by one beat with
                    ``m_depth_tlast`` and ``m_depth_tuser`` high and zero data. The inputs
                    then discard beats up to a frame boundary, so that matches and guide
                    stay paired. A frame that either input has already begun is
                    discarded on both.
==================  =========================================================================

A core reset between frames discards nothing, unless one input has already
begun the packet of the next frame. That frame is then discarded on both
inputs and no depth map is returned for it.

3.2 Both together
-----------------

When both resets are low at once, the block ends in the state of its first
reset at power-up. The stream reset clears the packet counters, so after the
clear no input discards anything. It also drops a pending depth beat, and no
closing beat is sent for a cut packet. The core reset returns the
configuration to its reset values.
The two may be released in either order, and the ports stay closed until
both have ended and the FIFO clear has completed. At power-up both resets
must be held low while both clocks run.

3.3 Assertion and release
-------------------------

Either reset empties the FIFOs through a handshake between the two clock
domains, so both clocks must run while a reset is low and until the ports
open again. Outside a reset and its FIFO clear, either clock may stop. A
reset reaches the registers of its domain through a synchronizer of two
flip-flops, whose release waits for two edges of its clock. A reset must therefore stay low for at least two ``clk_stream``
cycles (3.4 ns), so that each synchronizer samples it, and the testbench
holds it low for 6 to 13 ns. After a release, the first beat can be taken
in the first ``clk_stream`` cycle in which ``tready`` is high. The Kaunas-BGS
interface, section 2.2, gives when that is.

4 Test
======

4.1 Modes
---------

The block is timed in two modes, each with its own constraint file in the
hand-off folder. The pin values of each are given in the table below.

==========  ===========  =============  ========================================================
Mode        ``scan_en``  ``test_mode``  Clocks and timing
==========  ===========  =============  ========================================================
func        0            0              1.000 and 1.667 ns, scan ports not timed
shift       1            1              both clocks at 10 ns, scan ports at 40% of the period,
                                        stream ports as in func
capture     0            1              not a signed-off mode of its own, see below
==========  ===========  =============  ========================================================

The tester enters test by raising ``test_mode``, which connects both reset
ports straight to their registers, bypassing the synchronizers. It then
raises ``scan_en`` to shift, which also makes every clock gate transparent,
and pulses both clock ports at 100 MHz. A capture cycle, with ``scan_en``
low, times the same register paths as func, which covers them at the
functional periods. ``scan_en`` and ``test_mode`` must be held low in
functional operation, and the timing views carry no arcs on them.

4.2 Scan chains
---------------

The chains are listed in the table below. No chain mixes the two clocks,
and no chain ends on the first stage of a synchronizer. The scan flop of the
kit has only an inverted output, so data inverts at every cell, and a chain
of odd length returns its input inverted. The lengths are those that the
project's scan shift check counted in the final netlist of the top, the one
that ``top-signoff-10`` signed off, with the pattern shifted through every
chain at 100 MHz. SRAM contents are not on any chain.

==========  =================  ==============  =====================  ======  ==========
Chains      Level              Clock           Ports                  Cells   Out
==========  =================  ==============  =====================  ======  ==========
2k          ``u_slice_k``      ``clk_core``    ``scan_in[2k]``,       1,538   true
                                               ``scan_out[2k]``
2k + 1      ``u_slice_k``      ``clk_core``    ``scan_in[2k+1]``,     1,537   inverted
                                               ``scan_out[2k+1]``
16          top                ``clk_core``    ``scan_in[16]``,       3,495   inverted
                                               ``scan_out[16]``
17          top                ``clk_core``    ``scan_in[17]``,       3,494   true
                                               ``scan_out[17]``
18          top                ``clk_stream``  ``scan_in[18]``,       1,490   true
                                               ``scan_out[18]``
==========  =================  ==============  =====================  ======  ==========

The longest chain sets a load of 3,495 shift cycles, 34.95 us at 100 MHz.
The order of the cells of each chain follows from the hand-off netlist.

5 Physical integration
======================

5.1 Outline and pins
--------------------

The block is a rectangle of 585 x 280 um. Its pins are 0.024 x 0.084 um
shapes at the die edge, placed as in the table below. Release 1.1 keeps the
outline and every pin of release 1.0: the flow places each pin from a table
written from the LEF of release 1.0, and the view check holds the LEF's pins
over the layout's.

==========  =====  ==============================================================================
Edge        Layer  Pins
==========  =====  ==============================================================================
north       M5     stream ports, ``clk_stream`` and ``rst_stream_n`` from x = 2.0 to 88.0 um,
                   over the north-west corner, and ``clk_core``, ``rst_core_n`` and
                   ``stat_phase`` from x = 327.1 to 327.5 um
west        M4     ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` from y = 135.1 to
                   145.9 um
==========  =====  ==============================================================================

5.2 Keep-out
------------

The keep-out is 80 x 80 um at the middle of the south edge, from x = 252.5
to 332.5 um and from y = 0 to 80 um in block coordinates. It is reserved for
the thermal sensor of the SoC and its analog supply. The block places no
cell in it and routes nothing below M8 over it, and it keeps a further 6 um
free on its three inner sides. The M8 power straps of the block cross the
keep-out horizontally, 1.5 um wide with 1 um gaps, so anything of the SoC that
must pass from above M8 into the keep-out goes between them. The M9 straps
stop at its edge.

5.3 Bumps
---------

The bump array has sites at (25 + 50i, 25 + 50j) um in block coordinates,
for i = 0 to 11 and j = 0 to 4, each taken as a 20 um square pad. VDD is at
the sites where i + j is even and VSS at the others. The four sites whose
pads touch the keep-out, (275, 25), (275, 75), (325, 25) and (325, 75),
belong to the sensor and its analog supply. The other 56 sites, 28 VDD and
28 VSS, are the only supply entry of the block. Each pad covers four M9 and
four M8 straps of its net.

5.4 Layers
----------

The layers are used as given in the table below. The SoC routes nothing
across the block, whose LEF obstructs M1 to M9 over the whole outline but
the keep-out square. The pad layer above M9 is left free for the bump pads.

=========  ==========================================  =======================================
Layers     Over the block                              Over the keep-out square
=========  ==========================================  =======================================
M1, M2     cell pins and supply rails, signals on M2   free
M3, M4     signals (pins of the west edge on M4)       free
M5, M6     signals and power straps (north pins on     free
           M5, slice supply pins on M6)
M7         top signals and power straps                free
M8         power straps, horizontal                    the block's power straps
M9         power straps, vertical                      free
Pad        free, for the bump pads                     free
=========  ==========================================  =======================================

The slices route signals on M2 to M6 and the top on M2 to M7. No signal is
routed on M1, M8 or M9.

6 Supply and power
==================

The block has one supply, VDD at 0.70 V typical, with VSS. It is signed off
at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). It has no
power switch or retention, and its grid is fed only from the bumps of
section 5.3.

Static IR drop must stay within 3% of the supply per rail at 1.25 times
peak power. It is counted from the bumps, so the drop in the package and the
bump connection is outside the budget of the block. At peak power the budget
is 2.4%, of which 1.8% is taken by the grid of the top and 0.6% by the grid
inside each slice. The drop of each slice instance is given in the
Kaunas-BGS grid note.

Peak power is drawn while the engine iterates, with all 64 SRAM macros
accessed every cycle. It is measured on the sustained testbench run at TT
over the iterate phase. The SRAM power comes from the kit's typical-only
Liberty view, so the SRAM share, and every power and IR figure that includes
it, is an estimate. Section 9 gives the peak power, its SRAM share and the
drops.

7 Hand-off views
================

7.1 Files
---------

Both levels are handed off, the slice too, because the top contains it as a
hardened partition. ``make handoff`` writes the views of both from the final
database and GDS of each level (``build/LEVEL/final.odb`` and ``final.gds``)
into ``build/handoff/LEVEL/``, together with a ``README.rst`` that lists the
files, the commit they were written at and their checksums. The files and
the checks that each was compared with are given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 10 22 34 34

   * - View
     - File
     - Content
     - Checked with
   * - GDS
     - ``LEVEL.gds``
     - copy of the final GDS, with the kit's cell layouts and, at the top,
       the slice layout merged in. The SRAMs are empty cells, because the
       kit has no layout of them.
     - the sign-off DRC deck on a sample of windows and the sign-off LVS
       trace (section 8)
   * - LEF
     - ``LEVEL.lef``
     - outline, pins and obstructions. The top's supply pins ``VDD`` and
       ``VSS`` hold its grid, which is supplied through the bumps alone.
       The top's obstructions cover M1 to M9 outside the keep-out and stop
       one track (0.048 um) short of each signal pin on its layer. The
       slice's is the abstract that the top reads, with the M6 straps as
       supply pins. It obstructs V0 to V5 and the layers without signal
       pins over the whole outline, and M4 and M5 over the outline 0.5 um
       inside its edges and over the drawn shapes of the 1 um edge band.
       Each signal pin ends in the 0.5 um strip, and the M6 obstruction
       leaves each supply strap open by the least M6 spacing. A level that
       places the slice needs no blockage of its own over it.
     - the view check (outline, pin edges, supply pins). The top's is
       compared with the committed one by the rebuilt check, and the
       slice's is the one the top was built and signed off with. The
       abstract check holds every drawn shape of the slice's final GDS
       that is not a pin under an obstruction of the slice's abstract.
   * - Liberty
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing model of the functional mode at one corner
     - each corner of both levels: the view check against the routed block
       at that corner. All three of the top: the rebuilt check. The slice's
       views time the slices in the top's sign-off, and the flat timing
       check times the engine without them.
   * - netlist
     - ``LEVEL.v``
     - final netlist with the scan chains and the tap, fill and decap
       cells. The top instantiates ``bgs_slice``, whose netlist is in the
       slice's folder.
     - on the netlist of the same database: the sign-off equivalence check
       and testbench, and the project's scan shift and four-state reset
       checks
   * - SPEF
     - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - parasitics extracted from the final database with the kit's rules,
       couplings included
     - the hand-off run stops on any loaded net without parasitics
   * - spare cells
     - ``LEVEL_spares.csv``
     - the spare inventory of section 10, as the final stage wrote it
     - the spare check, and the rebuilt check against the committed copies
   * - SDC
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints of one mode each, read on the final layout at SS and
       written back by the timer, so that they stand alone
     - the sign-off timing of both modes, which ran on the committed file

The view check is the project's own check of the hand-off views
(``make check-views-LEVEL``). For each level and each corner it times the
Liberty view in a wrapper with the level's own port budgets (section 1.2 at
the top, the slice's own constraints for the slice), compares the port
slacks with those of the routed block timed at the same corner with only
that corner loaded, and requires every port of the netlist. It also checks
that each LEF has the die outline, every signal pin on its edge and over the
layout's pin, and the supply pins over the layout's, and at the top that
every layer that the block uses is obstructed outside the pins and the
keep-out. The slice's obstructions are held by the abstract check. The
released LEF and Liberty views of the top and the spare inventories of both
levels are committed in the project under ``views/kaunas_bgs/``. The
sign-off's rebuilt check compares them with the files that ``make handoff``
has just built, so a release whose layout differs from the committed files
fails.

7.2 Timing models and constraints
---------------------------------

Each timing model is written in a run with only its corner loaded, in the
functional mode, with propagated clocks, the wires of the SPEF file of the
same corner and no driving cell on any input. Because ``scan_en`` is held
low in the functional mode, the models have no arcs on it. The top's model
has combinational arcs from ``rst_stream_n`` to the three handshake outputs.
A timing model cannot hold an exception to a port, so the model of the top
also times ``scan_out`` against the clock of its chain, which is only
pessimistic. The top's own flow reads the slice views of
``make views-bgs_slice``, which leave the test pins free and differ from the
hand-off models of the slice only by the arcs of ``scan_en``. The kit has
one set of extraction rules, so the three SPEF files of a level hold the
same values.

The specification counts the port delays from the mean clock arrival at
the block's port registers, not from the clock edge at the port. The
hand-off constraints therefore give each port delay with ``-reference_pin``
on the port register whose arrival lies nearest that mean, chosen at SS.
Read back on the final layout with the SS parasitics, they give the same
slacks as the constraints of the sign-off. A team that counts the same
delays from the clock edge instead will see misses that the block does not
have. On the layout of release 1.0, ``stat_phase`` then lacked 216 ps of
setup, and 88 stream inputs lacked up to 100 ps of hold, because the port
registers sit behind 124 to 146 ps of ``clk_stream`` tree and 312 to 432 ps
of ``clk_core`` tree; these figures were not measured again on release 1.1,
whose mean arrivals are given in section 9.

The timing models hold no on-chip variation on their clock to output arcs,
and they give the clock insertion as paths of the clock tree. They match
the routed block only when timed with propagated clocks and the reader's
own 5% derate. On release 1.0, without the derate the outputs read about
30 ps optimistic, and with ideal clocks they were off by 125 to 460 ps.

8 What is not checked
=====================

The following is not checked, or rests on estimates:

- The DRC deck of the sign-off command runs on a sample of windows that the
  command draws, and the rest of the die is not checked in that run
  (section 9 gives the sample of each level). Markers in the rules that
  stock blocks of the kit also break (15 rules at the top, 12 in the slice)
  are not judged.
- ASAP7 has no LVS deck. The sign-off traces the metal and vias of the GDS
  to the cell pins and extracts no device. At the top the slices are traced
  to their pins and checked inside only in the slice's own run.
- The kit has no antenna rules, so antennas are not checked.
- The SRAMs have no layout, and DRC and LVS take them as their LEF pins.
- The SRAM view is typical only. Its delays are derated by 10% at every
  corner, a rule of the sign-off and not a characterization, so the SRAM timing
  margins are estimates. The SRAM power, its share of the peak power and
  every IR figure are estimates too.
- Power comes from a simulation without cell delays, so glitch power is
  left out.
- The abstract check does not see the SRAMs' metal, which the kit does not
  draw, and does not judge how a router reads the obstructions. The top's
  routing check shows only that the top obeys the abstract.
- The capture cycle of test is not timed as a mode of its own (section 4.1).
- Equivalence is proven with ``scan_en`` and ``test_mode`` low. The chains
  are covered by the scan shift simulation.

9 Measured figures
==================

The figures measured on the layout are given in the table below, each with
the run that made it. ``top-signoff-10`` is the tenth whole sign-off run of
the top and ``slice-signoff-15`` the fifteenth of the slice, both made by one
``make signoff`` from an empty build folder at commit a48d692, the commit of
release 1.1. The own checks of that make ran on the same databases. The scan
chain lengths are given in section 4.2, and the figures of release 1.0 in
its release record.

Release 1.2 changed the top in metal alone (section 10.2). Its runs,
``slice-signoff-16`` and ``eco-signoff-2`` at commit 0c495f8, gave the
setup and hold slack, clock slew, power, IR drop and flat timing of the
table, as the release 1.2 record shows; the other rows were not measured
again. Seven of the top's spare cells are now used and 545 unused.

=============================================  ==================================  ======================
Figure                                         Value                               Run
=============================================  ==================================  ======================
cells of the top, without tap, fill, decap     29,547, of which 552 spare cells    top-signoff-10
cells of each slice, without tap, fill, decap  19,726, of which 300 spare cells    slice-signoff-15
cells of the engine (top and eight slices)     187,355, of which 2,952 spare       both, summed
                                               cells
setup slack at SS, top                         +80.9 ps, ``rst_stream_n`` to       top-signoff-10
                                               ``m_depth_tvalid``
setup slack at SS between the top's registers  +103.3 ps, in the divider           top-signoff-10
hold slack at FF, top                          +7.6 ps, ``s_guide_tdata[1]``       top-signoff-10
                                               into the guide FIFO
setup and hold slack, slice                    +39.3 ps, +16.5 ps (an SRAM         slice-signoff-15
                                               address at FF)
flat timing of the engine, setup and hold      +38.7 ps, +9.4 ps                   own check,
                                                                                   top-signoff-10
clock slew at the registers, TT                44.7 ps top, 31.9 ps slice (60)     both runs
mean ``clk_core`` arrival, SS, TT, FF          408.6, 308.6, 252.5 ps              top-signoff-10
mean ``clk_stream`` arrival, SS, TT, FF        184.6, 143.2, 120.2 ps              top-signoff-10
``clk_stream`` port registers from the mean    18.3 ps at SS, 1,444 registers      top-signoff-10
peak power, iterate phase at TT                216.4 mW                            top-signoff-10
of which the 64 SRAMs (estimate)               181.5 mW (84%), 2.84 mW each        slice-signoff-15,
                                                                                   8 x 22.69 mW
of which the slices' cells                     31.6 mW, 3.95 mW a slice            slice-signoff-15
of which the top's own cells                   3.3 mW                              top-signoff-10
supply current at peak, 0.70 V                 309 mA, 11.0 mA a VDD bump          from the peak power
IR drop of the top, bump to cell               0.51% VDD, 0.91% VSS (1.8%)         top-signoff-10
IR drop of the slice, landing to cell          0.47% VDD, 0.50% VSS (0.6%)         slice-signoff-15
IR drop, worst slice instance                  1.09% (2.4%), ``u_slice_3`` VDD     own check,
                                                                                   top-signoff-10
spare groups, worst reach of a logic cell      slice 25, 19.9 um; top 46, 23.3 um  own spare check
                                               (25 um)
DRC windows checked, top                       331 of 1,652                        top-signoff-10
DRC windows checked, slice                     36 of 156                           slice-signoff-15
=============================================  ==================================  ======================

The sign-off state of each level and every target against its measured
figure are given in the status table of the README.

10 Spare cells and metal-only changes
=====================================

10.1 Spare groups
-----------------

Both levels carry groups of spare cells, so that a later fix of a released
block can be made in metal alone. Each group holds the 12 cells of the table
below, all RVT at the smallest drive that the kit and the flow's cell list
allow. Every gate input is tied to the group's own tie-high or tie-low cell,
and every output is left open. The gates are ``dont_touch``.

=====  ================================  ==========================================
Kind   Cells                             Inputs
=====  ================================  ==========================================
nand2  ``NAND2x1_ASAP7_75t_R``           tie-high
nor2   ``NOR2x1_ASAP7_75t_R``            tie-low
inv    two ``INVx1_ASAP7_75t_R``         tie-low
buf    two ``BUFx2_ASAP7_75t_R``         tie-low
aoi22  ``AOI22x1_ASAP7_75t_R``           tie-low
oai22  ``OAI22x1_ASAP7_75t_R``           tie-low
xor2   ``XOR2x1_ASAP7_75t_R``            tie-low
dff    ``DFFHQNx1_ASAP7_75t_R``          D on tie-low, CLK on ``clk_core``
tiehi  ``TIEHIx1_ASAP7_75t_R``           drives ``spare_gNN_high``
tielo  ``TIELOx1_ASAP7_75t_R``           drives ``spare_gNN_low``
=====  ================================  ==========================================

The cells are named ``spare_gNN_KIND`` (``inv0``, ``inv1``, ``buf0`` and
``buf1`` for the pairs). The flip-flop is a plain cell in no scan chain. Its
clock pin was joined to ``clk_core`` before the clock tree was built, so it
sits on a leaf of the level's register tree and is balanced with the
registers. At the top that tree is the register tree, not the slice trunk.

The group sites are chosen at placement from the core, the blockages and the
placed logic, so that every logic cell and every port pin lies within 22 um
of a site. Every logic cell of the final layout, clock tree cells aside,
then lies within 25 um of a group's centre. In the slice the groups stand in
the datapath band and the macro channels. At the top they stand in both
pockets, along the channel between the rows, along the north edge and at the
north ends of the vertical channels. The slice has 25 groups, 300 cells beside its
19,426 other placed cells (1.54%), and the top 46 groups, 552 cells beside
28,995 (1.90%), as the spare check counts them in release 1.1 (section 9).
Release 1.3 adds 45 logic cells to the slice and removes 17, and it uses
none of the slice's spare cells (section 10.3). The inventory of each level
(``LEVEL_spares.csv`` in the hand-off folder, committed in
``views/kaunas_bgs/``) gives each cell's name, kind, group, cell and centre
in um.

10.2 A metal-only change
------------------------

A metal-only change is made on the released databases, which the release
commit rebuilds exactly. Release 1.2 made the first one, on the top, and
the steps below are those it ran. ``make signoff`` runs them all.

1. The frozen design is built as released. ``rtl/``, ``tb/``, the flow and
   the released sign-off configurations are not edited. The change stops
   unless the final DEF and GDS files of both levels have the checksums of
   the release record (``eco/start.sha256``, target ``eco-start``).
2. The RTL and test changes are patches in ``eco/``, which make applies to
   a copy of ``rtl/`` and ``tb/`` in ``build/kaunas_bgs_eco/src/``. The
   copy's design file reads a file from the copy only where a patch changed
   it, so the slice keeps the RTL that its own sign-off read. The patched
   RTL is synthesized with the top's settings.
3. The patch is derived (``eco/derive.py``, target ``eco-patch``). The
   registers whose next state differs between the patched synthesis and the
   rebuilt routed netlist are found by simulating both. For each, the pin of
   its cone that takes the new function with the fewest cells is chosen,
   and the new logic is mapped, with the routed netlist's names, onto NAND2,
   NOR2 and INV, which the groups hold as NAND2, NOR2, INV, AOI22 with its B
   pair on tie-low and OAI22 with its B pair moved to tie-high. An old net
   stands for a new input only if it reads no other register, and every
   spare must join nets that already have a pin within 25 um of it. The
   patch file lists each pin whose net changes, and the derived file must
   equal the committed ``eco/spare_patch.csv``.
4. The ECO stage (``eco/eco.tcl``) reads the released final database,
   clears ``dont_touch`` on the used spares alone, rewires them as the
   patch states, removes the wires of every net whose pins changed and
   routes those nets again. No cell is added, removed, resized or moved,
   fill included. The router also moves wires of neighbouring nets, so
   every signal layer may change. Release 1.3 holds those nets while the
   changed ones are routed (section 10.3). The top's final stage then
   writes the patched database, netlist, constraints and extraction in
   ``build/kaunas_bgs_eco/``, and the GDS merge and the hand-off read them
   from there.
5. The patched top is signed off by ``signoff/kaunas_bgs_eco.toml``, which
   includes the top's locked limits and a ``[frozen]`` table against the
   release DEF, with goals of zero cells added, removed, resized and moved.
   The table keeps the base layers, pins, pin order, outline, ports and
   clock tree, and holds every metal and via layer, M2 to M7 and V1 to V6
   included, with the nets whose wiring the change moved named as its only
   exceptions. ``make eco-frozen`` writes that list from the patched DEF
   (``eco/rerouted.py``), stops on a clock net or a special net among them,
   and compares it with the committed ``signoff/kaunas_bgs_eco.frozen.toml``.
   The own checks then run on the patched top (``make check-own-eco``), the
   spare check reading the patch file.

The change of release 1.2 is given in the table below.

============================  ==============================================
Item                          Release 1.2
============================  ==============================================
register changed              ``u_cfg_decoder.shadow_iterations[0]``
pin rewired                   A3 of the AO32 ``_39318_``, its data input
spares used                   7 of groups g25 and g03: two NAND2, one NOR2,
                              one AOI22 as NAND2, three OAI22 as NOR2
pin changes                   26
nets with new pins            20: 7 new, 8 buffered value bits of the beat,
                              the net left by A3, and 4 tie nets of the
                              two groups
nets with moved wires         160 in all, no clock net and no special net
layers changed                wires on M2 to M7, vias on V1 to V6 (the V1
                              vias' landing shapes on M1), of the 160 nets
                              alone
patched paths                 setup +118.7 ps at SS, hold +143.5 ps at FF
                              (layout tool, run of ``make eco-report``)
============================  ==============================================

A change of the slice serves every instance. The one of release 1.3
needed base layers, and section 10.3 describes it with the way in which a
changed slice reaches the top.

10.3 Changes that need base layers
----------------------------------

A fix that needs more than the groups within reach offer is a base-layer
change: a second flip-flop at one place, a clock gate, a cell that the mix
lacks, or more than the two buffers of a group. Hold repair at an SRAM input
is the common case. The slice keeps a strip beside each SRAM's pins for the
hold buffers of its 74 inputs, about five each, and the groups in the macro
channels give two buffers each. A small fix is made as a patch on the
released database, as release 1.3 made its change of the slice. The level
and every level above it are then judged again, the level itself with a
``[frozen]`` table against its release. A fix too large for that goes
through the flow from the netlist, with the new cells placed by the
legalizer, and the level and every level above it are signed off again
without a ``[frozen]`` table.

Release 1.3, commit 1a08e1b, rounds the slice's reciprocal code to nearest
(Kaunas-BGS interface, section 5.3). It was planned in metal alone, but the spare cells
within reach cannot hold the new logic, as the trial figures in the
Kaunas-BGS design review, section 4, show. The steps below are those it
ran.

1. The release 1.1 slice and the release 1.2 top are rebuilt by their own
   stages. The change stops unless their final DEF and GDS files have the
   checksums of the release records (``eco/slice_start.sha256``, target
   ``eco-slice-start``).
2. The patches ``eco/rtl.patch``, ``eco/tb.patch``, ``eco/slice_rtl.patch``
   and ``eco/slice_tb.patch`` are applied in this order to a copy of
   ``rtl/`` and ``tb/`` in ``build/bgs_slice_eco/src/``, and the patched
   slice is synthesized with the slice's settings.
3. The spare-cell derivation of section 10.2 runs on the slice first, and
   make stops unless it reports that the change needs base layers. Its list
   of changed registers feeds ``eco/slice_cone.py``, which copies their
   cones from the patched synthesis into a patch of added cells
   (``eco_rounding_N``, with nets ``eco_rounding_net_N``), removed cells
   (those of the old cone that fed only these registers) and pin
   connections. The derived file must equal the committed
   ``eco/slice_patch.csv`` (target ``eco-slice-patch``).
4. ``eco/slice_base.tcl`` reads the released final database, removes the
   fill, adds and removes the cells, and places the new ones with the
   legalizer while every other cell is locked. It then puts the fill back
   and removes the wires of the changed nets.
5. ``eco/slice_hold.tcl`` reads a copy of the patched DEF in a session of
   its own. Every other routed net becomes special there, its shapes
   special wires of ROUTED status, so the router cannot move them, and the
   changed nets are routed with the signal layers set to M2 to M4.
   ``eco/splice.py`` splices their wiring into another copy of the patched
   DEF, and ``eco/slice_check.tcl`` reads it, runs the router's check,
   stops on any marker and writes the database. The slice's own final
   stage follows, and every file is written in ``build/bgs_slice_eco/``.
6. ``eco/mask_compare.py`` (target ``eco-slice-compare``) compares the
   patched DEF with the start, net by net and layer by layer. It stops on a
   changed shape of a net that the patch does not change and on a changed
   layer outside M1 to M4 and V1 to V3, unless its allowance file names
   that net or layer with a reason. Its output is the list of masks and of nets
   routed again, from which the exceptions of ``[frozen]`` are written.
7. The changed slice is signed off by ``signoff/bgs_slice_eco.toml``, whose
   ``[frozen]`` table starts from the release 1.1 slice DEF. Its views are
   written in ``build/bgs_slice_eco/views/``, and the build stops unless
   its LEF equals that of release 1.1, byte for byte.

The change of release 1.3 is given in the table below, as the trial build
slice-eco-trial-2 made it and the release build at commit 1a08e1b
repeated, byte for byte.

============================  ==============================================
Item                          Release 1.3
============================  ==============================================
registers changed             ``u_prepare.stage2_mu[0]``, ``[1]`` and
                              ``[2]``, with bit 3 unchanged
cells removed                 17, the cells of the old cone that fed those
                              three registers alone
cells added                   45, ``eco_rounding_0`` to ``eco_rounding_44``,
                              each at most 3.3 um from its target
pins rewired                  the D pins of the three registers
spare cells used              none
nets routed again             68, on M2 to M4, with 20,809 other nets held
                              as special wires
nets that differ from         85, the 68 routed again and the 17 removed
release 1.1                   with their cells. No other net's wiring moved.
router markers                0 after the route, 0 in the check of the
                              spliced database
masks                         every base layer (the cells, their M1
                              included), V1 to V3 and M2 to M4, and M5 and
                              V4 for the removed wires of ``_02563_``
slack of the slice            setup WNS +34.2 ps, hold +15.0 ps, the same
                              as the release 1.1 slice (layout tool
                              report)
sign-off slack of the slice   setup +39.3 ps, hold +16.5 ps
                              (slice-eco-signoff-1)
============================  ==============================================

One of the rerouted nets, ``_02563_`` (``stage1_diagonal[6]``), had one M5
wire and two V4 vias in release 1.1. They are removed with the rest of its
old wiring, and no new wire is drawn on either layer, but the M5 and V4
masks change with them. A first trial routed the changed nets with the
router free to move their neighbours, as release 1.2 did. It moved 5
neighbouring nets and used M1 to M6, where the held route moved none
(slice-eco-trial-1).

A change of the slice serves all eight instances and reaches the top as a
new slice GDS and new Liberty views, one a corner, with the slice's LEF
unchanged. The top's layout is not touched. Its database, netlist,
constraints, extraction and spare inventory are those of release 1.2,
copied into ``build/kaunas_bgs_eco_slice/`` and held to the release 1.2
checksum of the final DEF, and only its GDS is merged again with the new
slice GDS. The top is then judged again by
``signoff/kaunas_bgs_eco_slice.toml``, with the top's locked limits, the
patched design and bench, the new slice's GDS, Liberty views and power, and
the ``[frozen]`` table of release 1.2, which starts from the release 1.1 top
DEF. Its levels check reads the verdict of ``bgs_slice_eco``. The release
1.3 top reads the new slice views through make variables of its own, and
the release 1.1 and 1.2 stages keep reading those of release 1.1, so their
checksums still hold. Because routing reads the
slice as its LEF, the abstract check is the only check that holds the new
slice GDS under the unchanged LEF.

11 The 1.1 GHz grade
====================

The 1.1 GHz grade runs ``clk_core`` at 0.909 ns and is a drop-in for release
1.3: the same function, outline, pins, bumps and stream port timing, in a
new base-layer implementation of both levels. An iteration of 6,193 cycles
then takes 5.63 us instead of 6.19 us. The views of release 2.0 are in
``views/kaunas_bgs_1100/`` and ``views/bgs_slice_1100/``. Release 2.1, the
grade with the repair, has views of its own (section 13).

11.1 What the SoC changes
-------------------------

The items that differ from release 1.3 are given in the table below.

=====================  ==========================================================
Item                   1.1 GHz grade
=====================  ==========================================================
core clock             ``create_clock -period 909`` on ``clk_core`` in the
                       functional mode; the shift mode stays at 10 ns
crossings and resets   the paths between the clocks and from the reset ports are
                       bounded to 909 ps without clock latency, in both modes
Liberty views          ``views/kaunas_bgs_1100/kaunas_bgs_ss.lib``, ``_tt.lib`` and
                       ``_ff.lib``, written from the grade's layout
power at the workload  240.1 mW at TT, against 217.7 mW for release 1.3
GDS and netlist        the grade's, from ``make GRADE=1100 handoff``
=====================  ==========================================================

The SoC's core clock must be balanced to the grade's own insertion delay,
430.8 ps at SS to the mean of the port registers (section 11.3).

11.2 What the SoC keeps
-----------------------

The outline, every pin's name, layer, shape and position, and the supply
pins of the grade's LEF equal those of release 1.1, which releases 1.2 and
1.3 kept. So do the bumps and their nets, and the stream, status and scan
port budgets of section 1.2. The own drop-in check compares the grade's LEF
with the committed release 1.1 LEF, and its bump sources and M9 straps with
release 1.1's. Only the obstructions inside the outline differ, since the
top is placed and routed anew. The keep-out, layers, supply and test access
are those of sections 4 to 6.

The slice's abstract, which the top reads, keeps release 1.1's outline and
every pin as drawn. Each of its pins also takes the net's own metal up to
0.5 um inside the edge (section 7.1), and since the slice is routed anew, 125
of its 238 pins reach a different depth inside the edge than in release
1.1. Each still holds the release 1.1 pin and stays within the 0.5 um band,
which the drop-in check requires. The SoC does not read this abstract.

11.3 Measured figures
---------------------

The grade's figures are given in the table below, from the runs of
``make signoff`` at commit 10216ab, the commit of release 2.0, and the own
checks that followed them on the same build. The release runs are named in
the README.

=============================================  ==================================  ======================
Figure                                         Value                               Run
=============================================  ==================================  ======================
setup and hold slack, slice                    +29.7 ps, +15.5 ps                  slice-1100-signoff-1
setup and hold slack, top                      +16.2 ps (``rst_stream_n`` to       top-1100-signoff-1
                                               ``m_depth_tvalid``), +11.4 ps
flat timing of the engine, setup and hold      +16.1 ps, +11.1 ps                  own check
mean ``clk_core`` arrival at the port          430.8 ps at SS                      top-1100-signoff-1
registers
power of a slice at the workload, TT           29.57 mW                            slice-1100-signoff-1
peak power of the engine, TT                   240.1 mW                            top-1100-signoff-1
IR drop of the top, bump to cell               0.57% VDD, 1.01% VSS (1.8%)         top-1100-signoff-1
IR drop of the slice, landing to cell          0.48% VDD, 0.54% VSS (0.6%)         slice-1100-signoff-1
IR drop, worst slice instance                  1.17% (2.4%), ``u_slice_3`` VDD     own check
SLVT share                                     slice 25.5%, top 11.9%              own check
cells of a slice and of the top, without tap,  20,176 and 30,791, of which 300     both runs
fill and decap                                 and 528 spare cells
=============================================  ==================================  ======================

12 The six-slice derivative
===========================

The derivative ``kaunas_bgs6`` is the engine with six slices and 12 luma
bins, in an outline 14% smaller than the 8-slice block. It keeps the stream
ports, their timing, the clocks and the modes of release 1.3, and its slices
are the release 1.3 slice as released, byte for byte. Only the top is laid
out anew (Kaunas-BGS plan, section 12). The LEF, Liberty views and spare
inventory of release 3.0 are committed in ``views/kaunas_bgs6/``. Release
3.1, the derivative with the repair around the repaired 1.0 GHz slice, has
views of its own (section 13).

12.1 What the SoC gets
----------------------

The items that differ from the 8-slice block are given in the table below.

=====================  ==========================================================
Item                   Six-slice derivative
=====================  ==========================================================
outline                505 x 280 um = 141,400 um2, with the keep-out at the
                       middle of the south edge
hierarchy              ``kaunas_bgs`` with six ``bgs_slice`` instances,
                       ``u_slice_0`` to ``u_slice_5``, and 48
                       ``fakeram_256x64`` SRAM macros in all
grid                   32 x 32 x 12, 12,288 vertices in 12 luma bins
scan                   15 chains, ``scan_in[14:0]`` and ``scan_out[14:0]``
pins                   209 signal pins
supply                 46 bumps, 23 of each net, no other supply entry
power at the workload  163.7 mW at TT, against 217.7 mW for release 1.3
                       (section 12.3)
=====================  ==========================================================

The pins are 0.024 x 0.084 um shapes at the die edge, placed as in the table
below, in block coordinates.

==========  =====  ==============================================================================
Edge        Layer  Pins
==========  =====  ==============================================================================
north       M5     stream ports, ``clk_stream`` and ``rst_stream_n`` from x = 2.0 to 119.9 um,
                   at the west end, and ``clk_core``, ``rst_core_n`` and ``stat_phase`` from
                   x = 247.0 to 247.4 um
west        M4     ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` from y = 135.1 to
                   145.9 um
==========  =====  ==============================================================================

The keep-out is 80 x 80 um from x = 212.5 to 292.5 um and y = 0 to 80 um,
with a further 6 um kept free on its three inner sides. The layers are used
as in section 5.4, and the M8 straps cross the keep-out while the M9 straps
stop at its edge.

The bump array has sites at (25 + 50i, 25 + 50j) um for i = 0 to 9 and
j = 0 to 4, each taken as a 20 um square pad, VDD where i + j is even. The
four sites whose pads touch the keep-out, (225, 25), (225, 75), (275, 25) and
(275, 75), belong to the sensor and its analog supply. The other 46 sites,
23 VDD and 23 VSS, are the only supply entry of the block, and each pad
covers four M9 and four M8 straps of its net.

The chains are listed in the table below, with the lengths that the
project's scan shift check counted in the final netlist of the layout that
the development sign-off run of 2026-12-24 (``top6-signoff-dev-1``) judged.
Chain 2k and 2k + 1 belong to ``u_slice_k`` (Kaunas-BGS interface,
section 9.2), and the slices' chains are those of release 1.3.

==========  =================  ==============  =====================  ======  ==========
Chains      Level              Clock           Ports                  Cells   Out
==========  =================  ==============  =====================  ======  ==========
2k          ``u_slice_k``      ``clk_core``    ``scan_in[2k]``,       1,538   true
                                               ``scan_out[2k]``
2k + 1      ``u_slice_k``      ``clk_core``    ``scan_in[2k+1]``,     1,537   inverted
                                               ``scan_out[2k+1]``
12          top                ``clk_core``    ``scan_in[12]``,       2,979   inverted
                                               ``scan_out[12]``
13          top                ``clk_core``    ``scan_in[13]``,       2,979   inverted
                                               ``scan_out[13]``
14          top                ``clk_stream``  ``scan_in[14]``,       1,490   true
                                               ``scan_out[14]``
==========  =================  ==============  =====================  ======  ==========

The longest chain sets a load of 2,979 shift cycles, 29.79 us at 100 MHz.
The scan ports are timed in the shift mode at 0 ps to 40% of the 10 ns
period, ``scan_in[13:0]`` and ``scan_out[13:0]`` on ``clk_core`` and
``scan_in[14]`` and ``scan_out[14]`` on ``clk_stream``.

The engine splats a match of luma l into bin min((l x 12 + 128) >> 8, 11),
and slicing takes gz = l x 12, k0 = min(gz >> 8, 10) and
fz = min(gz - 256 k0, 256). Bins 2k and 2k + 1 belong to ``u_slice_k``, and
the luma round(256 b / 12) splats to bin b. A bin spans 21 or 22 lumas
instead of 16, except bin 0 (lumas 0 to 10) and bin 11 (224 to 255), as the
Kaunas-BGS interface, section 9.1, lists them.

12.2 What the SoC keeps
-----------------------

The stream ports, their formats and behaviour, and their budgets of section
1.2 (input 0 to 750 ps and output 0 to 830 ps on ``clk_stream``,
``stat_phase`` 0 to 500 ps on ``clk_core``) are those of release 1.3. So are
the clocks and their uncertainties (section 2), the resets (section 3), the
modes and their pin values (section 4.1), the configuration words (section
1.3) and the supply and corners (section 6). The slice is ``bgs_slice`` as
released in 1.3. Its LEF, Liberty views and GDS are release 1.3's, byte for
byte, and the derivative's own comparison holds them to that on every build.
Each slice still holds 2,048 vertices, so an iteration takes 6,193 cycles
and slicing returns a pixel a cycle, as in release 1.3.

The Liberty views include the derivative's own clock insertion delay. The
SoC's core clock must be balanced to it, 364.8 ps at SS to the mean of the
port registers (section 12.3), against 408.6 ps for the 8-slice block
(section 9).

12.3 Measured figures
---------------------

The derivative's figures are given in the table below, from the development
sign-off run of 2026-12-24 (``top6-signoff-dev-1``) on its first routed
layout, and from the own checks of ``make DERIVATIVE=6 check-own`` on the
same layout. The slice figures are those of the release 1.3 slice's own
sign-off run, which the derivative's levels check read. This layout is the
one of release 3.0, commit ed7c241, whose sign-off run ``top6-signoff-1``
and release run ``top6-release-1`` gave the same setup, hold, power and IR
figures (Kaunas-BGS release 3.0 record).

=============================================  ==================================  ======================
Figure                                         Value                               Run
=============================================  ==================================  ======================
setup slack at SS, top                         +69.5 ps, ``rst_stream_n`` to       top6-signoff-dev-1
                                               ``s_guide_tready``
setup slack at SS between the top's registers  +108.6 ps, in the slicer            top6-signoff-dev-1
hold slack at FF, top                          +10.0 ps, a scan path in the        top6-signoff-dev-1
                                               slicer
flat timing of the engine, setup and hold      +38.7 ps, +7.5 ps                   own check
mean ``clk_core`` arrival, SS, TT, FF          364.8, 273.4, 222.0 ps              top6-signoff-dev-1
mean ``clk_stream`` arrival, SS, TT, FF        228.8, 168.3, 135.9 ps              top6-signoff-dev-1
``clk_stream`` port registers from the mean    21.6 ps at SS, 1,444 registers      top6-signoff-dev-1
clock slew at the registers, TT                46.7 ps top (60)                    top6-signoff-dev-1
peak power, iterate phase at TT                163.7 mW                            top6-signoff-dev-1
of which the six slices                        160.8 mW, 26.80 mW a slice          top6-signoff-dev-1
of which the 48 SRAMs (estimate)               136.1 mW (83%), 2.84 mW each        slice-eco-signoff-2,
                                                                                   6 x 22.69 mW
of which the top's own cells                   2.9 mW                              top6-signoff-dev-1
supply current at peak, 0.70 V                 234 mA, 10.2 mA a VDD bump          from the peak power
IR drop of the top, bump to cell               0.52% VDD, 0.88% VSS (1.8%)         top6-signoff-dev-1
IR drop of the slice, landing to cell          0.47% VDD, 0.50% VSS (0.6%)         slice-eco-signoff-2
IR drop, worst slice instance                  1.25% (2.4%), ``u_slice_4`` VDD     own check
logic cells of the top, buffers and ties       20,570 (32,000 planned)             top6-signoff-dev-1
aside
logic cells of the engine (top and six         113,084                             top6-signoff-dev-1
slices)
placed cells of the top                        26,175, of which 456 spare cells    top6-signoff-dev-1,
                                                                                   own spare check
spare groups, worst reach of a logic cell      38, 23.7 um (25 um)                 own spare check
SLVT share                                     top 11.8%, slice 17.8%              own check
cycles an iteration, sustained run             6,193 (6,200)                       top6-signoff-dev-1
slicing, sustained run                         4,116 cycles for 4,096 pixels,      top6-signoff-dev-1
                                               1.0049 a pixel (1.02)
die area                                       141,400 um2 (142,000)               top6-signoff-dev-1
DRC windows checked, top                       286 of 1,428                        top6-signoff-dev-1
=============================================  ==================================  ======================

13 The repaired engines
=======================

Releases 1.4 (1.0 GHz), 2.1 (1.1 GHz) and 3.1 (six slices) carry the repair
of two RTL faults of releases 1.3, 2.0 and 3.0 (Kaunas-BGS plan, section
13), and each engine is laid out anew. For the SoC each is a drop-in for the
release it follows: ports, port timing, outline, every pin, bumps, clocks,
modes, scan ports and the configuration are unchanged. The drop-in check
holds both grades' LEFs, slice pins and bump sources to release 1.1's, and
the derivative's LEF holds every pin of release 3.0's.

13.1 What the SoC changes
-------------------------

The items that change are given in the table below.

=====================  ==========================================================
Item                   Releases 1.4, 2.1 and 3.1
=====================  ==========================================================
views                  ``views/kaunas_bgs_repair/`` and ``views/bgs_slice_repair/``
                       (1.0 GHz), ``views/kaunas_bgs_1100_repair/`` and
                       ``views/bgs_slice_1100_repair/`` (1.1 GHz),
                       ``views/kaunas_bgs6_repair/`` (six slices, whose slice is
                       the 1.0 GHz engine's)
GDS and netlist        each engine's own, from ``make handoff``,
                       ``make GRADE=1100 handoff`` and ``make DERIVATIVE=6 handoff``
stream reset           the FIFO write side takes ``rst_stream_n`` at the first
                       ``clk_stream`` edge after it falls, from the ready
                       registers, so the rows and pointers written at one edge
                       agree and no stale row reaches the core. A beat presented
                       at that edge is still written whole into its FIFO,
                       although the handshake output has already fallen, and a
                       configuration word in it is applied if the decoder reads
                       it before the reset reaches the core
splat rate             a run of matches to one vertex splats at the match stream's
                       rate (1.657 core cycles a match at 1.0 GHz), not at 2.0
=====================  ==========================================================

13.2 Measured figures
---------------------

The figures that change for the SoC are given in the table below, from the
runs of ``make signoff`` at commit e8e4a7f (top-repair-signoff-1,
top-1100-repair-signoff-1, top6-repair-signoff-1 and the slices' runs) and
the own checks that followed them; the runs at commit 87c3ac8 (the same
names ending in -2) gave the same figures. Every scan chain keeps its ports, and
the top chains keep their lengths.

=============================================  ====================  ====================  ====================
Figure                                         1.0 GHz               1.1 GHz               six slices
=============================================  ====================  ====================  ====================
setup slack at SS, top                         +42.5 ps              +17.0 ps              +59.7 ps
hold slack at FF, top                          +10.3 ps              +9.9 ps               +11.6 ps
flat timing of the engine, setup and hold      +21.3, +10.4 ps       +5.9, +9.9 ps         +45.6, +11.6 ps
mean ``clk_core`` arrival at SS                426.2 ps              418.4 ps              393.9 ps
peak power, workload at TT                     218.3 mW              239.4 mW              164.2 mW
power of a slice, workload at TT               26.88 mW              29.49 mW              26.88 mW
IR drop of the top, VSS (1.8%)                 0.92%                 1.01%                 0.89%
IR drop, worst slice instance (2.4%)           1.05%, ``u_slice_3``  1.17%, ``u_slice_3``  1.20%, ``u_slice_4``
SLVT share, slice and top                      25.0%, 7.6%           25.0%, 14.8%          25.0%, 9.7%
placed cells of the top, of which spare        28,510, 516           30,551, 504           26,958, 468
scan chains at the top (cells)                 3,495, 3,494, 1,490   3,495, 3,494, 1,490   2,979, 2,979, 1,490
splat, a run of 1,500 matches to one vertex    2,486 cycles          2,730 cycles          2,486 cycles
=============================================  ====================  ====================  ====================

