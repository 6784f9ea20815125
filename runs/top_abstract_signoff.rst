.. ===========================================================================
.. top_abstract_signoff.rst : slice abstract, routed top repair, second runs
.. ===========================================================================

==============================================
Slice abstract, top repair and second runs
==============================================

The first whole run of the top (``top-signoff-1``, commit 1925b8c) failed
routing, DRC, crossings and levels. This record gives the runs that
followed: a second whole run of the slice on the unchanged slice flow, two
whole runs of the top, and the routing trials between them.

1 Slice run
===========

``slice-signoff-5`` ran the whole sign-off of ``bgs_slice`` on its flow as
committed since 7ead1dd, rebuilt from an empty build folder at commit
973eb9e. It ended with SIGNOFF PASS: 28 checks passed, six were not
applicable. Its figures are those of ``slice-signoff-4``: setup +32.9 ps,
hold +14.7 ps, power 26.67 mW. Its last line was::

    SIGNOFF PASS bgs_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The slice's layout has not changed since, so the top's runs below read
this verdict and this power.

2 Top run 2
===========

Before ``top-signoff-2`` (commit d98e1ed) the top changed in three ways.

- Over each slice the top blocks every cut below V6, and on the layers
  that hold no slice pin the whole outline. A top via in the 0.5 um edge
  strip had come too near the slice's own (the V4 marker of run 1).
- The slice abstract kept its shapes as drawn within 1 um of its edges
  (``-bloat_factor 0 -edge_detail 1.0``). With the merged, grown shapes the
  router had left spacing markers at two pins of each slice.
- A new stage after routing repairs hold on the extracted wires. On the
  routed top the slices' outputs into the slicer had come out 12.4 ps short
  at FF, where the estimate on global routes gave +10.7 ps. The stage put
  in 886 hold buffers.

The run ended with SIGNOFF FAIL: 25 checks passed. Crossings, DRC and
levels passed; the pending rows of the last two failed only because nothing
was left under them. The IR check now counted each slice at the 26.67 mW of
its own run (216.2 mW in all) and found 0.51% on VDD and 0.91% on VSS, both
at ``u_slice_4``, against 1.8%. Setup was +77.7 ps and hold +9.4 ps. Two
checks failed::

    FAIL  electrical  slew/func/SS: 150 pins over; worst
          u_match_fifo.g_row[4].entry[23]$_DFF_P_/SE 0.3474 ns (at most 0.32)
    OPEN  routing     rules/Lef58EolKeepOut/M4: 396 ...
                      rules/Lef58EolKeepOut/M5: 1040 ...

- Slew. The scan enable nets of the match FIFO rows, one ``BUFx2`` driving
  23 loads over 109 um, were within the margin of 20% on the estimate after
  the clock tree and over the limit on the routed wires. The stage after
  routing now runs ``repair_design`` with the same margin on the extracted
  wires before it repairs hold.
- Routing. All 1,436 markers lay at slice pins, two at each, between the
  pin's net and the slice's obstructions. The layout tool's own checker
  found none. The markers sat at the inner end of each pin shape. The
  checker takes that end for the end of the top net's metal, and the
  slice's own wire of the same net, an obstruction in the abstract, lies
  inside its keep-out (48 nm ahead, 24.25 nm to each side on M4 and M5).

3 Routing trials
================

Each trial built the top, and where it said so the slice, in a build
folder of its own, and ran ``signoff run --only routing`` on the result with
its own output folder. The trials are listed in the table below.

=====  ==============================================  =====================================
Trial  Change                                          Result
=====  ==============================================  =====================================
x1     abstract with every used layer blocked over     1,728 router markers at the top; not
       the slice (``-bloat_occupied_layers``)          checked further
x2     slice pins 0.3 um long, abstract as in run 2    routing FAIL, 1,442 markers, now at
                                                       the inner end of the longer pins
x5     slice pins 0.3 um long and five tracks wide     1,872 rectangles-only markers where
       (0.12 um), four tracks apart                    thin top wires join the wide pins
x6     abstract of every drawn shape, each pin given   routing ERROR: a tile of the checker
       the shapes of its net that touch it on its      had not finished after 30 minutes
       layer (``abstract_pins.py``)                    (698,000 shapes in each slice)
x7     as x6, with the shapes that lie wholly deeper   routing PASS, no marker
       than 1 um inside the outline left out
=====  ==============================================  =====================================

A trial with the 0.3 um pins, their neighbouring tracks and the pin layer
to 0.4 um depth blocked in the slice left 4,244 markers in the slice's own
route and was dropped. Trial x7 became the flow at commit 9c8175f. The top
blocks every layer up to M6 over the slices but for the 0.5 um strip on the
pin layers, so the shapes left out of the abstract are under the top's own
obstruction; the slice's full layout stays in the GDS that DRC and LVS
read.

4 Top run 3
===========

``top-signoff-3`` ran at commit 9c8175f. It ended with SIGNOFF FAIL: 26
checks passed. Routing passed with no marker, and electrical passed after
the repair of slew on the routed wires (2,302 buffers in 2,257 nets, and 23
hold buffers). Setup was +39.7 ps and hold +9.6 ps. Routing and levels
failed only because their pending rows had nothing left under them. DRC
found one marker in its 331 windows::

    OPEN  drc  rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as
               M1 along the direction perpendicular to the M1 length' at
               (326.31, 109.22) in kaunas_bgs; stock blocks have none

At that place the router had drawn an M1 wire of net ``_21939_`` along a
cell's M1 pin, from y = 109.161 to 109.233 um, over the cell's V0. The top
had routed from M1 up, while the slice routes from M2. The top now routes
from M2 as well, and reaches M1 pins through V1 only; its routed database
holds no M1 wire or patch (244 M1 patches before), and the router leaves no
marker.

5 Top run 4
===========

``top-signoff-4`` ran at commit ec88d8f, on the top routed from M2 and with
the pending list cleared of the top's rows. It ended with SIGNOFF PASS: 29
checks passed, and frozen, antenna, rebuilt, faults and record had nothing
to judge. Its figures are given in the table below.

=================================  ==========================================
Figure                             Value
=================================  ==========================================
setup slack, SS                    +39.4 ps, ``u_slicer.weight_x5[1]`` to
                                   ``u_slicer.edge_value[0][15]``
hold slack                         +9.3 ps
power, workload run at TT          216.2 mW, 213.3 of it in the slices
static IR drop, bump to cell       0.51% VDD, 0.91% VSS (limit 1.8%)
router markers                     0
DRC                                no marker outside the 15 rules that stock
                                   blocks break too, in 331 of 1,652 windows
mutants                            26 of 30, 18 of 20 (control)
coverage, lines and branches       99.8%, 99.6%
placed cell area                   5,738 um2
wire length                        444,460 um
=================================  ==========================================

The lines of the report for the layout and timing checks and the verdict
were these::

    PASS  crossings    9 of 9 items passed, 64 s
    PASS  electrical   13 of 13 items passed, 117 s
    PASS  slack        36 of 36 items passed, 119 s
    PASS  lvs          7 of 7 items passed, 344 s
    PASS  power        4 of 4 items passed, 629 s
    PASS  routing      6 of 6 items passed, 657 s
    PASS  ir           2 of 2 items passed, 851 s
    PASS  drc          3 of 3 items passed, 1132 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS kaunas_bgs: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The deck ran on 331 of the die's 1,652 windows, as the command chooses
them; the other windows were not checked in this run.

6 Own checks on run 4
=====================

``make check-own`` ran at commit ec88d8f on the routed databases and the
outputs of ``slice-signoff-5`` and ``top-signoff-4``. All 14 checks passed:

- flat timing of the whole engine, four scenes: worst setup +16.0 ps
  (``func`` at SS, inside the slicer), worst hold +9.7 ps (FF, from
  ``s_match_tdata[23]`` into the match FIFO);
- IR drop of each slice instance on the joined grids: worst ``u_slice_3``
  on VDD at 1.13% of 2.4% (the grid note gives the table);
- port skew: SRAM clock pins within 3.6% of the period of the slice's
  register mean, and the slices' flops within 2.0% at the top;
- SLVT share: 16.1% of the slice's cells and 9.7% of the top's;
- scan shift through the slice's two chains and the engine's 19 (the 16
  slice chains and the top's three), and the four-state reset simulation on
  the RTL, synthesized and routed netlists of both levels.

The flat setup figure is 23 ps below the top's own run, whose slack check
reads the slices through their timing views; the worst flat path lies in
the top's slicer and meets the clock.
