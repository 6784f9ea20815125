.. ===========================================================================
.. release_1_2.rst : release 1.2 of Kaunas-BGS
.. ===========================================================================

=========================
Kaunas-BGS release 1.2
=========================

Release 1.2 is commit 0c495f8, the first change of the released top made in
metal alone. An iteration count of 0 is now taken as 1, as a lambda of 0
already is (Kaunas-BGS interface, section 4.1). The release 1.1 levels are
rebuilt by the frozen flow and held to their checksums, the change is
derived from the patched RTL and made with seven spare cells of the top,
and the patched top is signed off by a configuration of its own,
``kaunas_bgs_eco``, with a ``[frozen]`` table against release 1.1 (the
Kaunas-BGS plan, section 10.1, and the Kaunas-BGS integration notes,
section 10.2). The slice does not change.

1 Verdicts
==========

``make signoff`` ran from an empty build folder at that commit in 37
minutes 30 seconds. The runs of the release are listed in the table below.

==================  ================================  ===============================================
Run                 Command                           Verdict
==================  ================================  ===============================================
eco-start           ``make signoff``                  the final DEF and GDS of both levels equal
                                                      those of release 1.1, byte for byte
slice-signoff-16    ``make signoff``                  SIGNOFF PASS, 30 passed, 4 not applicable
eco-signoff-2       ``make signoff``                  SIGNOFF PASS, 33 passed, 1 not applicable
own checks          ``make signoff``                  21 passed, 0 failed, 0 skipped
patched bench       ``make signoff``                  limits run fails in frame "no iterations" on
                                                      the frozen RTL and netlist, passes on the
                                                      patched ones
slice-release-3     ``signoff run --release``         SIGNOFF PASS, 30 passed, 4 not applicable
eco-release-1       ``signoff run --release``         SIGNOFF PASS, 33 passed, 1 not applicable
==================  ================================  ===============================================

Nothing was open: the pending list holds no row. The ECO's run judged
``[frozen]`` (25 of 25 items), its goals of zero cells added, removed,
resized and moved, the planted faults (23 of 23, the new spare fault
included) and the record of main figures, which its development run
``eco-signoff-1`` had written. Its levels check read the verdict of
``slice-signoff-16``. The last lines of the two runs were::

    SIGNOFF PASS bgs_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS kaunas_bgs_eco: 33 passed; not applicable: antenna

The frozen check and the goals gave::

    PASS  frozen       25 of 25 items passed
            note: layer/M2: frozen.except allows 119 changes
    figures cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 160

The release 1.1 configuration of the top was not run on the rebuilt start:
the checksums hold it to the database that ``top-signoff-10`` signed off.

The own checks (``make check-own-eco``) on the same databases gave the
figures of release 1.1 at every check, and at the top's spare check::

    passed  check-spares-kaunas_bgs: spares: PASS, kaunas_bgs: all 11 rules held; 46 groups, 552 cells,
            7 used by the patch and 545 unused, 1.88% of 29,002 placed cells, worst reach 23.3 um ...
    passed  check-flat-timing: flat_timing: PASS, worst setup 38.7 ps (func_ss), worst hold 9.4 ps (func_ff) ...
    passed  check-floorplan-built-kaunas_bgs: floorplan: PASS, kaunas_bgs final.def: all 38 rules held
    21 passed, 0 failed, 0 skipped

1.1 Release runs
----------------

The release runs judged the same build with the release bars, each into
an output folder of its own, started side by side with each other and
with the second build of section 4. The slice's took 13 minutes and the
patched top's 25. They planted every fault, the two of the checks across
the levels included, which only a release plants: the slice caught 10 of
10 and the patched top 25 of 25. Both judged the record of main figures
and passed it. Their last lines were::

    SIGNOFF PASS bgs_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS kaunas_bgs_eco: 33 passed; not applicable: antenna

2 The change
============

The RTL patch changes the configuration decoder's write of the shadow
iteration count, and the test patch brings the reference model and the
limits run's frame with a count of 0 to the new text. The patched bench
fails in that frame on the frozen RTL, which is the recorded reason for the
change (record ``eco_iterations_zero``).

The derivation (``eco/derive.py``) found one register whose next state
changed, ``u_cfg_decoder.shadow_iterations[0]``, and rectified pin A3 of
its AO32 data input, which now takes bit 8 or none of bits 9 to 15 of the
beat's value. The patch uses seven spares of groups g25 and g03 (two
NAND2, one NOR2, one AOI22 as NAND2 and three OAI22 as NOR2) and changes 26
pins. The trials that led to it are in the record of the ECO trials.

The wiring of 160 nets changed, none of them a clock net or a special net:
the 20 nets whose pins changed (7 new nets, the 8 buffered value bits that
gained a spare input, the net that pin A3 left, and the four tie nets of
the two groups) and 140 neighbours that the router moved. The wires changed
on M2 to M7 and the vias on V1 to V6; the 29 changed V1 vias also change
their landing shapes on M1, which the frozen check counts on that layer. The long nets that gained a pin, with their
routed lengths before and after, are given in the table below.

===========  =========  ==============  ==============
Net          Value bit  Release 1.1     Release 1.2
===========  =========  ==============  ==============
``net300``   8 (QN)     64.9 um         83.9 um
``net2759``  9          92.8 um         93.3 um
``net3639``  10         87.3 um         89.2 um
``net2765``  11         58.0 um         68.1 um
``net2766``  12         65.5 um         76.5 um
``net2769``  13         110.5 um        94.6 um
``net2771``  14         77.8 um         83.6 um
``net2773``  15         135.3 um        131.1 um
===========  =========  ==============  ==============

The worst setup path through the patched nets has +118.7 ps at SS and the
worst hold path +143.5 ps at FF (layout tool, ``make eco-report``), and
the match paths beside them moved by at most 5.2 ps.

3 Figures against release 1.1
=============================

The main figures of the top before and after the change are given in the
table below, from ``top-signoff-10`` and ``eco-signoff-2``.

==========================  ================  ================
Figure                      top, 1.1          top, 1.2
==========================  ================  ================
setup slack, SS             +80.9 ps          +80.9 ps
hold slack, FF              +7.6 ps           +7.6 ps
clock slew at TT            44.7 ps           44.7 ps
power, workload at TT       216.42 mW         216.42 mW
IR drop                     0.91% VSS         0.91% VSS
wire length                 437,073 um        437,247 um
placed cells                29,547            29,547
synthesized cells           23,102            21,975
==========================  ================  ================

The placed cells, their places and the fill are those of release 1.1, as
``[frozen]`` shows. The synthesized cells are those of the patched RTL's
synthesis, which is the ECO configuration's ``files.synth`` and is not
placed; the release netlist still holds the 23,102-cell synthesis behind
its layout. The slice's figures are those of release 1.1.

The release 1.1 record left the fall of the slice's placed cells from
20,931 to 19,726 untraced. The record ``slice_cell_count`` traces it to
the SRAM clock feed of release 1.1 (commits 48642e1 and 4ddce27): each SRAM
is now clocked 0 to 13 ps before the registers that write it, where
release 1.0 clocked it 8 to 18 ps after them, so the hold repair put 1,164
buffers in front of the 592 SRAM inputs instead of 2,540. That accounts
for 1,376 of the 1,505 cells; hold buffers are 1,397 of them.

4 Exact rebuild
===============

The checksums (SHA-256) of the final DEF and GDS files of the release
build are given in the table below. The first four are those of the
release 1.1 record. A second build at the release commit, in another build
folder at the same pinned thread counts (synthesis 4, layout 8), gave all
six files, byte for byte, in 12 minutes 15 seconds, and the development
build gave the same patched files.

==============================  ====================================================================
File                            SHA-256
==============================  ====================================================================
``bgs_slice/final.def``         ``6de869234c2dbf64c85dba64727e1268f4515421ffbc0c4a1f8df657f8946535``
``bgs_slice/final.gds``         ``952b48299ce31d02592fb2ad6f88cf243e0fa7c5ad243e0942eeeeecfc71743b``
``kaunas_bgs/final.def``        ``52c14d64f258f538fac48b1b1a38f72f9ff18d8e5535f3f80ff10c89c1ae54db``
``kaunas_bgs/final.gds``        ``ff9f27b301fbceb9e2854b55bf4467848deab3e87662e1246ede033c5b030324``
``kaunas_bgs_eco/final.def``    ``b826768a25abd26cbb31aae9e0c40777224bfe5710c6c8b02eea64fc1f918f1a``
``kaunas_bgs_eco/final.gds``    ``f52d0607e5b5fdcc63e728eb7b306b9a972d9f9c7e8b0ddb0c039999ca2053d4``
==============================  ====================================================================

5 Views
=======

The hand-off views of the top are written from the patched top. Its LEF
and both spare inventories equal those of release 1.1, byte for byte; the
inventory still lists the seven used spares, which the patch file names.
The three Liberty views differ from release 1.1 in the last digits of some
arcs and are committed in ``views/kaunas_bgs/``; the ECO run's rebuilt
check compared them (6 of 6).

6 Items of the change
=====================

The items of release 1.2 are given in the table below with the check or
run that holds each.

=======================================  ====================================================
Item                                     Held by
=======================================  ====================================================
frozen sources unchanged                 ``rtl/``, ``tb/``, the flow and the release 1.1
                                         configurations are those of release 1.1; the RTL
                                         and test changes are ``eco/rtl.patch`` and
                                         ``eco/tb.patch``
start rebuilt to release 1.1             ``eco-start`` in ``make signoff`` (section 4)
patched bench, frozen and patched        ``eco-bench-rtl`` and ``eco-bench-netlist`` in
                                         ``make signoff``; bench and gatesim of
                                         ``eco-signoff-2``
derived patch                            ``eco-patch``: the derived file equals
                                         ``eco/spare_patch.csv``
metal only                               ``[frozen]`` of ``eco-signoff-2``: base layers,
                                         pins, pin order, outline, ports and clock tree
                                         kept, zero cells added, removed, resized or moved,
                                         wiring changed on the 160 named nets alone
equivalence of the patched netlist       ``equiv`` and ``rtl`` of ``eco-signoff-2``
used and unused spares                   the spare check of the patched top and its fault
                                         ``check_spares_unnamed_use``
every own check on the patched top       ``check-own-eco``, 21 of 21
review findings E1 to E4                 the Kaunas-BGS design review, section 3
CI                                       ``ci-function-kaunas_bgs_eco`` and
                                         ``eco-bench-rtl``; ``make ci`` passed 12 of 12 at
                                         the release commit in a clean clone
=======================================  ====================================================

7 Not run or not shown
======================

- The DRC deck ran on 331 of the top's 1,652 windows and 36 of the slice's
  156, as the sign-off command draws them.
- The sign-off's comparison of RTL and netlist left 268 of the slice's
  9,923 compare points and 212 of the top's 26,613 to 64 random runs of
  20,000 cycles, as its notes say.
- The derivation compared 7,694 of the top's 8,479 registers on every value
  of their inputs and the other 785 on 16,384 random patterns. The sign-off's
  equivalence check of the patched netlist against the patched synthesis
  passed, so no changed register was missed.
- The SRAM has a typical-only view, so power and IR drop are estimates.
- Mutant survivors, none proved equivalent: top 0, 9, 11 and 19 and control
  101 and 108 in the patched draw, one and four in the slice's draws (record
  of mutant survivors). Survivor 11 is new: it changes only a branch that
  the change made unreachable.
- The review finding R14 in its asynchronous form has no planted fault.
- The patched netlist keeps the prepare state's branch for a working count
  of 0, which can no longer be reached; the change removes no logic.
