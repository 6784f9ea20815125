.. ===========================================================================
.. design_review.rst : review findings of the Kaunas-BGS plan
.. ===========================================================================

==========================
Kaunas-BGS design review
==========================

The plan of Kaunas-BGS was reviewed before design work began. Each finding
is a fault shown by a concrete case worked through the plan, and the plan or
the Kaunas-BGS interface was changed as the fix column says. Findings R1 to
R9 came from the review of the first plan, and R10 to R16 were found in the
revised plan. R17 to R22 were found later, in the RTL, the testbench runs, the
sign-off checks and the first placement of the top, and were fixed in the
design and in the documents. A serious fault breaks a requirement or loses
data. A moderate fault gives a wrong rule or figure without that effect.
Serious findings that a simulation can show have planted faults, each a
patch that undoes the fix. The faults check of the sign-off applies each one
to a copy of the project, and the testbench run named in the last column
must then fail. The asynchronous form of R14 cannot be shown in a zero-delay
simulation and has no planted fault, as its row says. Its stream-side form,
the stream reset reaching the FIFO write enables through the gated
handshake outputs, was found after release 3.0 and is repaired in every
engine (Kaunas-BGS plan, section 13). The crossings check reports it on the
RTL before the repair, and the planted fault ``repair_write_async_gate``
undoes the repair.

1 Findings
==========

The findings are listed in the table below. The last column names the
testbench run, sign-off check or script that covers each one.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Slicer rate. A cache of one grid cell, filled at two values a slice a
       cycle, needs a new 32-value column every second pixel of a 64-pixel
       row. The bus is then fully used and the next column cannot land while
       the cell is still read, so a 64 x 64 map slices at about 0.66 pixel a
       cycle (6,200 cycles for 4,096 pixels).
     - serious
     - A ring of columns fetched ahead in raster order. ``res_*`` is 64 bits
       wide, so a slice returns the four values of a column in one read.
       Maps are 64 to 512 pixels wide. Plan, section 4.2.
     - ``test=workload``, which fails above 1.02 cycles a pixel, as every
       run does for a 64 x 64 frame at the steps of the formula with
       neither stream held, and ``test=wide``; goal
       ``slice_cycles_per_pixel``; fault ``review_R1_slicer_rate``
       (5.38 cycles a pixel)
   * - R2
     - Jacobi reciprocal. The vertex word held 1/w, but the preconditioner
       needs 1/(w + lambda deg). Most vertices get no match, so w = 0 gives
       a division by zero, and with z = 0 there the holes are never filled.
     - serious
     - The 8-bit code holds the reciprocal of w + lambda deg, computed in
       prepare from w, lambda and the neighbours that exist. Interface,
       section 5.3.
     - ``test=sparse``; fault ``review_R2_jacobi_reciprocal``
   * - R3
     - Splat overflow. An 8-bit w and a 16-bit r clip after two or three
       matches (four matches of confidence 200 give 800 on the 64 x 64 run,
       and about 270 matches reach one vertex at 512 x 512). The ratio r / w
       then gives a wrong disparity.
     - serious
     - Splats accumulate 24-bit and 40-bit sums over the whole word, and
       prepare turns them into w and r with the mean disparity kept.
       Interface, sections 5.2 and 5.3.
     - ``test=pileup``; fault ``review_R3_splat_overflow``
   * - R4
     - Handshakes in reset. With synchronous resets and one synchronizer a
       domain, ``tready`` stayed high for two or three stream edges after
       ``rst_core_n`` fell, so beats were taken by an engine in reset. After
       ``rst_stream_n`` alone the core popped stale FIFO entries for a few
       cycles.
     - serious
     - Reset synchronizers assert asynchronously, the handshake outputs are
       gated by the reset state, and a stream reset also clears the core
       sides of the FIFOs. R12 to R14 refine this. Plan, section 5.2.
     - ``test=stream_reset`` and ``test=core_reset`` with their assertions,
       and the four-state reset simulation; fault
       ``review_R4_tready_in_reset``
   * - R5
     - Framing after a core reset. The FIFOs were emptied and
       ``m_depth_tvalid`` fell without a handshake while the interface was
       not in reset. The fabric then resumed in mid-frame, and all later
       frames were misaligned.
     - serious
     - A pending depth beat is kept until taken, a cut packet is closed by a
       ``tlast`` beat flagged by ``m_depth_tuser``, and the inputs are
       resynchronized to frame boundaries, by the rule of R11. Interface,
       section 2.2.
     - ``test=slice_reset``; fault ``review_R5_depth_abort``
   * - R6
     - Configuration during a solve. A decoder without state read the
       configuration words of the next frame from the match FIFO during the
       current solve, so the current frame ran with the next iteration count
       and map size.
     - moderate
     - Shadow registers, copied to the working set when a frame starts. The
       match stream is not read from the end of matches until the last
       depth beat of the frame. Plan, section 4.3.
     - ``test=frames``
   * - R7
     - IR budget gap. The slice sign-off fed its M6 straps everywhere and the
       top stopped at the M7 landings, so the drop along M6 between landings
       (about 0.9% at a 40 um landing pitch over the macros) fell in neither
       share.
     - serious
     - M7 straps at a fixed pitch of at most 20 um over each slice (10.8 um
       as built), the same under R0 and R180. The slice sign-off takes the
       landing points as sources, and a script computes the drop of each
       slice instance on the joined grids. Plan, section 8.3.
     - slice sign-off ``ir`` with landing-point sources, the per-instance IR
       script, and the grid note. No simulation can show a drop in the
       grid, so the planted fault ``check_ir_slices`` of the IR script
       covers it.
   * - R8
     - Macro pin side. The plan put the SRAM pins on a short side, but the
       LEF has all 139 on the 42 um west side. That side sets the channel
       width, the access tracks and the room for hold buffers.
     - moderate
     - Macros in facing R0 and MY pairs around vertical channels of 18 um.
       Plan, section 7.1.
     - floorplan check script in CI (orientation, pins facing their channel)
   * - R9
     - Sizing rule. The choice between six and eight slices compared
       synthesized cells with a placed-cell target, and left out about 2,960
       SRAM hold buffers a slice (11% at the top level).
     - moderate
     - The choice is made on placed cells after the first placement, plus the
       hold-buffer allowance. The crossover is 29,714 cells a slice. Plan,
       section 1.2.
     - cell counts of the first synthesis and placement in the run table,
       with the decision
   * - R10
     - Slicer ring depth. A column read takes about 6 to 8 cycles there and
       back, but with a ring of four columns on a 64-pixel map, a column
       fetched when a slot frees is needed 4 cycles later. Slicing then
       stalls on every second column.
     - serious
     - A ring of 8 columns fetched ahead, sized from a round trip of 10 cycles
       by the rule of R18. The slicer RTL records the size it uses. Plan,
       section 4.2.
     - the slicing rate in ``test=workload``, as at R1; fault
       ``review_R10_ring_depth`` (1.84 cycles a pixel)
   * - R11
     - Pairing after a core reset. The guide FIFO holds the first beats of
       guide N, and all matches of frame N have been taken. A core reset then
       made the match input discard through the ``tlast`` of packet N + 1
       and the guide input only through the end of N, so matches and guide
       stayed one frame apart for good. A reset between frames, or a power-up
       that released the core last, discarded a whole frame and hung the
       host.
     - serious
     - Packet numbers for each input in the stream domain, cleared by the
       stream reset. After a core reset both inputs discard through the
       latest packet begun on either, and nothing beyond it. Interface,
       section 6.3, and plan, section 5.4.
     - ``test=slice_reset`` and ``test=core_reset``; fault
       ``review_R11_packet_pairing``
   * - R12
     - One-sided FIFO clear. With both pointers of a FIFO at 5, a core reset
       set the write pointer to 0 and left the other side at 5, which then
       saw 27 entries. On its way from 5 to 0 the Gray pointer also changes
       in three bits, which a synchronizer cannot carry reliably.
     - serious
     - Both sides are cleared while the ports are closed, through a request
       and acknowledge between the domains, and neither side is released
       until both are cleared. A pending depth beat is held in its port
       register. Plan, section 5.3.
     - ``test=core_reset``, with the reset taken while the pointers are away
       from 0; fault ``review_R12_fifo_clear``
   * - R13
     - ``tready`` at a core reset. The core reset dropped ``tready``
       asynchronously to the running ``clk_stream``, so the fabric could
       complete a transfer at an edge where the FIFO write enable did not,
       and a beat (a ``tlast``) was lost.
     - serious
     - The reset request is synchronized into ``clk_stream``, and ``tready``
       and the FIFO write enables follow the same stream registers. Plan,
       section 5.2.
     - ``test=core_reset`` and its assertions; fault
       ``review_R13_tready_request``
   * - R14
     - Stream reset in the core. Asserted asynchronously into core registers
       with synchronous resets, the stream reset reached some registers a
       cycle before others. The decoder could then read a stale FIFO slot
       for one cycle and overwrite the kept configuration (a lambda of 8
       replaced by an old word that set 2).
     - serious
     - The core side of the stream reset asserts at a ``clk_core`` edge, and
       no FIFO slot is read during the clear. Plan, sections 5.2 and 5.3.
     - ``test=stream_reset``, which resets the stream while the decoder
       reads a header, with a superseded lambda of 2 in FIFO row 0, and
       accepts only the kept lambda of 8 or the header's 20; fault
       ``review_R14_fifo_ahead``; the crossing check, which was not tried
       on the asynchronous form. An asynchronous core-side
       assertion has no planted fault, because a zero-delay simulation still
       gives every register the same edge and every run passes with it.
   * - R15
     - Frame start. The point where new configuration applies was not
       defined, so configuration for 128 x 128 followed by its matches could
       be taken as 64 x 64.
     - serious
     - A frame starts at its first match or end-of-matches beat. The shadow
       registers are copied before that beat is processed, and later words
       apply to the next frame. Interface, section 4.2, and plan,
       section 4.3.
     - ``test=frames``; fault ``review_R15_frame_start``
   * - R16
     - Bank count. The plan said that passes A and B read seven banks, but
       one of the two z neighbours is always in the adjacent slice, so they
       read six.
     - moderate
     - None needed in the design, because bank(t) + 4 stays free either way.
       The count is corrected in the plan, section 3.1.
     - the bank schedule enumeration (plan, section 3.2), which counts the
       banks read
   * - R17
     - Column read after pass C. Pass C answered 2 cycles after its last read
       and wrote p back 6 cycles after the read, and only the next command
       waited for the last write-back. A column read sent in the cycle after
       the last pass C response reached the banks in the same cycle as the
       write-back of the vertex read one cycle before the last, and where
       both needed one bank the column returned a wrong word.
     - serious
     - Pass C answers 4 cycles after its last read. Every command answers no
       earlier than 3 cycles before its last write-back reaches its bank,
       so nothing sent after a response meets one. Interface, section 7.1,
       and plan, section 3.2.
     - the command sequencing of the slice in every bench run, each of which
       ends its last pass C with column reads; fault
       ``review_R17_pass_c_response``
   * - R18
     - Ring size rule. The rule D >= 2 + R / 2 of R10 counted the refill
       within a row only and gave 7 columns for R = 10. At the end of a
       64-pixel row column 30 serves four pixels, and its slot is needed for
       column D - 2 of the next row 2D - 5 cycles after it frees, 9 cycles
       with seven columns, while the column arrives R + 1 = 11 cycles after.
       By count, slicing then waits 2 cycles at each of the 63 row ends of a
       64 x 64 map, about 4,242 cycles in place of 4,116, past the 4,178
       that 1.02 allows.
     - serious
     - 2D - 5 >= R + 1, which gives D = 8. Plan, section 4.2.
     - the slicing rate in ``test=workload`` (1.005 cycles a pixel), as at
       R1; fault ``review_R18_ring_size`` (4,179 cycles, 1.0203 cycles a
       pixel, against the 4,177.9 that 1.02 allows)
   * - R19
     - Depth packing. The slicer wrote each depth pixel into the packing
       register at a lane chosen by the pixel count. The simulators read it
       as intended, but the mutant analysis of the sign-off read the write as
       losing pixels 1 and 2 of every beat, so its baseline run failed and no
       mutant could be judged.
     - moderate
     - Each pixel is shifted into the packing register, which needs no lane
       decode and reads the same in every tool.
     - the mutant baseline of the sign-off bench check, which passes since
       the fix (run record of the first mutant and coverage runs)
   * - R20
     - Decoder placement. The plan put the configuration decoder in the
       north-west pocket under the stream pins, but its configuration
       registers feed the arithmetic of the splat distributor in the centre
       pocket directly. After placement that path missed 1 GHz by 317 ps
       (TNS -4.2 ns).
     - serious
     - The decoder stands in the centre pocket beside its consumers, and the
       registered read port of the match FIFO spans the distance. The worst
       slack became -33 ps (TNS -0.2 ns). Plan, section 7.2.
     - slow-corner slack of the top placement stage. It is a finding of
       layout and timing, which no simulation can show.
   * - R21
     - Slicing rate at large steps. The interface promised 1.02 cycles a
       pixel for any step, but a step above the formula makes the pixel
       cross a cell every pixel, and the slicer waits for columns. At an
       x step of 0xFFFF a 64 x 512 map slices in 38,932 cycles, about
       1.19 cycles a pixel.
     - moderate
     - The interface limits the 1.02 figure to steps from the formula and
       says that a larger step stalls slicing. Interface, section 4.3, and
       plan, section 4.2.
     - ``test=limits``
   * - R22
     - Core reset between frames. The interface said that a core reset
       between frames discards nothing. With frame N taken on both inputs
       and the first beats of guide N + 1 taken before any match of N + 1, a
       core reset made N + 1 the latest packet begun. The match input then
       discarded all of match packet N + 1 and the guide input the rest of
       guide N + 1, so that frame was lost on both inputs.
     - moderate
     - None needed in the design, because the inputs stay paired. The
       interface now says that the frame is discarded on both inputs.
       Interface, section 6.3, plan, section 5.4, and the integration notes.
     - ``test=core_reset`` (the guide-ahead frame)

2 Release 1.1
=============

Release 1.1 adds spare cells at both levels (Kaunas-BGS integration notes,
section 10) and a slice abstract that protects the slice without help from
the top (the same notes, section 7.1). The first form of its plan was
reviewed before the flow was changed, and the five serious findings below
were fixed in the plan. All five are covered in the sign-off and own-check
runs of release 1.1 (commit a48d692). Each row names the
sign-off check, own check or planted fault that covers it. The own checks
and their faults are described in the own checks' README, sections 6 to 8.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Spare flip-flops with tied clocks. The floorplan check counts every
       plain flip-flop as a register without scan and fails. The sign-off
       ``constrained`` check finds registers without a clock. An ECO that
       later wires a spare's clock to the nearest leaf at the top lands on
       a slice trunk, which is balanced a whole slice latency early.
     - serious
     - Each spare flip-flop is on the level's ``clk_core`` before the clock
       tree is built, so the tree builder balances it with the registers.
       Its data input is tied and its output open. The floorplan check
       exempts exactly the names of the spare inventory.
     - sign-off ``constrained`` and ``clocks`` at both levels; floorplan
       check (spare flip-flops exempted by name); spare check, clocked
       flip-flops rule, and its faults ``check_spares_inventory`` and
       ``check_spares_tie``
   * - S2
     - Reach at the top. Port buffers and the clock stem on the north edge
       and the west trunk stand about 130 um from the row channel and both
       pockets, so a 25 um reach over every cell fails.
     - serious
     - Sites are chosen from the core, the blockages and the placed logic,
       so groups also stand along the north edge and at the north ends of
       the vertical channels. Port pins count as logic, since their repair
       and hold buffers come later. The rule covers logic cells, clock tree
       cells aside, and the check says how many it left out.
     - spare check, reach rule, at both levels
   * - S3
     - An abstract cut back only at the signal pins covers the slice's M6
       supply straps, where the top lands its V6 vias. The vias are then
       dropped (``macros`` and ``ir`` fail) or stand inside the obstruction
       (routing shorts).
     - serious
     - The M6 obstruction opens around each supply strap by the M6 spacing.
       The view check exempts supply pin shapes from its obstruction rule.
     - top ``macros``, ``grid``, ``ir`` and ``routing``; view check
   * - S4
     - A solid obstruction behind each pin brought back the end-of-line
       keep-out markers in earlier trials (1,728 and 1,436 markers). The
       passing abstract relied on the top's own blockage, which also covered
       V1 to V5.
     - serious
     - The abstract carries what the top blocked: the whole outline on the
       layers without signal pins and on V1 to V5, the outline inset by
       0.5 um on the pin layers, and the drawn shapes of the 1 um edge
       band. The top no longer blocks anything over the slices.
     - top ``routing`` and ``drc``
   * - S5
     - The top's routing and DRC do not judge the abstract. Routing reads
       the slice as its abstract, DRC samples windows and LVS traces the
       slices only to their pins, so an opening that exposes slice metal
       passes and ships in the hand-off LEF.
     - serious
     - An own check holds every drawn shape of the slice's final layout
       that is not a pin under an obstruction of the abstract on its layer.
       The integration notes say which checks cover the abstract.
     - abstract check, and its fault ``check_abstract``

3 Release 1.2
=============

Release 1.2 changes the released top in metal alone: an iteration count of
0 is taken as 1 (Kaunas-BGS interface, section 4.1). The first form of its
plan was reviewed before the change was made, and the four serious findings
below were fixed in the plan. Each row names the sign-off check, own check,
run or planted fault that covers it. The runs are described in the record of
release 1.2 and in the record of the ECO trials.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The first form edited ``rtl/``, ``tb/`` and the top's sign-off
       configuration in place and committed a netlist or database of release
       1.1 as the start. ``make`` could then no longer rebuild release 1.1,
       and the slice's sign-off, whose bench reads the top's RTL and
       testbench, would have changed with the top.
     - serious
     - The frozen sources stay as they are. ``eco/`` holds the RTL patch,
       the test patch and the ECO scripts, ``make`` applies both patches to
       a copy in the ECO's build folder, and the change is judged by a
       configuration of its own, ``kaunas_bgs_eco``, with the top's locked
       limits, a ``[frozen]`` table and goals of its own. No netlist or
       database is committed.
     - sign-off of ``kaunas_bgs_eco``; the checksum stop of the ECO stage
       (``eco-start``), which holds the rebuilt release 1.1 layouts to their
       signed-off files; CI steps ``ci-function-kaunas_bgs_eco`` and
       ``eco-bench-rtl``
   * - E2
     - The rebuilt start and the signed-off top were the same file,
       ``build/kaunas_bgs/final.def``. Either the sign-off judged the
       unpatched top, and ``equiv`` against the new synthesis failed, or
       ``[frozen]`` compared the patched layout with itself and showed
       nothing.
     - serious
     - The start keeps its name and folder and is checked by its checksum.
       The ECO writes its databases, netlist, GDS, extraction and views in
       ``build/kaunas_bgs_eco/``, which the ECO configuration, the GDS
       merge, the hand-off, the own checks and the planted faults read.
     - ``[frozen]`` figures of the ECO sign-off (nets rerouted above zero,
       no cell added, removed, resized or moved); ``eco-start``; the own
       checks of release 1.2 (``check-own-eco``)
   * - E3
     - The new logic needs the value bits of the decoded beat, whose
       registers stand in the north-west pocket and whose nets cross the row
       channel into the centre pocket and also carry the match fields. A
       patch typed from the synthesized netlist names nets that the routed
       netlist does not have, and a patch that adds far pins to those nets
       reroutes them across the channel and breaks the 25 um reach.
     - serious
     - The patch is derived against the rebuilt routed netlist, its inputs
       are taken where the nets already reach the shadow registers, every
       spare joins nets within 25 um, and each long net that gains a pin is
       listed with its rerouted length. A trial route comes first, with the
       router markers and the slack of the patched paths and of the match
       paths beside them.
     - record of the ECO trials; ECO sign-off ``slack``, ``routing`` and
       ``drc``; spare check of the patched top
   * - E4
     - The router moves the wires of neighbouring nets and of clock nets,
       whatever their wire type, so a ``[frozen]`` layer list cut to the
       patch's own layers fails. Keeping ``clock_tree`` covers the tree's
       cells, places and sinks, not its wires.
     - serious
     - ``[frozen]`` holds every metal and via layer, the signal layers M2
       to M7 and V1 to V6 among them, and names as its only exceptions the
       nets whose wiring changed, which the build writes from the patched
       DEF and which must hold no clock net. The clock arrival and slew are
       compared with release 1.1.
     - ECO sign-off ``frozen`` and ``clocks``; the list of rerouted nets
       (``eco`` target); record of release 1.2

Three minor points were fixed with them. An OAI22 serves as a NOR2 only
after its second input pair moves from the group's tie-low to its tie-high,
which the patch file lists as pin changes. ``dont_touch`` is cleared on the
used spares alone, which the spare check judges. The released final DEF
already holds the fillers, so the ECO neither removes nor inserts them, and
``[frozen]`` keeps ``base_layers`` with the goals of zero cells added,
removed, resized and moved.

4 Release 1.3
=============

Release 1.3 rounds the slice's reciprocal code to nearest (Kaunas-BGS
interface, section 5.3). It was planned as a metal-only change inside the
slice, made on as few masks as the patch allows and with no other net
moved, so that one new slice layout serves all eight instances under the
release 1.2 top. The first form of that plan was reviewed before the change
was made, and the five serious findings below were fixed in the plan. The
trial later showed that the change needs base layers, as the paragraph after
the table says. The fixes apply to the base-layer patch unchanged, because
its changed nets are routed, compared and judged as the plan states. Each
row names the sign-off check, run or planted fault that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - The release ``make signoff`` was to write the record rows of the two
       new configurations. A run with ``--record`` writes its rows without
       judging them and changes ``runs/signoff.csv`` after the release
       commit, and the ``--release`` run that follows compares the build
       with its own figures. ``kaunas_bgs_eco_slice`` had no row, so its
       record check could not run and none of its runs could pass.
     - serious
     - Development runs with ``--record`` write the rows of both new
       configurations, which are committed before the release. The release
       runs judge them.
     - record check of ``bgs_slice_eco`` and ``kaunas_bgs_eco_slice`` in
       the release runs slice-eco-release-1 and
       top-eco-slice-release-1
   * - H2
     - A frame in which a vertex takes each changed code shows nothing by
       itself. An empty vertex on a face has D = 80 and f = 4, a changed
       code, but r = 0 gives z = 0 with either table. A small r loses the
       difference in the shift, and with one iteration only the z of
       prepare reaches x. A patch that is wrong at such a code passes the
       bench, and ``equiv`` and ``rtl`` compare the layout only with the
       patched RTL.
     - serious
     - Six planted faults, one for each changed code, each the patched RTL
       with that code alone at its release 1.2 value, which the patched
       bench must fail. A code that no frame shows gets a frame in the test
       patch.
     - the six faults of ``bgs_slice_eco``, each caught by the run and
       frame named: ``eco_mu_f3``, ``eco_mu_f4``, ``eco_mu_f10``,
       ``eco_mu_f11``, ``eco_mu_f13`` and ``eco_mu_f15`` each stop the
       sparse run in its frame 0, "rounded codes", which the test patch
       adds (faults check of slice-eco-signoff-1 and slice-eco-release-1)
   * - H3
     - Nothing held the patch to M2 to M4 and V1 to V3. ``[frozen]``
       matches its exceptions by net name on every layer, so a patched net
       taken up to M5 or M6 passes. The goals bound only the five figures
       of ``[frozen]``, and the stage stopped only on router markers and
       antennas, which ASAP7 does not judge.
     - serious
     - The changed nets are routed with the signal layers set to M2 to M4.
       A comparison of the patched DEF with the start, net by net and layer
       by layer, stops on a changed shape of a net that the patch does not
       change and on a layer outside M1 to M4 and V1 to V3, unless the
       release names that net or layer with its reason. Its output is the
       release's list of masks.
     - the stage's comparison (``eco/mask_compare.py``, target
       ``eco-slice-compare``) and its two failing inputs, a neighbour's
       wire moved by one track (``eco_slice_moved_neighbour``) and a
       patched wire lifted to M5 (``eco_slice_lifted_wire``)
   * - H4
     - The proposed way of holding the other nets fails. FIXED wires stall
       the router and hold nothing, a route started from the database
       crashes, and the plan wrote the new wiring into the start database,
       which the release 1.1 checksums hold, which ``[frozen]`` reads as
       its start and whose GDS the release 1.1 and 1.2 tops merge.
     - serious
     - In a session read from a copy of the patched DEF, every held net is
       special, with its shapes as special wires of ROUTED status. The
       changed wiring is spliced into a copy of the DEF in
       ``build/bgs_slice_eco/``, and nothing under ``build/bgs_slice/`` is
       written.
     - the checksum stop ``eco-slice-start``; the router's check on the
       spliced database, which stops on any marker
   * - H5
     - A neighbour that had to move was to be named in the release, but
       the ``[frozen]`` exceptions were fixed to the patch's nets and
       ``nets_rerouted`` was bounded by their number. That case could only
       end in SIGNOFF FAIL.
     - serious
     - As in release 1.2, the exception list and the bound are written from
       the comparison of the built change and committed, and every build
       compares them again. No neighbour should move, and each net beyond
       the patch's own is named with its reason.
     - ``[frozen]`` and goals of ``bgs_slice_eco``, from the committed
       comparison

Five minor points were fixed with them. ASAP7 has no antenna rules, so a
stop on antennas checks nothing there. The DRC deck draws 36 of the slice's
156 windows, so the release record says whether the windows of the patch
were drawn and covers them by further draws if not. The abstract check is
the only check that holds the new slice GDS under the unchanged LEF, and it
must run on the new slice. The release 1.3 top keeps the ``[frozen]`` table
of release 1.2, which starts from the release 1.1 top DEF, because a table
that starts from the release 1.2 DEF compares the file with itself. The
slice's views and GDS are read through make variables that the release 1.1
and 1.2 stages share, so the release 1.3 top reads them through variables
of its own.

The trial then showed that the change cannot be made in metal alone. The
spare-cell derivation of release 1.2 found three registers changed,
``u_prepare.stage2_mu[0]``, ``[1]`` and ``[2]``, with bit 3 unchanged.
Synthesis had merged the fraction selection and the code table into one
cone of the eleven ``stage1_diagonal`` bits, and the release netlist holds
no net for the four fraction bits. Over the release nets, bit 0 alone needs
41 NAND2 and 27 NOR2, 68 cells at a depth of 11. The six groups within
25 um of its register (g07, g13, g14, g12, g23 and g10) hold 12 cells of the
NAND2 kind (NAND2 and AOI22), 12 of the NOR2 kind (NOR2 and OAI22) and 12
INV. With every group of the slice allowed, bit 0 takes 68 of the 100
two-input spares, and bit 1 then needs 14 NAND2 and 18 NOR2 where 9 of the
NAND2 kind are left. The change is therefore a base-layer change of the
slice (Kaunas-BGS integration notes, section 10.3), and the specification
was not cut to fit. These figures come from the trial run slice-eco-derive-1 (the record of
the release 1.3 trials).

5 The 1.1 GHz grade
===================

The 1.1 GHz grade is a new base-layer implementation of both levels with a
core period of 0.909 ns, a drop-in for release 1.3 (Kaunas-BGS plan,
section 11). Its plan was reviewed before any layout, and the four serious
findings below were fixed in it. Each row names the sign-off check, run or
planted fault that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - Built as release 1.3 builds it, the grade would copy the design
       files with ``clk_core`` at 1.0 ns. The sign-off command gives every
       bench run, the power workload included, the period of the design
       file's first clock, and the power check holds it to the SDC's. The
       workload would run 10% slow against a 0.909 ns SDC, power would
       fail at both levels and IR would never be judged.
     - serious
     - The grade has design files of its own, written by
       ``grade/design.py``, with ``clk_core`` first and at 0.909 ns
       (period and target) and the grade's constraints as the flow's.
     - ``power`` and ``ir`` of ``bgs_slice_1100`` and
       ``kaunas_bgs_1100``; the bench's solve window of 22,542 ns for
       four iterations, 5.64 us an iteration (24,772 ns at 1.0 GHz)
   * - G2
     - A new synthesis gives the pin placer a new netlist. The slice's
       south pins were left to it, and in release 1.1 a new top netlist
       moved 162 of 217 pins, so the drop-in comparison would stop the
       grade with nothing in the plan to hold the pins.
     - serious
     - Every signal pin of both levels is placed from a table written from
       the release 1.1 LEFs (``grade/pin_table.py``), as the top's release
       pins are.
     - own check ``check-dropin`` (top LEF, slice pins as drawn, slice
       abstract, bump sources and M9 straps), seen to fail on a LEF with
       one pin moved (``check-faults-dropin`` and the planted fault
       ``check_dropin`` of ``kaunas_bgs_1100``)
   * - G3
     - The RTL fallback meets the locked testbench and the cycle budget. 7
       cycles are left of 6,200, a reduction, broadcast or divider stage
       costs 2 an iteration, and the pass pipeline takes no stage. A
       changed top module redraws its mutants (the top's draw is 26 of 30,
       at its bar), and a new survivor cannot get a better test while the
       bench is locked.
     - serious
     - RTL is the last means, with the cycle cost of each stage stated.
       Survivors and coverage holes from a change are listed misses, and
       the grade is then not signed off. Slice changes are preferred. The
       grade needed no RTL change: the one class that layout could not
       close, the stream reset into three outputs, was closed in the
       top's netlist with its function unchanged (record of the grade's
       attempts, section 4).
     - ``mutants``, ``coverage``, ``equiv`` and the goal
       ``bench_iteration_cycles`` of both grade configurations
   * - G4
     - CI added only the design and bench checks for a new base-layer
       implementation with new constraints. A grade SDC line that matches
       nothing, or an unconstrained endpoint, would land with CI green and
       first show in ``make signoff``.
     - serious
     - CI adds the grade slice's flow through placement with its
       equivalence check, and ``signoff run --early`` on both grade levels,
       the top on its synthesized netlist.
     - CI steps ``ci-function-bgs_slice_1100``,
       ``ci-function-kaunas_bgs_1100``, ``ci-place-bgs_slice_1100``,
       ``ci-early-bgs_slice_1100`` and ``ci-early-kaunas_bgs_1100``

A fifth finding, that a locked pending row ``*`` allows nothing, was shown
not to be a fault: with the locked list holding ``*``, the command's lock
check passes a project row, and the project keeps its one list,
``signoff/pending``.

Five minor points were fixed with them. The measuring copies of the
constraints move the crossing and reset bounds with the period, since a
copy that leaves them measures those classes 91 ps loose. The flat timing
fault cuts whatever functional core period the constraints hold, since the
old fault edited ``func {1000`` and would not damage a 0.909 ns file. The
slice's own IR drop was measured at the first placed attempt (0.54%, under
the 0.57% at which its grid was to be strengthened). The grade names every
slice view and the slice GDS in make variables of its own, since the
defaults are release 1.1's and have the same pins. A missed period would
leave the grade unsigned, and no view or document could then call it a
1.1 GHz part.

6 The six-slice derivative
==========================

The six-slice derivative ``kaunas_bgs6`` is a new top around the release 1.3
slice, with 12 luma bins and the function of release 1.3 (Kaunas-BGS plan,
section 12). Its plan and locked limits were reviewed against the released
RTL, bench, constraints, flow, checks, make and CI files before any layout.
The function at six slices was found sound in the RTL: the bin clamp at 11,
the slicer's lower bin at 10, slice ownership, the halo ties at the chain
ends, the reductions and the scan slicing all follow ``N_SLICES``, an
iteration stays at 6,193 cycles, and no configuration field depends on the
bin count. The budgets held, with both row sums at 505.00 um, 141,400 um2
under the goal of 142,000 um2, 46 bumps of 23 a net, and about 400 signals
at the row channel's busiest point. The three serious findings below were
fixed in the plan. Each row names the check, run or planted fault that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 30 16

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The bench's stimuli were written for 16 bins. At 12 bins the
       saturating frames' lumas ``16 x iz`` fall on bins 0, 1, 2, 2, 3, 4,
       5, 5, 6, 7, 8, 8, so bins 9 to 11 (3,072 vertices, all of
       ``u_slice_5``, the chain end with its high halo tied) get no match
       and three bins get two. The pile-up run's ``32 x slice`` reaches
       slices 0 to 4 only. Both runs still pass, since the model computes
       the same bins as the RTL.
     - serious
     - Every luma of the derivative's bench is computed from the bin count
       (bin b at round(256 b / NB), slice k's first bin at
       round(512 k / NB), one guide band a slice). The bench asserts
       against the model that the saturating frames give every vertex
       exactly one match and that each slice takes the pile-up matches sent
       for it.
     - the two assertions of ``kaunas_bgs6/tb.patch``, in ``test=limits``
       and ``test=pileup``; planted fault ``kaunas_bgs6_lumas_16`` of
       ``kaunas_bgs6`` (``tests/faults/kaunas_bgs6_lumas_16.patch``), which
       puts the 16-bin lumas back, and with which the pileup and limits runs
       fail
   * - D2
     - ``make signoff`` runs its lines as separate make processes that
       share no built file. The derivative reads what the release 1.3 line
       builds partway: the slice GDS in ``build/bgs_slice_eco/``, its views,
       the release 1.1 slice LEF and the report of the slice's sign-off
       run. Side by side it reads files not yet built, or a second run of
       the slice's configuration empties the report that it reads.
     - serious
     - The derivative is a target of the release line after the release
       1.3 slice's sign-off, and that slice's configuration is not run
       again while the derivative reads it.
     - the release's ``make signoff`` from an empty build folder, whose
       target ``signoff-slice-eco-tops`` signs off the release 1.3 slice
       once, and then the release 1.2 top with it
       (``kaunas_bgs_eco_slice``) and the derivative side by side
   * - D3
     - CI aims at 20 minutes and took 20 at release 2.0, one step after
       another. The derivative adds design, bench, mutant and coverage
       checks, a top synthesis and an early run, with nothing to make room.
     - serious
     - Independent CI steps run side by side within the cores, each with
       its own output folder.
     - CI's times are given in the release 3.0 record

Five minor points were fixed with them. The 8-slice constraints, flow
settings and check targets name scan chains 16 to 18, so the derivative has
its own, with chains 0 to 13 on ``clk_core`` and 14 on ``clk_stream``. The
bench cannot take the slice count from the design by reaching into it, so
the count comes from the define ``BGS_SLICES`` of the derivative's design
file, and the scan ports of the bench and of the reset X bench, written 19
bits wide, follow it. The derivative's record rows are written by
development runs with ``--record`` and committed before the release, as for
H1. ``u_slice_0`` would end exactly where the keep-out margin begins, so the
south slices are snapped toward their pockets, the floorplan stops if a
slice enters the keep-out or its margin, and the checks compute the
keep-out box for the new die. The bump sources of the 8-slice die are
included by every 8-slice top configuration, so the derivative generates
its own, with 46 bumps.
