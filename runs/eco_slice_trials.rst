.. ===========================================================================
.. eco_slice_trials.rst : trials of the release 1.3 slice change
.. ===========================================================================

=======================================
Release 1.3, trials of the slice change
=======================================

Release 1.3 rounds the slice's reciprocal code to nearest (Kaunas-BGS
interface, section 5.3). It was planned as a metal-only change of the
release 1.1 slice, on M2 to M4 and with no other net moved. The trials
below were made on 2026-12-23 on the development build, whose release 1.1
slice and release 1.2 top held the checksums of their release records. They
show that the change needs base layers, and that its changed nets can be
routed with every other net held.

1 Spare-cell derivation
=======================

The derivation of release 1.2 (``eco/derive.py``) ran on the slice's
release 1.1 routed netlist and the patched slice synthesis (run
slice-eco-derive-1, ``make eco-slice-patch``). Its first run did not end
within 30 minutes. The mapper searched every split of each and/or node, and
the slice's code table, which synthesis had flattened together with the
fraction selection, gave nodes of twenty and more members. Nodes of more
than ten members are now split in halves. The release 1.2 patch derived
with the changed script is unchanged (``make eco-patch``), and the run then
took 44 s. Its result is given below::

    registers compared 3075: 2571 on every value of the variables that their data inputs
    read (at most 25), 504 on 16384 random patterns
    next state changed in 3:
      u_prepare.stage2_mu[0]
      u_prepare.stage2_mu[1]
      u_prepare.stage2_mu[2]
    ERROR u_prepare.stage2_mu[0]: the new logic could not be expressed over the release
    netlist's nets with the spares within reach; the change needs base layers

Bit 3 of the code does not change. The release netlist holds no net for the
four fraction bits, so the new function of each bit has to be built from
the eleven ``stage1_diagonal`` bits. The counts of the cheapest cover, from
a run that printed every option, are given in the table below.

=====================  ========================  ==============================
Reach                  Needed                    Held by the groups in reach
=====================  ========================  ==============================
25 um, bit 0           41 NAND2, 27 NOR2,        12 NAND2 kind, 12 NOR2 kind,
                       depth 11                  12 INV (g07 g13 g14 g12 g23 g10)
200 um, bit 0          41 NAND2, 27 NOR2         50, 50 and 50 (every group)
200 um, bit 1          14 NAND2, 18 NOR2         9 NAND2 kind left after bit 0
=====================  ========================  ==============================

The change therefore cannot be made with the slice's spare cells, even with
every group of the slice allowed, and it is a base-layer change (Kaunas-BGS
integration notes, section 10.3). ``make eco-slice-patch`` now expects that
stop of the derivation, takes its list of changed registers, and derives the
base-layer patch ``eco/slice_patch.csv`` with ``eco/slice_cone.py``: the
patched synthesis's cone of the three registers, 45 cells added, and the 17
cells of the old cone that fed those registers alone removed.

2 Route of the changed nets
===========================

The two trials of the route are compared in the table below. Both placed
the 45 new cells with every other cell locked (at most 3.3 um from their
targets) and put the fill back.

==========================  ================================  ================================
Item                        slice-eco-trial-1                 slice-eco-trial-2
==========================  ================================  ================================
route                       incremental global route and      scratch session from the DEF,
                            detailed route of the database,   20,809 nets held as special
                            as release 1.2                    wires, 68 nets routed on M2 to M4
router markers              0                                 0 after the route (19, 6, 2, 1,
                                                              1, 0 over its passes), 0 in the
                                                              check of the spliced database
nets that differ from       90: the 85 of the patch and 5     85: the 68 routed and the 17
release 1.1                 neighbours (``_02816_``,          removed with their cells, no
                            ``_13453_``, ``_14995_``,         neighbour
                            ``_15022_``, ``net1313``)
layers of the changed       M1 to M6                          M1 to M4, and M5 and V4 by the
wiring                                                        removal of ``_02563_``'s old wires
setup and hold (layout      +34.2 and +15.0 ps                +34.2 and +15.0 ps
tool, whole slice)
==========================  ================================  ================================

The first trial ran an earlier form of ``eco/slice_base.tcl`` that routed
the changed nets in the same session, as the release 1.2 stage does. The
second is the committed stage. Its detailed route took 1.3 s.

The net ``_02563_`` (``stage1_diagonal[6]``) had one M5 wire and two V4
vias in release 1.1. It loses a pin of a removed cell, so its wiring is
routed again on M2 to M4, and those shapes are removed. No shape is added on
M5 or V4, which the allowance ``eco/slice_allowance.toml`` states and the
comparison holds. The fill of the rows of the new cells changed (63 fill
cells removed, 42 added and 11 renamed or moved), which the allowance names
by pattern.

The first build of the views gave an abstract that differed from release
1.1's in the order of its pins. The DEF writer puts the supply pins first,
a reader builds the pins in file order, and the abstract lists them in the
database's order. ``eco/splice.py`` now moves the supply pins to the end of
the spliced DEF, and the abstract equals release 1.1's byte for byte.

3 Slack
=======

Both slices were extracted and timed alone by the layout tool (``make
eco-slice-report``). The results are given in the table below.

==================================  ============  ============  ============  ============
Paths                               Setup SS 1.1  Setup SS 1.3  Hold FF 1.1   Hold FF 1.3
==================================  ============  ============  ============  ============
into the changed code registers     +374.1 ps     +319.9 ps     +69.4 ps      +90.1 ps
from the control and splat inputs   +148.5 ps     +148.5 ps     +18.5 ps      +18.5 ps
to the splat and result outputs     +183.0 ps     +183.0 ps     +31.9 ps      +31.9 ps
from the halo inputs                +163.9 ps     +163.9 ps     +15.0 ps      +15.0 ps
to the halo outputs                 +192.1 ps     +192.1 ps     +30.0 ps      +30.0 ps
whole slice                         +34.2 ps      +34.2 ps      +15.0 ps      +15.0 ps
==================================  ============  ============  ============  ============

The development sign-off of the changed slice (slice-eco-record-1) gave
setup +39.3 ps and hold +16.5 ps, the figures of release 1.1's run
slice-signoff-16.

4 Development sign-off runs
===========================

``signoff run --record`` on the development build wrote the record rows of
both new configurations, which were committed before the release. Neither
run judged its record.

======================  ==============================================================
Run                     Verdict
======================  ==============================================================
slice-eco-record-1      SIGNOFF PASS, 31 passed (frozen 24 of 24, goals 6 of 6,
                        faults 15 of 15); not applicable: antenna, levels, record
top-eco-slice-record-1  SIGNOFF PASS, 32 passed (frozen 25 of 25, levels 1 of 1,
                        faults 10 of 10); not applicable: antenna, record
======================  ==============================================================

The frozen check of the slice gave these figures::

    cells_added 45, cells_removed 17, cells_resized 0, cells_moved 0, nets_rerouted 85

The 21 own checks on the release 1.3 build (``make check-own-eco-slice``)
all passed. The first run of them failed the slice's floorplan check on two
channel blockages, which the slice's route removes before the fill in every
release. The check now reads the release 1.1 slice's placed stage, whose
floorplan the change keeps.

5 DRC windows
=============

The sign-off DRC deck draws 36 of the slice's 156 windows of about 10 um.
The changed wiring lies at x 72.2 to 80.4 um and y 15.6 to 22.3 um, and the
new cells at x 73.3 to 77.5 um and y 16.7 to 20.3 um, in four windows
(``eco/drc_windows.py`` on the drawn windows and the patched DEF).
slice-eco-record-1 drew three of them and left out the window at x 65.4 to
76.0 um and y 9.1 to 20.0 um. A further draw (slice-eco-drc-seed2,
``signoff run signoff/bgs_slice_eco.toml --only drc --seed 2``) drew all
four, and its drc check passed.

6 Not done
==========

A net that gains a pin keeps its wiring only where the tools allow. The
router routes a net whole, and each of the eleven input nets of the new
cone also loses pins of removed cells, so their wiring was replaced, on M2
to M4.
