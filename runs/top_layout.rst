.. ===========================================================================
.. top_layout.rst : the top from placement to GDS and its sign-off runs
.. ===========================================================================

======================================
Top placement, routing and sign-off
======================================

The top ``kaunas_bgs`` was taken from the placement that it had at the start
of this work through the clock tree, routing and the final database to a
GDS, with the slice read as a hardened block from views of the routed slice.
The runs decided the die size, the pocket contents, the clock structure and
the routing settings. A whole flow from synthesis to GDS takes about ten
minutes on 8 threads.

1 Placement
===========

The placement ran on a 612 x 292 um die. ``make place-kaunas_bgs`` stopped
in the floorplan stage, the scan enable tree had a net of 36 loads against
the floorplan check's 32, and the worst path missed by 66 ps::

    Startpoint: u_stream_port.u_stream_reset.second$_DFF_P_ (clk_stream)
    Endpoint: u_reset_ctrl.engine_rst$_SDFF_PP1_ (clk_core)
    Path Group: path delay
             -66.08   slack (VIOLATED)

The causes and fixes were these.

- Unconstrained endpoints. check_setup listed the 16 slice scan inputs, cut
  by the functional constraints and timed in shift, and the first stages of
  the three port-driven reset synchronizers, bounded by ``set_max_delay``
  from the reset ports. After placement it also listed the 13 reserved match
  inputs, which drive nothing. The sign-off run's own check finds none of
  these unconstrained. The top's stages now let through exactly these kinds
  and stop on any other.
- The failing path exists in neither mode: it joins the functional reset
  assertion of one synchronizer with the ``test_mode`` bypass of the next,
  which the layout frees together. The reset controller now stands in the
  north-west pocket beside the stream port, and the path met with 215 ps to
  spare.
- Scan enable. Timing-driven placement merged the clock gates' SE pins of
  the stitched tree into one net of 43 loads. The tree is held until the
  first repair, and a second repair after legalization buffers its long
  wires. Its widest net now has 24 loads.
- Die. With the routed slice's 113.13 x 125.82 um outline the arch spans
  568.5 x 263.6 um, so the die was cut to 585 x 280 um, with channels of
  11.7 to 11.9 um.

The floorplan check gained the slices' orientations by instance name, the
widest channel between facing slices, and the routing keep-out below M8.
On a placement changed by hand, with two slices turned, one channel widened
to 13.7 um, the keep-out's M3 obstruction removed and an M2 wire across the
square, each of these failed; the unchanged placement passes all 38 items.

2 Clock tree
============

The tree builder put the eight slice clock pins on the register tree and
then held the top's registers back by the latency inside the slices, to 740
ps at SS with 470 ps of spread. The slices now come off the clock for the
tree builder and get a tree of their own along the row channel, fed from a
stem at the port through two trunks. Delay buffers go in front of the
earlier tree until the slices' flops, at the pin arrival plus the latency of
the slice view, meet the mean of the top's registers.

Once routed, the west arm of a single trunk crossed the most crowded part of
the row channel and reached slices 0 to 3 40 ps after slices 4 to 7. The
west trunk now runs along the north edge and down the channel between
``u_slice_2`` and ``u_slice_3``, and the eight pins then lie within 11 ps.

The chains had been stitched by location before the tree, so repair put
about 4,300 hold buffers on shift paths between cells of different clock
leaves. Ordering each chain again by clock leaf cut that to about 500.

3 Routing
=========

The first global route overflowed by 368,892 tracks. About 1,850 nets
crossed the row channel at the west side of the centre pocket, because the
FIFOs' read data is not registered in the FIFO and the row multiplexers had
joined their consumers in the centre pocket. With the registers that take
the read data placed in the north-west pocket the crossing fell to 591 nets,
against some 680 tracks on M2, M4 and M6 in the 12 um channel, and the
overflow to a few hundred tracks. The horizontal layers now keep almost no
tracks back from the global route (adjustments of 0.05, 0 and 0), which
leaves overflow of a track or two on a few edges, all with free tracks.

Detailed routing then left 66 markers at the centre pocket's top west
corner, where every wire from the west turns into the pocket. The pocket's
own cells now keep 6 x 20 um of both top corners free, which left three
markers, and moving the cells of two walled-in pins by eight sites and
routing their nets first cleared them. Design-rule repair on global routes
was dropped: it took the detours round the slices for long wires and added
10,000 buffers, which overflowed the channel again.

4 First sign-off runs
=====================

Partial runs of the layout and timing checks on the routed top found these
misses, which the flow did not show.

=============  ===========================================================
Check          Line of the report
=============  ===========================================================
slack          hold/shift/SS: -0.022646 ns, scan_in[18] to
               u_stream_port.m_depth_tdata[29]$_DFFE_PP_/SI
electrical     port_buffers: 10 ports meet logic with no buffer or pad
               between: m_depth_tready, m_depth_tvalid, rst_stream_n ...
electrical     slew/func/SS: 54 pins over; worst
               u_guide_fifo.g_row[5].entry[9]$_DFF_P_/SE 0.3732 ns
               (at most 0.32)
routing        rules/Short/M6: net5675 and obstruction at 89.224 233.168 um
=============  ===========================================================

Every port now gets a buffer in placement. The tester's hold budget of 0 ps
at the scan inputs is a shift path that the functional constraints cut, so
each top chain takes its scan input through five buffers. Design rules are
repaired with a 20% slew and load margin in placement and again after the
tree, where the chains ordered by leaf had left shift wires with 870 ps of
slew. The router's checker now runs after each detailed route, and the
repair rounds work from its markers.

The figures of the layout before and after are compared in the table below.

===============================  ==============  ==============
Figure                           At hand-over    Routed top
===============================  ==============  ==============
die (um)                         612 x 292       585 x 280
placed cells                     30,209          28,980
utilization (%)                  67.7            73.9
setup slack at SS (ps)           -66.1 (placed)  +51.8 (sign-off)
hold slack, worst corner (ps)    +33.3 (placed)  +4.8 (sign-off)
clock latency at SS (ps)         none            409 (mean)
port register skew (ps)          none            14
clock pin slew at TT (ps)        none            41.7
router markers (sign-off)        not routed      31
estimated IR drop, VDD/VSS (%)   1.37 / 1.08     1.21 / 1.13
===============================  ==============  ==============

The 31 markers are ``Lef58EolKeepOut`` on M3 and M5, each between the end of
a top wire at a slice pin and an obstruction of the slice's abstract, which
covers its own pins and reaches 23 nm past the slice outline. Routing those
nets again did not move them, and they are listed as a miss of the routing
check.
