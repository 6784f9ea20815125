.. ===========================================================================
.. eco_trials.rst : trial patches and routes of the release 1.2 change
.. ===========================================================================

================================================
Kaunas-BGS metal-only change, trials (1.2)
================================================

The change of release 1.2 takes an iteration count of 0 as 1. These runs
derived its spare patch and routed it on the release 1.1 top, in the
development build, before the release run. Trials 1 to 3 ran on forms of
the derivation that were not committed, over commit 2a28410; trial 4 ran
the derivation of commit b654efe. They are rows ``eco-trial-1`` to
``eco-trial-4`` of the run table. Each started from the rebuilt
release 1.1 databases, whose final DEF and GDS files had the checksums of
the release 1.1 record. The timing figures are the layout tool's, on its
own extraction, at SS (setup) and FF (hold), not the sign-off's.

1 Register and pin
==================

The derivation simulated the release netlist and the patched synthesis on
every value of each register's inputs where they read at most 25
variables, and on 16,384 random patterns otherwise::

    registers compared 8479: 7694 on every value of the variables that their data inputs
    read (at most 25), 785 on 16384 random patterns
    next state changed in 1:
      u_cfg_decoder.shadow_iterations[0]

Only bit 0 of the shadow iteration count changes, as expected, since a
count of 0 written as 1 differs from the old value in that bit alone. Its
data input is the AO32 cell ``_39318_``, whose output feeds that register
alone. On its pin A3 the old cone reads bit 8 of the beat's value, and the
new function there is bit 8 or none of bits 9 to 15, which is the net
``_23847_`` of the patched synthesis (an AO21 of an AND4 and an AND3 of the
beat registers' inverted outputs). The other four pins of the AO32 keep
their nets. The groups g25 (9.2 um) and g03 (13.3 um) lie within the 25 um
reach of that cell, with four NAND-type cells (NAND2 and AOI22), four
NOR-type cells (NOR2 and OAI22) and four inverters between them.

2 Trials
========

The trials differ in which old nets may stand for the new logic's inputs.
The table below gives their figures.

=====  =====================================  ======  =====  ======  ========  ===========
Trial  Inputs taken from                      Spares  Depth  Nets    Top WNS   Top hold
                                                                     SS        FF
=====  =====================================  ======  =====  ======  ========  ===========
1      old nets equal on every pattern        7       5      160     +80.1 ps  +11.6 ps
2      old nets equal where the pin matters,  8       5      120     -148.7    +11.6 ps
       nearest first                                                 ps
3      as 2, only nets that read no other     9       7      111     +80.1 ps  +11.6 ps
       variable; a long net costs two cells
4      as 3; a long net costs half a cell     7       5      160     +80.1 ps  +11.6 ps
=====  =====================================  ======  =====  ======  ========  ===========

"Nets" counts the nets whose wiring differs from the start, those whose pins
changed included. For trials 2 and 3 it counts nets whose wiring text
differs, a few of which held the same pieces in another order; trials 1
and 4 count the pieces, as the sign-off's frozen check does. No trial left a router marker or an antenna violation,
and none moved a clock net or a special net.

Trial 1 took each input from a net that carries the value bit on every
pattern. Those are the buffered value bits of the beat, whose drivers stand
west of the centre pocket (``rebuffer2759`` at x = 206 um, for example) and
whose loads include the shadow registers' own write gates and the splat
distributor's ``input_y`` registers. They are the long nets of the review's
finding E3, but each already has a pin within 25 um of the spare that joins
it, so each gains a short branch and no wire across the channel.

Trial 2 let a net stand in wherever it agrees with the new one on the
patterns where pin A3 matters, and took the nearest. The derivation then
chose the data inputs of the neighbouring shadow bits (``_24810_`` to
``_24820_``), which carry the value bits while the solve word is written.
They also carry the write decode, so the patch brought the beat's address
bits into the cone of bit 0 through five more levels::

    Startpoint: u_cfg_decoder.beat_body[33]$_DFFE_PP_
    Endpoint: u_cfg_decoder.shadow_iterations[0]$_SDFFE_PP0P_
      remap5816/Y (NOR2x1_ASAP7_75t_R)            1024.5
      _39328_/Y (AO32x1_ASAP7_75t_R)              1124.7
      spare_g03_oai22/Y (OAI22x1_ASAP7_75t_R)     1209.7
      ...
      _39318_/Y (AO32x1_ASAP7_75t_R)              1484.0
                            -148.7   slack (VIOLATED)

From trial 3 on, an old net may stand for a new one only if it reads no
variable that the new one does not read. With a long net priced at two
cells, trial 3 took one short net and inverters where it could and needed
nine spares and seven levels. Trial 4 prices a long net within reach at
half a cell, and the derivation returns the patch of trial 1. That patch
is the one released, ``eco/spare_patch.csv``.

3 Released patch
================

The patch uses seven spares and changes 26 pins; the table below gives its
cells.

================  =====  ============  =============================================
Spare             Group  Serves as     Inputs
================  =====  ============  =============================================
spare_g03_nor2    g03    NOR2          value bits 9 and 10 (``net2759``, ``net3639``)
spare_g03_oai22   g03    NOR2          value bits 13 and 14 (``net2769``,
                                       ``net2771``), B pair on tie-high
spare_g25_oai22   g25    NOR2          value bits 12 and 15 (``net2766``,
                                       ``net2773``), B pair on tie-high
spare_g25_aoi22   g25    NAND2         the two NOR2 above, B pair on tie-low
spare_g25_nor2    g25    NOR2          value bit 11 (``net2765``) and the AOI22
spare_g03_nand2   g03    NAND2         the NOR2 of bits 9 and 10 and the NOR2 above
spare_g25_nand2   g25    NAND2         the NAND2 above and bit 8 inverted
                                       (``net300``); drives pin A3 of ``_39318_``
================  =====  ============  =============================================

The eight nets that gain a pin are the buffered value bits, whose pins
span 50 to 109 um. Their routed lengths before and after are
given in the record of release 1.2. The 140 other nets whose wires moved
are neighbours that the router moved aside; 28 of them carry the match
fields from the beat register or the splat distributor's bus registers.

The slack through the nets whose wiring changed is given in the table
below, for the released patch (``make eco-report``, trial 4).

============  =====  ===========  ===========  ===========  ===========
Nets          Count  Setup SS,    Setup SS,    Hold FF,     Hold FF,
                     release 1.1  release 1.2  release 1.1  release 1.2
============  =====  ===========  ===========  ===========  ===========
patched       20     +385.8 ps    +118.7 ps    +141.9 ps    +143.5 ps
match fields  28     +254.2 ps    +253.9 ps    +89.3 ps     +89.5 ps
other         112    +162.4 ps    +161.6 ps    +33.8 ps     +33.9 ps
============  =====  ===========  ===========  ===========  ===========

The release 1.1 column of the patched row is the worst path through those
nets before the change; the patch itself lengthens the value bits' paths
into bit 0 by up to 313.5 ps, which leaves 118.7 ps. The worst match path
moved by 5.2 ps and the worst other path by 13.8 ps. Four patched nets and
five other nets carry no timed path (the tie nets and scan or reset nets).
The clock arrivals at the registers and slices moved by at most 0.1 ps, and
no clock net's wires changed.

4 Not checked here
==================

The figures above are the layout tool's. The sign-off's timing, clocks,
routing, DRC and the ``[frozen]`` comparison of the released patch are in
the record of release 1.2. The path figures of trials 2 and 3 were not
kept, because a fault in the per-net query (it took the first path group's
path, not the worst) was found and mended before trial 4; the whole-top
figures of the table in section 2 come from the timer's worst slack and do
not depend on it.
