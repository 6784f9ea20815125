.. ===========================================================================
.. slice_route_signoff.rst : first routes and sign-off runs of the slice
.. ===========================================================================

=====================================
Slice routing and first sign-off runs
=====================================

The slice was taken from its placement through the clock tree, routing and
the final database to a GDS, and the whole sign-off of ``bgs_slice`` was run
twice on the result. The runs decided the gap between the SRAM rows, the
clock of the SRAMs, the fill of the pin channels and the names of the scan
output buffers. All stages together take about two minutes on 8 threads, and
a whole sign-off run about 15 minutes.

1 First route
=============

The first route left four M4 spacing markers, one at each SRAM of the south
row, all at y = 83.81 um. The router's report named the net of ``rd_out[0]``
of the north SRAM above each one and the south SRAM's instance::

    violation type: Metal Spacing
        srcs: net:_03268_ inst:g_bank\[4\].u_bank.u_ram
        bbox = (16.6960, 83.8080) - (16.7200, 83.8560) on Layer M4

The two SRAM rows abutted. The lowest pin of a north SRAM lies 60 nm above
its edge, and the wire into it came too close to the M4 obstruction of the
SRAM below. The rows now stand 0.96 um apart (``slice_sram_row_gap``), and
the next route closed with no marker. Global routing had no overflow in
either run.

2 First sign-off run
====================

Every check but five passed, or failed only on pending rows that the
routed slice had made stale. The real misses are listed in the table below.

=============  ===========================================================
Check          Line of the report
=============  ===========================================================
clocks         slew/func/TT: 131.43 ps (at most 60),
               g_bank[3].u_bank.address_q[0]$_DFF_P_/CLK; 34 of 3075 pins
               over
parasitics     4 of 21778 loaded nets have no or partial parasitics
               (unrouted or open?): scan_out[0], scan_out[1], _00015_,
               _02961_
power, ir      the parasitics do not fit the layout (instance
               scan_out\\[0\\]_buffer:Y not found)
lvs            wells: 286 n-wells reach no tap (fill every row):
               87.426,117.45 um and 285 more
record         runs/signoff.csv has no row for bgs_slice
=============  ===========================================================

The causes and fixes were these.

- Clock slew. The SRAM clock pins had been hung on the nearest register leaf
  after the tree was built, and two SRAMs (25 fF each) on one leaf slowed
  its edge for every register on it. Each SRAM now gets a leaf buffer of its
  own, a copy of the nearest register leaf's buffer on the same parent net,
  so it keeps the registers' latency without loading their nets.
- Parasitics, power and IR drop. The buffers at the scan outputs were named
  ``scan_out[0]_buffer``, which the extracted parasitics wrote as a bus bit,
  so the timer could not pair their pins. They are now
  ``scan_out_0_buffer`` and ``scan_out_1_buffer``.
- Wells. Fill kept out of the half-density strips beside the SRAM pins,
  which are placement blockages, so the n-wells of the channel rows were
  cut off from the taps at the row ends. The blockages are removed before
  fill, and the stage now stops if any site of any row stays empty. A trial
  with the blockages kept stopped there, with 746 um2 of the rows empty.
- Record. The second run was made with ``--record``.

3 Second sign-off run
=====================

The second run passed every check that applies. It failed only on the
pending row of the record, which that run itself settled, and the row is
removed. Antennas are not applicable, since the kit has no antenna rules.
The figures of both runs are compared in the table below, slacks at the
corner where they are worst.

=================================  ===============  ===============
Figure                             First run        Second run
=================================  ===============  ===============
setup slack, func, SS (ps)         30.6             37.7
hold slack, func, FF (ps)          14.6             11.6
hold slack, func, SS (ps)          not read         34.5
clock pin slew at TT (ps)          131.4            32.8
port register skew, SS (ps)        not read         10.9
placed cells                       20,407           19,902
standard cell area (um2)           2,826.4          2,784.2
wire length (um)                   128,260          127,918
router and deck markers            0                0
static IR drop (% of 0.7 V)        not run          0.52 (at most 0.6)
power, workload (mW)               not run          26.6
=================================  ===============  ===============

The worst hold path at FF runs from the input port ``halo_lo_in[0]`` to its
capture register, with the input delay of 0 ps that the constraints give at
hold. The worst setup path runs from ``alpha[3]`` to
``u_vector_update.q_term[15]``.

Equivalence checking proved the synthesized, placed and routed netlists
equal to the RTL, in 7.8 s, 8.5 s and 7.3 s, with scan_en held low and the
scan outputs left out. A netlist with one AND gate changed to an OR failed
the same check.

A third whole run, on the committed flow with the GDS written without time
stamps, ended with SIGNOFF PASS (28 checks passed, six not applicable) in
14 minutes, with the same figures and the record check passing.

4 What stays unchecked
======================

- Paths through the SRAMs rest on the kit's typical-only view with a 10%
  derate, so their slacks, the power and the IR drop are estimates.
- The DRC deck ran on 36 of the die's 156 windows, and 12,245 markers of
  rules that stock blocks also break were not judged.
- The RTL check rests on 20,000 random cycles for 266 of its 9,923 compare
  points.
- The clock pins of two clock gates (``u_prepare.u_gate``, ``u_splat.u_gate``)
  see 73 ps of slew at TT in the flow's own timing. Sign-off's 60 ps limit
  covers register clock pins only, and these are not counted.

5 ECO stage
===========

The ECO stage was tried once on a scratch build, with the flow's own
extraction. It added 804 hold buffers, raised the hold slack at FF from 12.6
to 20.6 ps by that extraction and routed with no marker. It stays off,
because the slice passes without it.
