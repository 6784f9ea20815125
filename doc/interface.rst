.. ===========================================================================
.. interface.rst : ports, registers and behaviour of Kaunas-BGS
.. ===========================================================================

===========================
Kaunas-BGS interface
===========================

Kaunas-BGS refines sparse stereo matches into a dense depth map. Matches
are splatted into a 32 x 32 x 16 bilateral grid, the grid is solved by
Jacobi-preconditioned conjugate gradient (PCG), and the solution is sliced
back along a guide image. This document gives everything that is seen at
the ports of ``kaunas_bgs`` and of its hardened partition ``bgs_slice``,
with the arithmetic in enough detail to build a bit-exact reference model.

1 Top-level ports
=================

The ports of ``kaunas_bgs`` are listed in the table below. Stream ports
follow AXI4-Stream. All outputs are driven by registers. The three
handshake outputs (``s_match_tready``, ``s_guide_tready`` and
``m_depth_tvalid``) are in addition forced low while ``rst_stream_n`` is
low.

=====================  =====  =====  ============  =========================================
Port                   Dir    Width  Clock         Function
=====================  =====  =====  ============  =========================================
``clk_core``           in     1      --            core clock, 1.000 ns
``clk_stream``         in     1      --            stream clock, 1.667 ns, asynchronous
``rst_core_n``         in     1      async         core reset, active low
``rst_stream_n``       in     1      async         stream (interface) reset, active low
``s_match_tvalid``     in     1      clk_stream    match stream valid
``s_match_tready``     out    1      clk_stream    match stream ready
``s_match_tdata``      in     64     clk_stream    match beat (section 3.1)
``s_match_tlast``      in     1      clk_stream    end of the match packet
``s_guide_tvalid``     in     1      clk_stream    guide stream valid
``s_guide_tready``     out    1      clk_stream    guide stream ready
``s_guide_tdata``      in     32     clk_stream    four 8-bit luma pixels
``s_guide_tlast``      in     1      clk_stream    last guide beat of the frame
``m_depth_tvalid``     out    1      clk_stream    depth stream valid
``m_depth_tready``     in     1      clk_stream    depth stream ready
``m_depth_tdata``      out    64     clk_stream    four 16-bit depth pixels
``m_depth_tlast``      out    1      clk_stream    last depth beat of the frame
``m_depth_tuser``      out    1      clk_stream    frame aborted (section 6.2)
``stat_phase``         out    3      clk_core      engine phase (section 4)
``scan_en``            in     1      --            scan shift enable
``test_mode``          in     1      --            test mode, bypasses reset synchronizers
``scan_in``            in     19     --            scan chain inputs
``scan_out``           out    19     --            scan chain outputs
=====================  =====  =====  ============  =========================================

Scan chains 0 to 15 run through the slices (chains 2k and 2k+1 through
``u_slice_k``), chains 16 and 17 through the top's ``clk_core`` registers
and chain 18 through its ``clk_stream`` registers. ``scan_en`` and
``test_mode`` are held low in functional operation.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

``clk_core`` clocks the slices and all top logic except the stream side of
the three FIFOs and the stream port registers, which ``clk_stream`` clocks.
The two clocks are asynchronous. In the ``shift`` mode both clocks run at
10 ns and ``scan_en`` is high. Either clock may run slower than its nominal
period without a change of function. The edge counts of section 2.2 and the
rates of section 4.3 hold at the nominal periods.

2.2 Reset of one domain alone
-----------------------------

Both resets are active low and may be asserted at any time, asynchronously
to either clock. Their effect is given in the table below.

=====================  ======================================================================
Event                  Effect
=====================  ======================================================================
``rst_stream_n`` low   Interface reset. ``s_match_tready``, ``s_guide_tready`` and
                       ``m_depth_tvalid`` go low at once and stay low until the reset has
                       ended and the engine is idle again. All three FIFOs are emptied on
                       both sides. The core side sees the reset through a synchronizer that
                       asserts on a ``clk_core`` edge, so every core register takes it at
                       the same edge. The engine abandons its frame and returns to idle.
                       The configuration (working and shadow registers) is kept. A
                       configuration word that the decoder read before the reset reached
                       the core is applied, and one still in the FIFO is lost. A discard
                       or closing beat still owed after an earlier core reset is
                       cancelled. After the reset the next beat on each input starts a
                       new packet.
``rst_core_n`` low     Core reset. The engine, the configuration and the FIFOs are reset.
                       ``s_match_tready`` and ``s_guide_tready`` fall at a ``clk_stream``
                       edge, from registers, before any FIFO pointer is cleared, and stay
                       low until both sides of every FIFO are cleared and the core is out
                       of reset. A depth beat already presented stays valid until it is
                       taken. Further depth beats of the cut packet can still be
                       presented at the first three ``clk_stream`` edges after
                       ``rst_core_n`` falls, as on the inputs. If a depth packet was cut,
                       one beat with ``m_depth_tlast`` and ``m_depth_tuser`` high and zero
                       data is then sent. It is presented at the latest at the sixth
                       ``clk_stream`` edge after ``rst_core_n`` falls or at the edge at
                       which the pending beat is taken, whichever is later, so it can
                       appear before the inputs open again. Inputs are resynchronized to
                       frame boundaries as section 6.3 gives.
=====================  ======================================================================

No handshake completes on an input while the logic behind it is in reset
or while its FIFO is being cleared. After ``rst_core_n`` falls, at most
three ``clk_stream`` edges can still complete an input handshake, because
the request is synchronized into ``clk_stream``. Beats taken at those edges
count as taken for section 6.3. The first beat after a reset ends can
be taken in the first ``clk_stream`` cycle in which ``tready`` is high.

At the nominal clock periods, with ``test_mode`` low, both inputs are shut
at the first seven ``clk_stream`` edges after ``rst_stream_n`` rises, so no
beat is taken before the eighth edge. After a stream reset that is low at eight or
more ``clk_stream`` edges, with ``rst_core_n`` high throughout,
``s_match_tready`` and ``s_guide_tready`` are high at the eighth edge and
a waiting beat is taken there. The clear handshake that the reset starts
is complete within those eight edges. The seven edges are made up as
follows: two in the stream reset synchronizer, one in which the stream
side withdraws its clear request, one that covers the two ``clk_core``
synchronizer stages and the release register at the nominal clock
periods, two in the synchronizer that returns the release to
``clk_stream``, and one in the ready register. After a core reset ends, or
after a stream reset that is low at fewer than eight ``clk_stream`` edges,
both inputs are open by the ninth ``clk_stream`` edge after the last reset
rises.

2.3 Test mode
-------------

``test_mode`` high makes both reset ports act directly on their registers,
bypassing the reset synchronizers. Clock gates are transparent while
``scan_en`` is high.

3 Stream formats
================

3.1 Match beat
--------------

Every match beat carries its kind in bits 63:62, so beats are decoded one at
a time. The fields are listed in the table below. Reserved bits are ignored.

=========  ====================  ==========================================================
Kind       Name                  Fields
=========  ====================  ==========================================================
``00``     match                 ``[8:0]`` x, ``[17:9]`` y, ``[25:18]`` luma,
                                 ``[40:26]`` disparity (unsigned, 1/16 pixel),
                                 ``[48:41]`` confidence (unsigned)
``01``     configuration word    ``[39:32]`` register address, ``[31:0]`` value
``10``     end of matches        none; ``s_match_tlast`` is high on this beat
``11``     reserved              the beat is dropped
=========  ====================  ==========================================================

A match packet is the sequence of beats that ends with an end-of-matches
beat. ``s_match_tlast`` is expected only there. Outside a reset
resynchronization (section 6.3), ``s_match_tlast`` is not interpreted.

3.2 Guide and depth beats
-------------------------

The guide image and the depth map are sent in raster order, four pixels a
beat, with the leftmost pixel in the low bits. A guide beat carries luma
``[8k+7:8k]`` for pixel k. A depth beat carries depth ``[16k+15:16k]``.
A frame of W x H pixels has W H / 4 beats on each stream, with ``tlast``
on the last. The engine counts guide beats and does not interpret
``s_guide_tlast`` outside a reset resynchronization.

4 Configuration and frame sequence
==================================

4.1 Registers
-------------

Configuration words write shadow registers. The shadow registers are
copied into the working registers when a frame starts (section 4.2).
Writes to other addresses are ignored. The registers are listed in the
table below.

=======  ==========  =======  ===========  ===================================================
Addr     Name        Bits     Reset        Meaning
=======  ==========  =======  ===========  ===================================================
0x00     MAP_SIZE    [9:0]    64           width W; clamped to 64 to 512, bits [1:0] ignored
                     [25:16]  64           height H; clamped to 64 to 512
0x01     MAP_STEP    [15:0]   0x8000       x step, floor(2^21 / W), grid units per pixel, Q0.16
                     [31:16]  0x8000       y step, floor(2^21 / H)
0x02     SOLVE       [7:0]    16           lambda, smoothness weight; 0 is taken as 1
                     [15:8]   4            iteration count N; 0 is taken as 1
=======  ==========  =======  ===========  ===================================================

The host computes the steps. A step larger than the formula gives is
clipped by the grid bounds below.

An iteration count of 0 is taken as 1, as a lambda of 0 is, so every frame
runs at least one iteration. This holds from release 1.2, the metal-only
change of release 1.1. Release 1.1 runs no iteration for a count of 0. Its
engine then goes from prepare straight to slice, x keeps the 0 that prepare
gives it (section 5.3), and every depth pixel of the frame is 0. The reset
values are the same in both releases.

4.2 Frame sequence
------------------

A frame starts at the first match or end-of-matches beat that the decoder
reads after reset or after the previous frame has ended. Configuration
words read before that beat apply to this frame. Configuration words read
after it, between the frame's matches, apply to the next frame. The phases
of a frame and their ``stat_phase`` codes are given in the table below.

====  ========  ===================================================  ===========================
Code  Phase     What happens                                         Cycles (``clk_core``)
====  ========  ===================================================  ===========================
0     idle      configuration words are applied to shadow registers  --
1     clear     every vertex word is set to zero                     259
2     splat     matches are accumulated until end of matches         one match a cycle at most
3     prepare   sums become weights, right-hand side and z, p        at most 2,090, with the
                                                                     drain of the splats still
                                                                     in the slices
4     iterate   N PCG iterations of three passes                     at most 6,200 an iteration
5     slice     guide pixels are interpolated into depth pixels      one a pixel (section 4.3)
====  ========  ===================================================  ===========================

The match stream is not read from a frame's end of matches until the slicer
has written the frame's last depth beat into the output FIFO. The engine
then returns to idle.

``stat_phase`` shows clear for 259 cycles in every frame, the first after
a reset included, because the slices clear their 256 addresses as soon as
the command arrives. ``stat_phase`` is 0 while the engine is in reset.

4.3 Throughput
--------------

Each pass of an iteration visits 2,048 vertices in every slice, one a
cycle, with all slices in lockstep. One iteration, from the start of its
first pass to the start of the next iteration's first pass, takes at most
6,200 cycles. Slicing takes at most 1.02 cycles a pixel on every map size
when the guide stream is not starved, the depth stream is not stalled and
the steps are those of section 4.1. A 64-pixel row has the largest step. A
larger step makes the slicer fetch columns faster than one a pixel pair,
and it then stalls for them.

5 Arithmetic
============

5.1 Grid
--------

The grid has 32 x 32 vertices in x and y and NB = 2 N_SLICES luma bins
(16 for eight slices). Slice k holds bins 2k and 2k+1. sat16(v) clamps to
-32768 to 32767, and a >>> b is an arithmetic shift right (floor). All
products are exact.

5.2 Splat
---------

A match at pixel (px, py) with luma l, disparity d and confidence c goes to
the nearest vertex:

- ix = min((px * XSTEP + 2^15) >> 16, 31)
- iy = min((py * YSTEP + 2^15) >> 16, 31)
- iz = min((l * NB + 128) >> 8, NB - 1)

The vertex word holds two sums, ``sc`` in bits [23:0] and ``scd`` in bits
[63:24]. A match adds c to ``sc`` and c * d to ``scd``, unless sc + c would
exceed 2^24 - 1, in which case the vertex is left unchanged. Matches are
applied in stream order, and matches to one vertex, in any order or
back to back, add up exactly.

5.3 Prepare
-----------

For each vertex with position (x, y, z):

- deg counts the neighbours that exist: x - 1 >= 0, x + 1 <= 31, y - 1 >= 0,
  y + 1 <= 31, z - 1 >= 0 and z + 1 <= NB - 1.
- If sc = 0, w = 0 and m = 0. Otherwise m = min(floor(scd / sc), 32767) and
  w = min(sc, 255), so a clipped weight keeps the mean disparity.
- b = (w * m) >> 8, x = 0, r = b. The operator of section 5.4 has the same
  scale of 1/256, so the solution converges to the mean disparity m.
- D = max(w + lambda * deg, 16). With e = floor(log2 D) and f the four bits
  of D below its leading one, the reciprocal code holds sh = e - 3 (1 to 7)
  and mu = min(round(512 / (16 + f)) - 16, 15), rounded to the nearest
  integer.
- z = sat16((r * (16 + mu)) >>> sh), p = z.

From prepare on, a vertex word holds x in [15:0], r in [31:16], p in
[47:32], w in [55:48], mu in [59:56] and sh in [63:60]. The reduction of
prepare is rho = sum of r * z over the grid.

The code mu is rounded from release 1.3, a base-layer change of the slice.
For f = 0 to 15, 512 / (16 + f) never lies midway between two integers, so
the rounding has no tie. Releases 1.0 to 1.2 take the floor instead, with
mu = min(floor(512 / (16 + f)) - 16, 15). The code of each f under both
rules is given in the table below. The two differ at f = 3, 4, 10, 11, 13
and 15, and sh is the same in every release.

====  ==============  ========================  ===============
f     512 / (16 + f)  mu, releases 1.0 to 1.2   mu, release 1.3
====  ==============  ========================  ===============
0     32.00           15                        15
1     30.12           14                        14
2     28.44           12                        12
3     26.95           10                        11
4     25.60           9                         10
5     24.38           8                         8
6     23.27           7                         7
7     22.26           6                         6
8     21.33           5                         5
9     20.48           4                         4
10    19.69           3                         4
11    18.96           2                         3
12    18.29           2                         2
13    17.66           1                         2
14    17.07           1                         1
15    16.52           0                         1
====  ==============  ========================  ===============

5.4 Iteration
-------------

An iteration has three passes, each over every vertex.

- Pass A: q = sat16((w * p + lambda * (deg * p - sum of the existing
  neighbours' p)) >>> 8). Reduction sigma = sum of p * q.
  Then alpha = div(rho, sigma).
- Pass B: q as in pass A; x' = sat16(x + ((alpha * p) >>> 12));
  r' = sat16(r - ((alpha * q) >>> 12)); z' = sat16((r' * (16 + mu)) >>> sh).
  x and r are replaced. Reduction rho' = sum of r' * z'.
  Then beta = div(rho', rho), and rho = rho'.
- Pass C: z = sat16((r * (16 + mu)) >>> sh) from the stored r;
  p' = sat16(z + ((beta * p) >>> 12)). p is replaced.

div(n, d) is 0 when d <= 0 or n <= 0, else min(floor(4096 n / d), 65535),
so alpha and beta are unsigned Q4.12. Reductions are exact signed sums.
Every pass reads the values that the previous pass wrote.

5.5 Slicing
-----------

For a guide pixel (px, py) with luma l:

- gx = px * XSTEP, i0 = min(gx >> 16, 30), fx = min((gx >> 8) - 256 i0, 256);
  likewise y with YSTEP gives j0 and fy.
- gz = l * NB, k0 = min(gz >> 8, NB - 2), fz = min(gz - 256 k0, 256).
- For i in {i0, i0 + 1} and j in {j0, j0 + 1}:
  c(i, j) = (x(i, j, k0) * (256 - fz) + x(i, j, k0 + 1) * fz) >>> 8.
- c(j) = (c(i0, j) * (256 - fx) + c(i0 + 1, j) * fx) >>> 8.
- v = (c(j0) * (256 - fy) + c(j0 + 1) * fy) >>> 8, and the depth is max(v, 0).

6 Stream behaviour
==================

6.1 Back-pressure
-----------------

Each input has a 16-entry FIFO, so an input can take 16 beats that the
engine has not read. ``s_match_tready`` is low while the match
FIFO is full, or while the engine does not read matches (section 4.2) and
the FIFO has filled. ``s_guide_tready`` is low while the guide FIFO is
full. ``m_depth_tvalid`` stays high until the beat is taken. A stalled
depth stream stalls slicing, and nothing is lost.

6.2 Outcome where requests meet
-------------------------------

The outcome of every case where two requests meet on one resource is given
in the table below.

=========================================  ============================================================
Case                                       Outcome
=========================================  ============================================================
back-to-back matches on one vertex         both are added (section 5.2), whatever the spacing
matches on one bank, other vertices        each is added; the stream may be stalled
write-back against reads of a pass         the read sees the value before the pass wrote it
configuration word during a frame          applies to the next frame
match beat of the next frame during slice  not read until the frame has ended
core reset during a depth packet           pending beat completes, then one ``tlast`` beat with
                                           ``m_depth_tuser`` high and zero data
=========================================  ============================================================

6.3 Resynchronization after a core reset
----------------------------------------

The stream side numbers the packets begun on each input since the last
stream reset. A packet is begun when its first beat is taken. When a core
reset ends, let F be the latest packet number begun on either input. Each
input then discards, on its own, every beat up to and including the
``tlast`` that ends its packet F, and nothing after it. An input that had
already ended packet F discards nothing. A core reset between frames, or
one released before the first beat, therefore discards nothing, unless one
input has already begun the next packet. That frame is then discarded on
both inputs, so the inputs stay paired. Discarded
configuration words are not applied.

7 Slice ports
=============

``bgs_slice`` has the ports in the table below. The top connects ``ctl_*``
and the splat bus to every slice, and halo ports between neighbours. Every
slice output is driven by a register, and every input is captured by a
register next to the port.

======================  =====  =====  ==========================================================
Port                    Dir    Width  Function
======================  =====  =====  ==========================================================
``clk_core``            in     1      core clock
``rst_n``               in     1      reset, active low, synchronous
``scan_en``             in     1      scan shift enable
``test_mode``           in     1      test mode
``scan_in``             in     2      scan chain inputs
``scan_out``            out    2      scan chain outputs
``ctl_valid``           in     1      command strobe, one cycle
``ctl_op``              in     3      command: 0 clear, 1 prepare, 2 pass A, 3 pass B, 4 pass C
``ctl_lambda``          in     8      lambda (1 to 255), stable during a frame
``ctl_alpha``           in     16     alpha, stable from a pass B command to its response
``ctl_beta``            in     16     beta, stable from a pass C command to its response
``ctl_rd_valid``        in     1      column read strobe
``ctl_rd_x``            in     5      column x
``ctl_rd_y``            in     5      column rows y and y + 1 (0 to 30)
``splat_valid``         in     1      splat for this slice
``splat_ready``         out    1      slice can take a splat in this cycle
``splat_x``             in     5      vertex x
``splat_y``             in     5      vertex y
``splat_zl``            in     1      local bin (0 or 1)
``splat_conf``          in     8      confidence c
``splat_cd``            in     23     product c * d
``res_valid``           out    1      response or read data valid, one cycle
``res_data``            out    64     pass reduction or column data
``halo_lo_in``          in     16     p from slice k - 1
``halo_lo_present``     in     1      slice k - 1 exists
``halo_lo_out``         out    16     p to slice k - 1
``halo_hi_in``          in     16     p from slice k + 1
``halo_hi_present``     in     1      slice k + 1 exists
``halo_hi_out``         out    16     p to slice k + 1
======================  =====  =====  ==========================================================

7.1 Commands
------------

The top sends a command to all slices in the same cycle and sends the next
command only after every slice has answered. Each command ends with exactly
one ``res_valid`` cycle, the response, whose ``res_data`` is the slice's
partial reduction as a signed 64-bit value: rho for prepare, sigma for
pass A, rho' for pass B and zero for clear and pass C. Codes 5 to 7 are
reserved, and a slice answers them with zero without writing. A slice
accepts a new command or column read in the cycle after its response, and
no write-back of a command meets a read of anything sent after its
response.

Because all slices start in the same cycle, halo data needs no handshake.
``halo_hi_out`` of slice k feeds ``halo_lo_in`` of slice k + 1, and
``halo_lo_out`` of slice k feeds ``halo_hi_in`` of slice k - 1. The
latency from a bank read to the neighbour's stencil is fixed and at most
5 cycles. The top ties ``halo_lo_present`` of slice 0 and
``halo_hi_present`` of the last slice low, with their data inputs at zero.

7.2 Splats
----------

A splat is taken in a cycle where ``splat_valid`` and ``splat_ready`` are
both high. ``splat_ready`` comes from a register, so the top may present a
splat only when ``splat_ready`` was high in that cycle. Splats are only
sent between a clear response and a prepare command, and the top sends the
prepare command only after every slice has taken every splat; the slice
finishes its own splats before it starts prepare.

7.3 Column reads
----------------

During slicing the top issues column reads, at most one a cycle. A read of
column (x, y) returns, in one ``res_valid`` cycle and in request order,
``x(x, y, 2k)`` in ``[15:0]``, ``x(x, y, 2k+1)`` in ``[31:16]``,
``x(x, y+1, 2k)`` in ``[47:32]`` and ``x(x, y+1, 2k+1)`` in ``[63:48]``.
The latency from ``ctl_rd_valid`` to ``res_valid`` is at most 8 cycles and
the same for every read. Column reads are sent only while no command is
running.

8 Memories
==========

Each slice holds eight ``fakeram_256x64`` single-port banks behind
``bgs_bank`` wrappers. Vertex (x, y, zl) of a slice lies in bank
(x + 2y + 3 zl) mod 8 at address {zl, y, x[4:3]}. A vertex and its six
neighbours within the slice lie in seven different banks.

9 Six-slice derivative
======================

The derivative ``kaunas_bgs6`` is the release 1.3 top ``kaunas_bgs`` with
``N_SLICES`` set to 6. It contains ``u_slice_0`` to ``u_slice_5``, each
the release 1.3 ``bgs_slice`` unchanged, and has the ports, registers,
stream behaviour and arithmetic of sections 1 to 8 with NB = 12. The
quantities that differ from the eight-slice top are listed in the table
below.

=============================  ==============  ==============
Quantity                       Eight slices    Six slices
=============================  ==============  ==============
``N_SLICES``                   8               6
luma bins NB                   16              12
grid                           32 x 32 x 16    32 x 32 x 12
vertices                       16,384          12,288
partial sums a reduction       8               6
``scan_in``, ``scan_out``      19 bits         15 bits
=============================  ==============  ==============

Every slice still holds 2,048 vertices and all slices run in lockstep, so
the iteration time and slicing rate of section 4.3 hold unchanged. The
last slice of section 7.1, with ``halo_hi_present`` tied low, is
``u_slice_5``.

9.1 Luma bins
-------------

With NB = 12 the bin formulas of sections 5.2 and 5.5 become:

- splat: iz = min((l * 12 + 128) >> 8, 11)
- slicing: gz = l * 12, k0 = min(gz >> 8, 10) and fz = min(gz - 256 k0, 256)

The lumas that each bin takes in a splat are given in the table below.
Bin 0 takes fewer lumas and bin 11 more than the others, because of the
rounding and the clamp. The luma round(256 b / 12) splats to bin b, and
slicing gives bin b at least 252 of 256 at that luma.

====  =====  ==============  ==================
Bin   Slice  Lumas           round(256 b / 12)
====  =====  ==============  ==================
0     0      0 to 10         0
1     0      11 to 31        21
2     1      32 to 53        43
3     1      54 to 74        64
4     2      75 to 95        85
5     2      96 to 117       107
6     3      118 to 138      128
7     3      139 to 159      149
8     4      160 to 181      171
9     4      182 to 202      192
10    5      203 to 223      213
11    5      224 to 255      235
====  =====  ==============  ==================

9.2 Scan chains
---------------

The derivative has 15 scan chains, numbered as in section 1. Their
registers and clocks are given in the table below.

=======  ======================================  ==============
Chain    Registers                               Clock
=======  ======================================  ==============
0, 1     ``u_slice_0``                           ``clk_core``
2, 3     ``u_slice_1``                           ``clk_core``
4, 5     ``u_slice_2``                           ``clk_core``
6, 7     ``u_slice_3``                           ``clk_core``
8, 9     ``u_slice_4``                           ``clk_core``
10, 11   ``u_slice_5``                           ``clk_core``
12, 13   top                                     ``clk_core``
14       top                                     ``clk_stream``
=======  ======================================  ==============

Chains 12 to 14 are stitched in the layout. Before that, ``scan_out[14:12]``
are driven low.
