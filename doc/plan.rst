.. ===========================================================================
.. plan.rst : structure, schedules, floorplan and budgets of Kaunas-BGS
.. ===========================================================================

================
Kaunas-BGS plan
================

Kaunas-BGS is the depth refinement engine of a phone image signal processor.
Sparse stereo matches are splatted into a 32 x 32 x 16 bilateral grid, the
grid is solved by Jacobi-preconditioned conjugate gradient (PCG) on a
seven-point smoothness stencil, and the solution is sliced back along the
guide image into a dense depth map of up to 512 x 512 pixels. The block is
built in ASAP7 for 1.0 GHz at the slow corner, with 64 SRAM macros and about
188,000 placed cells once the SRAM hold buffers are in (section 1.2). What is
seen at its ports and registers, and its arithmetic, are specified in the
Kaunas-BGS interface.

1 Design
========

1.1 Structure
-------------

The engine is one top level and ``N_SLICES`` identical solver slices. A slice
owns two luma bins of the grid (2,048 vertices) and holds them in eight
single-port SRAM banks, one vertex a word. Each slice sustains one vertex a
cycle in each pass, and all slices run in lockstep. The top holds the stream
ports and everything that is common to the slices. The levels are listed
in the table below.

==============  ==================================  ==========================================
Level           Instances                           Content
==============  ==================================  ==========================================
``bgs_slice``   ``u_slice_0`` to ``u_slice_7``      eight ``fakeram_256x64`` banks, stencil,
                                                    vector update, splat accumulator,
                                                    prepare, column read-out
``kaunas_bgs``  one                                 stream ports and FIFOs, configuration
                                                    decoder, splat distributor, solver
                                                    control, reductions, divider, slicer
==============  ==================================  ==========================================

``bgs_slice`` is a hardened partition, instantiated without a parameter
override. A slice needs no index, because the only difference between
positions is whether its halo neighbours exist, and the top ties that at the
chain ends. The eight instances are therefore one layout.

The cell counts planned before the RTL and measured after the first synthesis
and placement of each level are given in the table below. The slice counts
exclude tap cells. The top counts its own cells, and its synthesis count
includes the eight slice instances.

==============  ==========  =============  ==========  ==========================================
Level           Planned     Synthesized    Placed      Run
==============  ==========  =============  ==========  ==========================================
``bgs_slice``   26,000      15,840         16,706      first slice synthesis and placement
``kaunas_bgs``  16,000      about 22,000   30,209      top synthesis and placement as built
engine          224,000     about 149,000  163,857     eight slices and the top
==============  ==========  =============  ==========  ==========================================

The top is larger than planned because of the slicer. Its column ring holds
8 x 8 x 64 = 4,096 flip-flops (section 4.2), and the slicer alone takes about
12,500 of the synthesized cells.

The slice is smaller than the estimate. It keeps every vertex in its SRAM
banks, so it holds 3,075 registers, and pass B shares its multipliers with
pass C and prepare (section 3.2). With the clock tree, the SRAM hold buffers
and the timing repair, the final databases of release 1.0 held 20,931
placed cells a slice and 31,860 at the top, 199,308 for the engine, against
the 187,537 derived in section 1.2. Those of release 1.1 hold 19,726 a
slice and 29,547 at the top, 187,355 for the engine, of which 2,952 are the
spare cells of the Kaunas-BGS integration notes, section 10.

1.2 Slice count
---------------

``N_SLICES`` is 8 (16 luma bins) or 6 (12 luma bins), and iteration time is
the same for both. The choice is made on placed cells, counted after the
first placement of each level, plus an allowance for the SRAM hold buffers
that are added after the clock tree. A slice has 592 SRAM inputs (eight
macros of 74 inputs), at about five buffers each, so the allowance is 2,960
cells a slice.

With u cells a slice, allowance included, and T cells at the top, eight
slices give 8u + T cells and six give 6u + T. Both are equally far from
224,000 when 14u = 448,000 - 2T. With the planned top of 16,000 cells that is
u = 29,714, and six slices are taken if a slice counts more.

The first placement gives u = 16,706 + 2,960 = 19,666 cells, far below the
crossover, so the engine has eight slices. With the placed top of 30,209
cells the crossover falls to 27,684, and the choice stands. The engine then
counts about 8 x 19,666 + 30,209 = 187,537 cells, below the estimate of
224,000, and no logic is added to reach a size. The rest of this plan is
written for eight slices.

2 Operation
===========

2.1 Frame
---------

A frame passes through the phases of the Kaunas-BGS interface, section 4.2.
The data flow and the cycle count of each phase are given in the table below.
M is the number of matches in the frame, N the iteration count, and W x H the
map size.

=========  ===================================================================  ===========================
Phase      Data flow                                                            Cycles (``clk_core``)
=========  ===================================================================  ===========================
clear      each slice writes zero to all 256 addresses of its eight banks       258, command to response
           at once
splat      the decoder passes match beats to the splat distributor, which       M to 1.67 M, up to 2 M
           finds the vertex and its slice and broadcasts the splat              while successive matches
                                                                                fall on one bank at other
                                                                                vertices
prepare    each slice converts its sums into w, r, z, p and the reciprocal       2,060, command to response
           code, and returns its partial rho
iterate    N iterations of passes A, B and C (section 2.3)                      6,193 N
slice      the slicer reads vertex columns and interpolates one pixel a cycle   W H, at most 1.02 W H on a
                                                                                64 x 64 map
=========  ===================================================================  ===========================

The splat phase is limited by the match stream, which delivers one beat per
``clk_stream`` cycle (1.667 core cycles) once the FIFO has drained. The guide
and depth streams carry four pixels a beat, which is 2.4 pixels a core cycle,
so slicing is limited by the slicer and not by the streams. The sustained
run of the testbench (``test=workload``, 64 x 64, four iterations, 360
matches) takes 31,802 cycles, of which 24,772 iterate and 4,116 slice.

2.2 Passes
----------

One iteration is three passes. A pass visits each vertex of each slice once,
one vertex a cycle. The passes are given in the table below.

======  ==========================  ================================  ==============  ================================
Pass    Reads                       Computes                          Writes          Reduced at the top
======  ==========================  ================================  ==============  ================================
A       p of the vertex and its     q = A p, partial p.q              nothing         sigma, then alpha = rho / sigma
        six neighbours, w
B       the same                    q again, x and r updated,         x, r            rho', then beta = rho' / rho
                                    z = r * recip, partial r.z
C       the vertex alone            p = z + beta p                    p               none, a barrier
======  ==========================  ================================  ==============  ================================

A write always replaces the whole 64-bit word. The fields that a pass does
not change are written back as they were read.

2.3 Iteration budget
--------------------

An iteration must take at most 6,200 cycles, counted from the first read of
pass A to the first read of the next pass A. Its three passes read for
3 x 2,048 = 6,144 cycles, which leaves 56 cycles for the drains of the slice
pipelines, the reductions, the divisions, the broadcasts and the barrier
after pass C. A read is counted in the cycle in which the address register
of the slice sequencer presents it to the bank crossbar, one cycle before the
SRAM access (section 3.3). The intervals of the design are given in the table
below as distances between events.

======  ===================================================================
Cycles  Interval
======  ===================================================================
2,047   pass A, first read to last read
7       pass A, last read to slice response
12      top, response to pass B command (response capture 1, sum of the
        partials 1, divider 9, command register 1)
2       slice, command to first read of pass B (port register, sequencer
        address register)
2,047   pass B, first read to last read
10      pass B, last read to slice response
12      top, response to pass C command
2       slice, command to first read of pass C
2,047   pass C, first read to last read
4       pass C, last read to slice response
1       top, response to the next pass A command
2       slice, command to first read of the next pass A
6,193   total
======  ===================================================================

An iteration therefore takes 6,193 cycles, 7 under the budget, and the
testbench figure ``iteration_cycles`` of ``test=workload`` measures 6,193.

The response of pass C is set by its write-back. Pass C writes p 6 cycles
after its read, and a slice answers each command no earlier than 3 cycles
before its last write-back reaches the bank (section 3.2). Pass C therefore
answers 4 cycles after its last read. It needs no scalar, so the top sends
the next pass A in the cycle after the response, and the first read of pass A
follows 7 cycles after the last read of pass C, one cycle after the last
write-back. The responses of passes A and B are set by their dot products,
and the 12 cycles at the top by the sum of the partials and the division.
A stage added on any of these paths adds one cycle to every iteration.

3 Slice
=======

3.1 Banks
---------

Vertex (x, y, zl) of a slice is held in bank (x + 2y + 3 zl) mod 8 at address
{zl, y, x[4:3]}. For a given bank and address, zl, y and x[4:3] are fixed and
x mod 8 follows from the bank, so the mapping is a bijection onto the 2,048
words. The bank offsets of the stencil operands are given in the table below,
with b the bank of the centre vertex.

=================  =========
Operand            Bank
=================  =========
centre             b
x - 1, x + 1       b - 1, b + 1
y - 1, y + 1       b - 2, b + 2
zl - 1, zl + 1     b - 3, b + 3
=================  =========

The seven offsets are distinct modulo 8, so a vertex and its in-slice
neighbours lie in distinct banks, and bank b + 4 holds none of them. Only one
z neighbour is in the slice. For zl = 0 the z - 1 neighbour is bin 2k - 1 in
slice k - 1, while for zl = 1 the z + 1 neighbour is bin 2k + 2 in slice k + 1.
The stencil passes therefore read at most six banks a cycle, and the seventh
operand arrives over the halo (section 3.3).

A column read of the slicer (Kaunas-BGS interface, section 7.3) fetches
(x, y, 0), (x, y, 1), (x, y + 1, 0) and (x, y + 1, 1), which lie in banks b,
b + 3, b + 2 and b + 5, so a column is read in one cycle.

3.2 Traversal and write-back
----------------------------

A pass traverses y in the outer loop from 0 to 31, then x from the skewed
start x0(y) = (-2y) mod 8, wrapping at 32, with zl innermost. At pass-relative
cycle t the vertex is y = t >> 6, x = (x0(y) + ((t >> 1) mod 32)) mod 32 and
zl = t & 1. Because x0(y) + 2y is a multiple of 8, the bank of the vertex is

    bank(t) = ((t >> 1) + 3 (t & 1)) mod 8

at all cycles of the pass, rows included. The sequence repeats every 16
cycles. The table below gives one period for an interior vertex, with the
banks that the stencil passes read and the banks left free, bank(t) + 4
first.

=========  ======  ===========================  ============
t mod 16   Centre  Banks read (passes A, B)     Free banks
=========  ======  ===========================  ============
0          0       6 7 0 1 2 3                  4 5
1          3       1 2 3 4 5 0                  7 6
2          1       7 0 1 2 3 4                  5 6
3          4       2 3 4 5 6 1                  0 7
4          2       0 1 2 3 4 5                  6 7
5          5       3 4 5 6 7 2                  1 0
6          3       1 2 3 4 5 6                  7 0
7          6       4 5 6 7 0 3                  2 1
8          4       2 3 4 5 6 7                  0 1
9          7       5 6 7 0 1 4                  3 2
10         5       3 4 5 6 7 0                  1 2
11         0       6 7 0 1 2 5                  4 3
12         6       4 5 6 7 0 1                  2 3
13         1       7 0 1 2 3 6                  5 4
14         7       5 6 7 0 1 2                  3 4
15         2       0 1 2 3 4 7                  6 5
=========  ======  ===========================  ============

Bank bank(t) + 4 is not read at cycle t. Adding 8 to t adds 4 to t >> 1 and
keeps t & 1, so bank(t + 8) = bank(t) + 4, and the same holds for t + 24. A
write-back of the vertex read at t, sent 8 + 16k cycles later, therefore
lands in the one bank that no read of that cycle needs. These are the only
safe latencies of a stencil pass. Pass B writes x and r 8 cycles after the
read, the first safe latency. Its update shares the step multiplier between
alpha and beta and the z multiplier with pass C and prepare, so the stages
from the read to the write-back fit in 8 cycles. A latency of 24 would need
about a thousand more delay registers a slice.

A pass that reads one vertex a cycle (prepare and pass C) conflicts only when
bank(t + L) = bank(t), which happens for L = 0, 5 and 11 modulo 16. Pass C
writes p 6 cycles after its read, and prepare writes 10 cycles after it, its
divider included. A splat reads and writes one bank each at a fixed distance,
and a new splat whose bank is being written in its read cycle waits one
cycle.

A command or column read sent in the cycle after a response reaches the
banks 4 cycles after the response at the earliest (port register, sequencer
address register and bank request register). Each command therefore answers
no earlier than 3 cycles before its last write-back reaches the bank, so no
write-back of a command meets a read of anything sent after its response.
The latencies of each command are given in the table below, counted in the
cycles of section 2.3.

=============  ====================  ===================  ======================
Command        Write-back after the  Response after the   Response after the
               read                  last read            command
=============  ====================  ===================  ======================
clear          none (writes only)    1                    258
prepare        10                    11                   2,060
pass A         none                  7                    2,056
pass B         8                     10                   2,059
pass C         6                     4                    2,053
column read    none                  5                    7
=============  ====================  ===================  ======================

The column read latency of 7 cycles is within the 8 that the Kaunas-BGS
interface, section 7.3, allows. The slicer is sized for 8 (section 4.2).

Within a pass, a read always uses a value that the pass has not yet changed.
A pass writes only the word that it read as centre, and the neighbour reads
of a stencil pass use only p, which passes A and B leave as it was.

``tclsh doc/bank_schedule.tcl 8 6`` enumerates the 2,048 cycles of a pass and
checks the mapping, the bank formula, the six read banks, the free bank, the
write-back latency of pass B (first argument) and of a single-read pass
(second argument), and the column reads. It exits with status 1 on any
conflict, and ``tclsh doc/bank_schedule.tcl 8 10`` checks the latency of
prepare. Run as ``tclsh doc/bank_schedule.tcl 9 6`` it reports 1,980
conflicting cycles of the stencil pass, and run as
``tclsh doc/bank_schedule.tcl 8 5`` it reports 1,021 of the single-read pass.

3.3 Halo
--------

At the cycle when slice k reads (x, y, 0) it also reads (x, y, 1) as the z
neighbour. It sends that value on ``halo_hi_out`` to slice k + 1, which reads
(x, y, 0) of its own bins in the same cycle and needs bin 2k + 1 as the z - 1
neighbour. It sends (x, y, 0) on ``halo_lo_out`` to slice k - 1, which reads
its (x, y, 1) one cycle later. The stages from a read that the sequencer
presents at cycle t to the stencil are given in the table below. All slices
present (x, y, 0) at t.

======  ===========================================  ================================================
Cycle   Local operands                               Halo values
======  ===========================================  ================================================
t       address register of ``bgs_slice_ctrl``
t + 1   request register of ``bgs_bank``, SRAM
        access
t + 2   SRAM output
t + 3   read-data register in ``bgs_bank``
t + 4   operand registers after the crossbar         halo output registers of the sending slice
t + 5   stencil sum of (x, y, 0)                     halo input registers of the receiving slice,
                                                     value from slice k - 1 used by (x, y, 0)
t + 6   stencil sum of (x, y, 1), read at t + 1      value from slice k + 1 used by (x, y, 1)
======  ===========================================  ================================================

A value from the lower neighbour is used 5 cycles after the sequencer
presents its read, 4 cycles after its SRAM access. A value from the upper
neighbour is used 6 cycles after the sequencer presents its read, because
the vertex (x, y, 1) that needs it is read one cycle after (x, y, 0), and
that is 5 cycles after its SRAM access. Counted from the SRAM access, the
latency is therefore at most 5 cycles, the bound of the Kaunas-BGS
interface, section 7.1. A halo input register changes only when (x, y, 0)
is read, so it holds each value for both cycles that use it.

Both ends of each link are registered inside the slices, and the top adds
only wire. No handshake is needed because all slices start each command in
the same cycle. The top ties ``halo_lo_present`` of ``u_slice_0`` and
``halo_hi_present`` of ``u_slice_7`` low, and a slice counts an absent
neighbour neither in deg nor in the stencil sum.

3.4 Units
---------

The units of the slice are listed in the table below.

======================  ================================================================
Unit                    Function
======================  ================================================================
``bgs_slice_ctrl``      command decoding, traversal, read and write-back addresses,
                        response timing
``bgs_bank`` (x8)       SRAM wrapper with address, data and enable registers at the
                        macro inputs and the read-data register at its outputs
``bgs_bank_xbar``       eight banks to the seven operand positions, write steering,
                        halo output registers
``bgs_stencil``         q = (w p + lambda (deg p - sum of neighbours)) >>> 8, halo
                        alignment
``bgs_vector_update``   updates of passes B and C, z = r * recip, partial dot products,
                        response register
``bgs_splat_accum``     four-entry splat buffer, read-modify-write of splats, with the
                        address compare, forwarding multiplexer and adder in one cycle
``bgs_prepare``         mean disparity divider, reciprocal code, rho of prepare
``bgs_readout``         column reads for the slicer
``bgs_clock_gate``      wrapper of the kit clock gate
======================  ================================================================

When two splats on one vertex follow each other, the sum that the adder
produces in one cycle is the operand of the next, so the address compare, the
forwarding multiplexer and the 24-bit and 40-bit adders form a loop of one
cycle. The results of the five previous splats have not reached the bank
before a splat reads it (the fifth is written back in the cycle of the read),
so the newest of them with the same address replaces the word read. A splat
on the bank of the splat being accumulated waits a cycle, because that
splat's write-back takes the bank when the next one reads, unless both are
on one vertex, when the write wins and the reader takes the result from the
fifth entry. The prepare divider (40-bit dividend, 24-bit divisor, 15 quotient
bits, saturating) is a restoring divider of four stages for one vertex a
cycle. The prepare divider, the splat path and the read-out idle in most
phases and are clock-gated.

4 Top
=====

4.1 Units
---------

The units of the top are listed in the table below.

==========================  ============================================================
Unit                        Function
==========================  ============================================================
``bgs_stream_port``         stream port registers, packet tracker, stream side of the
                            FIFO clear
``bgs_stream_fifo`` (x3)    asynchronous FIFO of 16 entries with Gray pointers, one each
                            for match, guide and depth
``bgs_reset_ctrl``          core-side resets and the FIFO clear sequence
``bgs_cfg_decoder``         beat kinds, shadow and working configuration, frame start
``bgs_splat_dist``          vertex, owning slice and c * d of each match, one splat bus
                            with a valid and a ready for each slice
``bgs_solver_ctrl``         phases and commands, response collection, ``stat_phase``
``bgs_reduce``              sum of the eight partial reductions in 67 bits
``bgs_divider``             alpha and beta (Kaunas-BGS interface, section 5.4), radix 4,
                            9 cycles
``bgs_slicer``              column ring, trilinear weights, output packing
``bgs_reset_sync``          reset synchronizer with the ``test_mode`` bypass
``bgs_sync``                two-flop synchronizer for levels and Gray pointers
``bgs_clock_gate``          wrapper of the kit clock gate
==========================  ============================================================

The solver control sends each command to all slices in the same cycle and
sends the next one only after all slices have answered. After passes A and B
the next command leaves 12 cycles after the last response, once the divider
has produced alpha or beta. After prepare and pass C it leaves in the next
cycle. The partial sums of a command are captured in the first slot of the
slicer's column ring, because responses and column data never meet. The
divider and the column ring are clock-gated.

4.2 Slicer
----------

The slicer produces one pixel a cycle through an interpolation pipeline of
eight stages. For each pixel it needs a grid cell of 2 x 2 columns, each
column holding two rows of 16 luma bins. One column read on all slices at
once returns the 32 values of a column (Kaunas-BGS interface, section 7.3). On
a 64-pixel row the x step is half a grid unit, so the pixel crosses into a new
cell every second pixel, and a new column is needed every second cycle. The
``res_*`` bus of each slice is then half used. On a 512-pixel row a new
column is needed every sixteenth pixel.

The slicer keeps the columns in a ring of D slots and fetches ahead in raster
order, including the first columns of the next pixel row. A slot frees when
the pixel leaves the cell whose west column it holds, and it is refilled with
the column D places further on. With R the round trip of a column read, from
the request register of the top through the slice to the ring, the new
column can be used R + 1 cycles after the slot frees, because the freed slot
is counted one cycle later.

Within a 64-pixel row the new column is needed 2D - 3 cycles after its slot
frees. The row end is tighter. Column 30 is the west column of the last four
pixels of the row (pixels 60 to 63, because i0 is clipped to 30), and its
slot takes column D - 2 of the next row. That column is needed at pixel
2D - 6 of the next row, 2D - 5 cycles after pixel 63. The ring must therefore
hold

    2D - 5 >= R + 1

columns. A slice may take 8 cycles to answer a column read, and the request
and ring registers of the top add two, so R = 10 and D = 8. A ring of seven
columns would leave 9 cycles where 11 are needed. The slices answer in
7 cycles, so the ring of eight has one cycle to spare. The slicer RTL records
the ring size and the round trip that sets it. The sustained run of the
testbench slices its 64 x 64 map in 4,116 cycles, 1.005 cycles a pixel.

A step larger than the formula of the Kaunas-BGS interface, section 4.1,
makes the pixel cross cells faster than one every second pixel, and the
slicer then waits for columns. With an x step of 0xFFFF on a 64-pixel row it
takes 1.19 cycles a pixel (38,932 cycles for 64 x 512 in ``test=limits``).
The figure of 1.02 applies to steps from the formula only.

4.3 Configuration and frame start
---------------------------------

Configuration words write the shadow registers. A frame starts at the first
match or end-of-matches beat that the decoder reads after reset or after the
previous frame. The decoder copies the shadow registers into the working
registers before that beat is processed, so words read before it apply to
this frame and words read after it apply to the next. From the end of matches
until the slicer has written the last depth beat of the frame into the output
FIFO, the decoder reads nothing, so later configuration words wait in the
match FIFO and at the port.

5 Clocks and resets
===================

5.1 Clocks
----------

The clocks are given in the table below. The two functional clocks are
asynchronous and cross only at the three FIFOs and the reset and clear
synchronizers of the top.

==============  ===========  ==========  ====================================================
Clock           Period       Mode        Drives
==============  ===========  ==========  ====================================================
``clk_core``    1.000 ns     func        slices, all top logic except the stream side
``clk_stream``  1.667 ns     func        stream side of the FIFOs, port registers, packet
                                         tracker
both            10 ns        shift       scan chains of the same domain
==============  ===========  ==========  ====================================================

5.2 Resets
----------

Functional registers use synchronous resets, because no scan flop of the kit
has an asynchronous reset. Each reset port reaches the registers of a domain
through ``bgs_reset_sync``, two plain flip-flops without a reset. The flop
with an asynchronous clear is barred from mapping, so a synchronizer that
must assert at once gates its output with the reset port. Its release always
waits for two edges of its clock. The synchronizer flops are scanned like
all other registers, and ``test_mode`` connects each reset port directly to
its output. The reset paths are given in the table below.

================  ==============  ================================  ======================================
Reset             Into            Assertion                         Reaches
================  ==============  ================================  ======================================
``rst_core_n``    ``clk_core``    at once, through the gated        configuration at the next edge, the
                                  synchronizer                      reset controller, which holds the
                                                                    engine, the slices (``rst_n``) and
                                                                    the core side of the FIFOs in reset
                                                                    until the FIFO clear ends
``rst_core_n``    ``clk_stream``  at the second ``clk_stream``      input ``tready`` registers at the
                                  edge, through two flops           third edge, clear request of the
                                                                    stream side
``rst_stream_n``  ``clk_stream``  at once, through the gated        handshake outputs at once, port
                                  synchronizer                      registers, packet tracker and clear
                                                                    request at the next edge
``rst_stream_n``  ``clk_core``    at a ``clk_core`` edge, through   reset controller, which holds the
                                  two flops                         engine in reset for the FIFO clear
                                                                    (the configuration is kept)
================  ==============  ================================  ======================================

A stream reset reaches the core through a synchronizer that asserts on a
``clk_core`` edge. All core registers then take it at the same edge, and none
can act on a half-reset state. This matters because the configuration
survives the stream reset. A core reset may assert asynchronously, because a
register that takes it one cycle late is reset a cycle later anyway.

The handshake outputs ``s_match_tready``, ``s_guide_tready`` and
``m_depth_tvalid`` are each the AND of a register and the output of the
stream reset synchronizer, which falls with the port. A stream reset
therefore closes all three ports at once. Nothing behind the ports takes
that AND: the FIFO write enables and pointers see the stream reset only
through the ready registers, at a ``clk_stream`` edge, because the reset
does not reset them and registers written at one edge must agree. A core reset reaches the stream
side through two flops and closes the input ports at the next edge, from
the same registers that enable the FIFO writes, so the fabric and the FIFO
agree on each beat. At most three ``clk_stream`` edges after ``rst_core_n``
falls can still complete an input transfer.

5.3 FIFO clear
--------------

Each FIFO side publishes a Gray pointer that the other side synchronizes. A
pointer that jumps to zero changes in several bits from most values (from 5
it changes three), and a side that sampled it during the jump could see
entries that do not exist. A FIFO is therefore cleared only through a
handshake between the domains, whichever reset starts it. The core side
raises ``clear_request``, the stream side answers with ``clear_ack``, and a
reset seen first on the stream side asks for a clear with ``clear_needed``.
Each level crosses through ``bgs_sync``.

#. A stream reset closes the ports at once (section 5.2), and a core reset,
   as the stream side sees it, closes the input ports at the next
   ``clk_stream`` edge. Either raises ``clear_needed``. On the core side,
   the core reset, the synchronized stream reset or ``clear_needed`` makes
   the reset controller raise ``clear_request`` at the next ``clk_core``
   edge. From then on the engine and the slices are in reset, the core side
   reads no input FIFO and writes no depth word, and it holds its copies of
   the stream pointers at zero.
#. The stream side sees ``clear_request``, and once its ports are closed it
   raises ``clear_ack``. While ``clear_ack`` is high it clears and holds the
   stream pointers, holds its copies of the core pointers at zero and takes
   the target of the packet tracker (section 5.4). A depth packet left open
   is marked to be closed.
#. The core side sees ``clear_ack`` and clears the core pointers. Both sides
   are now cleared.
#. When both resets have ended, as the core side sees them, and
   ``clear_needed`` has fallen, the core side drops ``clear_request``. The
   stream side drops ``clear_needed`` once it has acknowledged and its own
   resets have ended. When it sees ``clear_request`` low it drops
   ``clear_ack`` and opens its ports at the same edge. The core side leaves
   reset when it sees ``clear_ack`` low, or starts a new clear if a reset
   has come again.

No slot is read while a clear is in progress, and neither side is released
before both are cleared. A pointer never moves while the far side holds its
copy of it at zero, so no push or pop is lost in the first cycle of a clear.
A pending depth beat is held in the output port register, outside the FIFO,
so a core reset does not lose it. The clear needs both clocks running, and
the ports stay closed until it completes.

5.4 Packet tracker
------------------

After a core reset the two inputs must resume at the same frame, or the
matches of one frame would be paired with the guide of another. The stream
side keeps, for each input, the number of packets begun (first beat taken)
and the number ended (``tlast`` taken), both 6 bits wide and cleared only by
the stream reset. When the stream side acknowledges a clear, the latest
packet number F begun on either input is taken, and each input discards
beats with ``tready`` high until it has ended its packet F (Kaunas-BGS
interface, section 6.3). An input that has already ended packet F discards
nothing, so a reset before the first beat, or between frames with neither
input into the next packet, loses nothing. If one input has already begun
the next packet, F is that packet, and that frame is discarded on both
inputs.

The engine reads no match of the next frame before the guide of the current
frame has ended, and a match packet has at least one beat. The match input
can therefore lead by no more packets than the beats that it holds unread,
at most 17 in the FIFO and the decoder, and the guide input by one, because a
guide packet is longer than its FIFO. The tracker takes the match input as
ahead when its count leads by less than 32, so packet numbers compared modulo
64 are unambiguous.

After a core reset the stream side also closes a cut depth packet. Once the
pending beat has been taken, one beat with ``m_depth_tlast`` and
``m_depth_tuser`` high and zero data is sent if the last beat taken had no
``tlast``.

6 Test
======

The design has full scan. Flip-flops are replaced by scan flip-flops after
the floorplan and stitched by location after a first global placement. Chains
do not mix clock domains, so no lockup latches are needed, and no chain ends
on the first stage of a synchronizer. The scan flop of the kit has only an
inverted output, so scan data inverts at every stage. The chains are given in
the table below.

=========  ==================  ==============  ========================
Chains     Level               Clock           Ports
=========  ==================  ==============  ========================
2k, 2k+1   ``u_slice_k``       ``clk_core``    ``scan_in[2k+1:2k]``,
                                               ``scan_out[2k+1:2k]``
16, 17     top                 ``clk_core``    ``scan_in[17:16]``,
                                               ``scan_out[17:16]``
18         top                 ``clk_stream``  ``scan_in[18]``,
                                               ``scan_out[18]``
=========  ==================  ==============  ========================

Shift runs at 100 MHz on both clock ports with ``scan_en`` high. Clock gates
are the kit ICG cell behind ``bgs_clock_gate``, with the test enable on
``scan_en``. ``test_mode`` makes both reset ports act directly on their
registers. The RTL declares the scan ports and ties ``scan_out`` low, and the
chains exist only in the layout.

7 Floorplan
===========

7.1 Slice
---------

The slice outline was fixed from its first synthesis at 54% utilization,
counted as standard cells plus macros over the core, with an aspect of about
0.9 in whole sites (0.054 um) and rows (0.270 um). Core and outline coincide,
and the top's channels keep the spacing to the neighbours. The area figures
of the first synthesis and placement are given in the table below.

======================================  =================================
Item                                    Value
======================================  =================================
outline                                 113.130 x 125.820 um = 14,234 um2
macros, 8 x 16.72 x 42.00 um            5,618 um2
standard cells, synthesized             2,095 um2 (15,840 cells)
cells and macros, synthesized           7,713 um2, 54.2%
standard cells, placed                  2,506 um2 (16,706 cells)
cells and macros, placed                8,124 um2, 57.1%
======================================  =================================

The outline replaces an earlier estimate of 120 x 132 um, which rested on
26,000 cells at 0.113 um2 each.

All 139 signal pins of ``fakeram_256x64`` are on its west long side (42 um,
M4, 0.288 um pitch). The eight macros stand in two rows of four across the
north part of the slice, in facing pairs. In each pair an MY macro with its
pins to the east and an R0 macro with its pins to the west face a vertical
channel of 18 um. Along each pair the channel holds the read-data registers
and the hold buffers of the 148 inputs of the two macros, and it runs down
through both rows to the datapath band in the south part. The widths across
the slice add up as

    4 x 16.72 + 2 x 18.00 = 102.88 um of 113.13 um.

The west pair stands on the west edge and the east pair on the east edge,
which leaves 10.25 um of logic between their backs. Both macro rows sit on
whole M4 pitches at the top of the slice, the north row from y = 83.808 um
to 125.808 um and the south row from 40.848 um to 82.848 um. The rows stand
0.96 um apart, because a wire into the lowest pin of a north macro broke the
M4 spacing to the obstruction of an abutting south macro. This leaves a
datapath band of 40.8 um along the south edge. A strip of
2.16 um along the pin edge of each macro, beyond its halo, is held at 50%
density for the hold buffers that come with the clock tree, and a soft
blockage 4 um high keeps the datapath out of the mouth of each channel.

The pins of the slice are placed as in the table below.

==========  ==========================================================  =====
Edge        Ports                                                       Pins
==========  ==========================================================  =====
south       ``clk_core``, ``rst_n``, ``scan_*``, ``test_mode``,          172
            ``ctl_*``, ``splat_*``, ``res_*``
west        ``halo_lo_*``, next to the datapath band                     33
east        ``halo_hi_*``, next to the datapath band                     33
==========  ==========================================================  =====

The slice routes signals on M1 to M6, and its supply pins are its M6 straps.

7.2 Top
-------

The slices stand in two rows of four, and the slice chain bends around the
keep-out in an arch. The positions are given in the table below, west to
east, with the span of each in x before the slices are snapped to the grid.

===============  ==============  ==============  ==============  ==============  ==============
Row              First           Second          Third           Fourth          Fifth
===============  ==============  ==============  ==============  ==============  ==============
north, R0        north-west      ``u_slice_2``   ``u_slice_3``   ``u_slice_4``   ``u_slice_5``
                 pocket
                 8.2 to 88.2     88.2 to 201.4   213.4 to 326.5  338.5 to 451.6  463.6 to 576.8
south, R180      ``u_slice_1``   ``u_slice_0``   keep-out and    ``u_slice_7``   ``u_slice_6``
                                                 margins
                 8.2 to 121.4    133.4 to 246.5  246.5 to 338.5  338.5 to 451.6  463.6 to 576.8
===============  ==============  ==============  ==============  ==============  ==============

The north row is R0 and the south row R180, so the south edge of each slice,
with its datapath and top-facing ports, faces the horizontal channel between
the rows, where the top buses and the clock trunk run. In the north row the
halo output of each slice meets the halo input of the next across a vertical
channel. In the south row the rotation puts ``halo_hi_*`` on the west edge,
so ``u_slice_0`` meets ``u_slice_1`` and ``u_slice_6`` meets ``u_slice_7``.
The link from ``u_slice_1`` to ``u_slice_2`` runs up the west side, and the
link from ``u_slice_5`` to ``u_slice_6`` down the east side. The ends of the
chain, ``u_slice_0`` and ``u_slice_7``, stand beside the keep-out.

Both rows span the same width. The south row has the keep-out and its
margins (92 um) between its second and third slice, and the north row has
the 80 um pocket at its west end and a third channel, because
80 + 12 = 92 um. The north row therefore has no gap at its centre. The arch
is 568.52 x 263.64 um, and the floorplan centres it in the die of
585 x 280 um, which leaves edges of 8.24 um to the west and east and 8.18 um
to the south and north. The floorplan stops with an error if an edge is
narrower than the core margin and the slice halo together (2.16 um). The
sums of widths and heights are given in the table below.

================  ==============================================================================  ===========
Direction         Sum, um                                                                         Total
================  ==============================================================================  ===========
width, south row  8.24 + 113.13 + 12 + 113.13 + (6 + 80 + 6) + 113.13 + 12 + 113.13 + 8.24          585.00 um
width, north row  8.24 + 80 (pocket) + 113.13 + 12 + 113.13 + 12 + 113.13 + 12 + 113.13 + 8.24      585.00 um
height            8.18 + 125.82 + 12 + 125.82 + 8.18                                              280.00 um
================  ==============================================================================  ===========

The die is 2.1 times as wide as tall. The slices are then placed on the site
and row grid and stepped until their pins lie on the routing tracks of the
top. The channels between slices are 12 um before this snapping, the largest
that the specification allows, and the placed top has channels of 11.72 um
between slices and 11.88 um between the rows.

The north-west pocket, about 86 x 133 um between the west edge of the core
and ``u_slice_2``, lies under the stream pins. It holds the stream port
registers and the three FIFOs, so the port registers stay close to their pins
and on one clock branch.

The 80 x 80 um keep-out sits at the middle of the south edge, from
x = 252.5 um to 332.5 um and from y = 0 to 80 um, with a 6 um margin on its
three inner sides. It takes no cells and no routing below M8. The centre
pocket above it, about 90 x 55 um between ``u_slice_0`` and ``u_slice_7``,
holds the configuration decoder, solver control, reductions, divider, splat
distributor and slicer, next to the ``res_*`` buses that they read. The
decoder stands there, and not under the stream pins, because its configuration
registers feed the arithmetic of the splat distributor directly. From the
north-west pocket that path missed 1 GHz by 317 ps at placement (TNS -4.2 ns),
and in the centre pocket the worst slack became -33 ps (TNS -0.2 ns). The
registered read port of the match FIFO spans the distance instead. A logic
cell joins a pocket when every register, block or port that it feeds belongs
to that pocket's units.

The pins of the top are placed as in the table below.

==========  ==================================================================  =====
Edge        Ports                                                               Pins
==========  ==================================================================  =====
north       ``s_match_*``, ``s_guide_*``, ``m_depth_*``, ``clk_stream``,          177
            ``rst_stream_n`` over the north-west pocket, ``clk_core``,
            ``rst_core_n``, ``stat_phase`` over the channel between
            ``u_slice_3`` and ``u_slice_4``
west        ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` at the          40
            channel between the rows
==========  ==================================================================  =====

The top routes signals on M1 to M7. M8 and M9 carry only power.

7.3 Channel between the rows
----------------------------

The slices take M1 to M6 over their whole area, and M7 runs north to south,
so all east-west signals of the top run in the 12 um channel between the
rows. Its busiest point is between the two pockets, at about x = 200 um. The
signals that cross it are estimated in the table below.

=====================================================================  =======
Group                                                                  Signals
=====================================================================  =======
match beats, FIFO to decoder (data 51, valid, pop)                     53
guide words, FIFO to slicer                                            34
depth words, slicer to FIFO (data and last 65, push, level 5)          71
resets and FIFO clear                                                  6
commands and splat bus, broadcast to the west slices                   97
splat valid and ready, ``res_*``, for about 2.5 slices                 168
total                                                                  429
=====================================================================  =======

The channel offers about 770 horizontal tracks on M2, M4 and M6 together
(333, 250 and 187) before rails and straps. The estimate fills 56% of them,
and M4 and M6 alone (437 tracks) would be nearly full. This is the main
routing risk of the top, and global routing overflow in this channel is the
figure to watch. Moving the decoder to the centre pocket took its decoded
matches (51) and working configuration (68) out of the channel, in exchange
for the 53 signals of the match FIFO read port.

7.4 Outline goals
-----------------

The outlines of both levels were fixed at RTL freeze and are held as goals
on the die area in the specification's limits. They are given in the table
below beside the die area that the sign-off placement check measured
(runs slice-signoff-8 and top-signoff-7 of release 1.0, and the same in
slice-signoff-15 and top-signoff-10 of release 1.1).

==============  ======================  ============  ============
Level           Outline                 Goal          Measured
==============  ======================  ============  ============
``bgs_slice``   113.130 x 125.820 um    14,300 um2    14,234 um2
``kaunas_bgs``  585.000 x 280.000 um    164,000 um2   163,800 um2
==============  ======================  ============  ============

8 Power grid
============

8.1 Bumps
---------

VDD and VSS bumps alternate on a 50 um staggered array over the die, at sites
(25 + 50i, 25 + 50j) um, VDD where i + j is even. Each bump is taken as a
20 um square pad. The die holds 12 x 5 = 60 sites. The four sites whose pads
touch the keep-out, (275, 25), (275, 75), (325, 25) and (325, 75), belong to
the thermal sensor, which leaves 56 bumps, 28 of each net. The bumps are the
only supply entry.

8.2 Straps
----------

The grid layers are given in the table below, with the width of each strap
and the pitch at which the straps of one net repeat. VDD and VSS alternate at
half that pitch, and on M1 and M2 they follow the rows. The margin of each
slice is recorded in the grid note.

=========  ===========  ======  =================  ============================================
Layer      Direction    Level   Width, pitch (um)  Role
=========  ===========  ======  =================  ============================================
M1, M2     rails        both    0.018, 0.54        cell rails
M5         vertical     slice   0.12, 5.4          joins the rails and the SRAM supply bars on
                                                   M4
M6         horizontal   slice   0.288, 5.4         supply pins of the slice, symmetric about its
                                                   horizontal centre line
M5         vertical     top     0.216, 2.7         over the top's own cells
M6         horizontal   top     0.288, 5.4         over the top's own cells
M7         vertical     top     0.544, 10.8        over each slice at fixed positions relative
                                                   to it, landing on its M6 straps, and over the
                                                   top's own cells
M8         horizontal   top     1.5, 5.0           VDD and VSS interleaved, crosses the keep-out
M9         vertical     top     1.5, 5.0           VDD and VSS interleaved, several straps of
                                                   each net under every pad, not over the
                                                   keep-out
=========  ===========  ======  =================  ============================================

On M8 and M9 the VDD straps are centred 1.25 um and the VSS straps 3.75 um
into each 5 um period from the die origin, and straps of 1.5 um need 1 um of
spacing, which sets the width. Every 20 um pad covers four straps of the net
it carries. M9 stays off the keep-out because the bump sites over it are not
ours. The M7 straps over a slice are symmetric about its vertical centre
line, net for net, so they have the same positions relative to the slice
under R0 and R180. The M6 pattern of the slice is symmetric about its
horizontal centre line, so each M7 strap lands on the same net in both
orientations, and every slice receives 494 landings. The top's M5 has twice
the platform's width and density (section 8.3).

8.3 IR budget
-------------

Static IR drop must stay within 3% per rail at 1.25 times peak power. Static
drop is proportional to current, so at the measured peak power the budget is
3% / 1.25 = 2.4%. The drops of the two levels add, and the budget is divided
as in the table below, at the typical corner (0.70 V).

=============================================  ======  =======
Share                                          Drop    At 0.70 V
=============================================  ======  =======
top, bump to the M7 landings on a slice        1.8%    12.6 mV
slice, M7 landing to cell                      0.6%    4.2 mV
sum at peak power                              2.4%    16.8 mV
sum at 1.25 times peak power                   3.0%    21.0 mV
=============================================  ======  =======

The top takes three quarters because its path is the long one. Current reaches
a slice from bumps 50 um apart through M9, M8 and M7, and the slices beside
the keep-out draw from bumps farther away, since the four sites over the
keep-out are lost. Inside a slice the current has at most half the M7 pitch to
travel along M6 before it drops through M5 to the rails. The drop along a
strap fed at both ends grows with the square of the feed distance. At a
landing pitch of 40 um the M6 drop alone was estimated at about 0.9% over the
macros, so at 20 um it is about 0.23%, which leaves about 0.37% of the slice
share for M5, the rails and the vias. The M7 pitch over the slices must
therefore be at most 20 um. It is 10.8 um, at which the M6 drop scales to
about 0.07%.

The slice is signed off with the landing points of the M7 straps on its M6
straps as its sources, so the drop along M6 between landings counts in its
share. The top is signed off from its bumps, with each slice as a macro. A
script of the project computes the drop of each slice instance on the joined
top and slice grids, which gives the margin of each slice for the grid note.

The top's placement stage estimates the static drop of both rails from the
sign-off bump sources, with each slice drawing a planned 40 mW (its eight
SRAMs at 2.5 mW and as much again for its cells). With the top's M5 as built,
the slice landings drop about 0.9% and the top's own cells above the keep-out
1.3% on VDD and 0.9% on VSS, within the 1.8% of the top. With the platform's
M5 (0.12 um every 5.4 um) those cells dropped 2.7%. These figures are
estimates, and no static IR drop has yet been measured at sign-off.

8.4 Peak power
--------------

Peak power is the iterate phase of the sustained run, from ``solve_start_ns``
to ``solve_end_ns``, with all 64 macros accessed every cycle. Each macro
counts as 2.5 mW at that rate, 160 mW for the 64. The typical-only kit Liberty
gives each ``fakeram_256x64`` about 2.7 mW at 1 GHz from its clock pin alone
(1.345 pJ on each edge), which covers the 2.5 mW. Power and IR figures that
include the macros are therefore estimates. The power of the cells comes from
the activity of the same run.

9 Timing budget
===============

9.1 Corners
-----------

Timing is signed off at the corners in the table below, with 5% on-chip
variation, early and late, on cells and nets.

==================================  =====================  ================
Corner                              Checks                 Uncertainty
==================================  =====================  ================
SS, 0.63 V, 100 C                   setup and hold         setup 30 ps on
                                                           ``clk_core``,
                                                           50 ps on
                                                           ``clk_stream``,
                                                           hold 10 ps
FF                                  hold                   hold 10 ps
TT, 0.70 V, 25 C                    power and IR drop      none
==================================  =====================  ================

9.2 Register to register
------------------------

The logic budget between two core registers at SS is derived in the table
below. The flop figures are those of the kit scan flop at about 5 fF of load.

==================================================  =======
Item                                                ps
==================================================  =======
clock period                                        1,000
setup uncertainty                                   -30
clock to output of the launching flop               -114
setup of the capturing flop                         -36
left for logic and wire, late derate included       820
logic and wire at SS without derate (820 / 1.05)    about 780
==================================================  =======

The derate also stretches the launch clock path and shortens the capture
clock path by 5% of the tree latency each, and that skew comes out of the
same 780 ps. The RTL is pipelined for this budget, about 800 ps of logic a
stage in round figures.

9.3 SRAM paths
--------------

The SRAM view of the kit is typical only (0.70 V, 25 C). Its instances are
derated by 10%, so the clock-to-output of 218 ps counts as 240 ps at SS. The
10% is a rule of the sign-off and not a characterization, and a real SRAM can
slow down by more than that at the slow corner. The figure is therefore an
estimate, and so is each figure that rests on it. The read data goes only to
the read-data register in the pin channel, and this short path keeps the
estimate safe. Its budget is given in the table below.

==================================================  =======
Item                                                ps
==================================================  =======
clock period less setup uncertainty                 970
SRAM clock to output, derated (estimate)            -240
wire in the pin channel and setup of the register   -60
margin (estimate)                                   670
==================================================  =======

The read path would still close if the real access time were twice the
derated figure. The SRAM inputs need 50 ps of setup and 50 ps of hold (55 ps
derated). The address, data and enable registers of ``bgs_bank`` drive the
pins from the channel, so setup is easy, while hold needs delay cells,
because the clock to output of a flop at FF is about 44 ps. The sizing rule
of section 1.2 allows five buffers an input for this.

9.4 Stream ports
----------------

The stream ports have 750 ps input delay and 830 ps output delay against
``clk_stream``, counted from the mean clock arrival at the port registers.
The budgets left inside the block are given in the table below.

===========  ====================================================  =========
Direction    Budget                                                Inside
===========  ====================================================  =========
input        1,667 - 750 - 50 (setup uncertainty)                  867 ps
output       1,667 - 830 - 50                                      787 ps
===========  ====================================================  =========

Each stream port is registered right at the pin, in the north-west pocket,
so the inside paths are a buffer and a short wire, and the margin is large.
With an input delay of 0 ps at hold, the path from pin to register must
exceed the hold time of the register plus 10 ps, which may need a delay cell.
The port registers must sit on one local clock branch, because the sign-off
measures their spread around the mean arrival.

9.5 Slice ports and crossings
-----------------------------

Each slice port is driven by a register or captured by a register next to
the port, so a path between a slice and the top is one register, a wire of
at most about 300 um, and the register at the other end. The period is split
at every slice port. The slice keeps 40% for its own side, and its
constraints and its sign-off give the outside 60% as input and output delay
against the mean clock arrival, for the wire and the register of the top.
The longest such wires are the ``res_*`` buses of ``u_slice_1``,
``u_slice_2``, ``u_slice_5`` and ``u_slice_6`` to the centre pocket, and the
halo links from ``u_slice_1`` to ``u_slice_2`` and from ``u_slice_5`` to
``u_slice_6``.

The other ports of the top are budgeted as in the table below, against the
mean clock arrival of the clock named.

===============================  ======  ==================  ===============================
Ports                            Mode    Clock               Delay outside the block
===============================  ======  ==================  ===============================
``stat_phase``                   func    ``clk_core``        output 500 ps
chains 0 to 17                   shift   ``clk_core``        40% of the period (4 ns)
chain 18                         shift   ``clk_stream``      40% of the period (4 ns)
``scan_in``, ``scan_out``        func    none                not timed
stream ports                     shift   ``clk_stream``      as in func (750 ps in, 830 ps
                                                             out)
===============================  ======  ==================  ===============================

The scan ports are not timed in the functional mode, because they carry
nothing there, and the chain ends in the far slices would otherwise be held
to a 1 GHz budget at the west edge.

Paths between ``clk_core`` and ``clk_stream``, and from the reset ports, are
bounded to 1.0 ns without clock latency. The bits of a Gray pointer therefore
reach the first synchronizer stage within one core cycle of each other, and a
reset reaches all registers of its domain within one cycle.

10 Sign-off
===========

Two levels are signed off, ``bgs_slice`` first and then ``kaunas_bgs``. The
slice is tested where it stands, by the top-level testbench, and the top reads
the slice as a macro from its LEF, GDS and one Liberty view a corner. Scripts
of the project check what the sign-off command does not measure, which is flat
timing of the whole engine, the scan shift simulation through every chain, the
four-state reset simulation, utilization, channel widths and pin sides, the
SLVT share of each level (at most 35% of cells), and the IR drop of each slice
instance. Sections 10.1 and 10.2 describe the changes of releases 1.2 and
1.3 as they were made. Their scripts run at commit ed7c241, and the
repaired engines of section 13 are laid out anew without them.

10.1 Metal-only change of release 1.2
-------------------------------------

Release 1.2 takes an iteration count of 0 as 1 (Kaunas-BGS interface,
section 4.1) and makes the change in metal alone on the released top, with
its spare groups. The frozen RTL, testbench, flow and release 1.1
configurations are not edited, so ``make`` still rebuilds release 1.1. The
RTL and test changes are patches in ``eco/`` that ``make`` applies to a copy
in the ECO's build folder, where the patched RTL is also synthesized. The
rebuilt release 1.1 layouts must match the checksums of their release
record before the ECO starts.

The patch is derived, not typed. The registers whose next state differs
between the patched synthesis and the rebuilt routed netlist are found by
simulating both, and each one's new logic is mapped, with the routed
netlist's net names, onto two-input NAND and NOR gates and inverters, which
the groups hold as NAND2, NOR2, AOI22 with one pair on tie-low, OAI22 with
one pair on tie-high, and INV. The ECO stage rewires those spares in the
release database, removes the wires of every net whose pins changed and
routes them again, and the top's own final stage then writes the patched
database, netlist and extraction in ``build/kaunas_bgs_eco/``.

The patched top is signed off by the configuration ``kaunas_bgs_eco``, with
the top's locked limits, the patched design and bench, and a ``[frozen]``
table that compares its final DEF with the release 1.1 DEF. The base
layers, pins, pin order, outline, ports and clock tree must not change, and
the router may change wires and vias on the signal layers, M2 to M7 and V1
to V6. Its goals are zero cells added, removed, resized and moved. The
slice does not change and is signed off in the same run of ``make
signoff``, and the own checks run on the patched top.

10.2 Base-layer change of the slice in release 1.3
--------------------------------------------------

Release 1.3 rounds the reciprocal code of prepare to nearest (Kaunas-BGS
interface, section 5.3). With the floor, 16 + mu never exceeds
512 / (16 + f), so the reciprocal, and z with it, is low at every code.
Taking the error of a code as (16 + mu) (16 + f) / 512 - 1, the floor gives
-2.3% on average over the sixteen codes and -5.1% at f = 11. Rounded, the
mean is -0.4% and the worst is -3.1%, at f = 0, where the clamp holds mu
at 15. The RTL change is ``eco/slice_rtl.patch``, on the table of
``bgs_prepare`` that feeds ``stage2_mu``, and the test change is
``eco/slice_tb.patch``, on the reference model. Both stack on the release
1.2 patches, and ``make`` applies all four in order to a copy in
``build/bgs_slice_eco/src/``. The frozen sources, the release 1.1 and 1.2
configurations and the release 1.2 patches and make rules are not edited,
so ``make`` still rebuilds releases 1.1 and 1.2 exactly.

The change was planned in metal alone inside the slice, so that one new
slice layout serves all eight instances. The spare-cell derivation of
release 1.2, run on the slice, finds three registers changed, bits 0 to 2
of ``u_prepare.stage2_mu``. Synthesis merged the fraction selection and the
code table into one cone of the eleven ``stage1_diagonal`` bits, and the
release netlist has no net for the four fraction bits. The new logic must
therefore be built from the diagonal bits, which takes far more two-input
gates than the groups within reach hold (Kaunas-BGS design review,
section 4). The change is made in the base layers of the slice, as a patch
on the released database, and the specification is not cut to fit.

The slice starts from the rebuilt release 1.1 slice and the top from the
release 1.2 top, both held to the checksums of their release records. The
change writes its databases, netlist, GDS, extraction and views in
``build/bgs_slice_eco/``, and the top with the changed slice is merged and
judged in ``build/kaunas_bgs_eco_slice/``. Nothing under
``build/bgs_slice/`` is written, because the release 1.1 and 1.2 tops merge
its GDS and the slice's ``[frozen]`` table starts from its DEF.

The patch copies the patched synthesis's cone of the three registers into
the released database and removes the cells of the old cone that fed those
registers alone. It is derived again on every build and must equal the
committed ``eco/slice_patch.csv``. The fill is removed, the new cells are
placed by the legalizer while every other cell is locked, and the fill is
put back. The router moves neighbouring wires whatever their wire type, so
the changed nets are routed in a session of their own, read from a copy of
the patched DEF, in which every other routed net is special and keeps its
shapes as ROUTED special wires. The signal layers of that route are M2 to
M4. The new wiring is spliced into a copy of the patched DEF, the router's
check must find no marker on it, and the slice's final stage follows.

A comparison of the patched DEF with the start, net by net and layer by
layer, stops on a changed shape of a net that the patch does not change and
on a changed layer outside M1 to M4 and V1 to V3, unless the release names
that net or layer with its reason. Its output is the release's list of masks
and of nets routed again. The changed slice is signed off by
``bgs_slice_eco``, with the slice's locked limits, the patched design and
bench (the top's bench, instance ``dut.u_slice_0``) and the patched slice
synthesis as ``files.synth``. Its ``[frozen]`` table starts from the
release 1.1 slice DEF, keeps the pins, pin order, outline, ports and clock
tree, and holds every layer, with the nets of the committed comparison as
its exceptions. Its goals bound the cells added and removed to the patch
file's counts, the cells resized and moved to zero, and ``nets_rerouted``
to the length of that list. Six planted faults each put one changed code
back to its release 1.2 value, and the patched bench must fail on each. The
slice's LEF must equal that of release 1.1, byte for byte.

The top's layout is that of release 1.2, byte for byte. It is merged with
the new slice GDS and signed off by ``kaunas_bgs_eco_slice``, with the
top's locked limits, the new slice's GDS, Liberty views and power, the
patched design and bench, and the ``[frozen]`` table of release 1.2, which
starts from the release 1.1 top DEF. The record rows of both configurations
are written by development runs and committed before the release. One
``make signoff`` from an empty build folder then rebuilds releases 1.1 and
1.2 to their checksums, makes the change, signs off both configurations and
runs every own check on the release 1.3 build, and the release runs of the
sign-off command judge the same build.

11 The 1.1 GHz grade
====================

The 1.1 GHz grade runs ``clk_core`` at 0.909 ns, which shortens an
iteration of 6,193 cycles from 6.19 to 5.63 us. It is a new base-layer
implementation of both levels with the function of release 1.3, made as a
drop-in for release 1.3, with modules, instances, ports, clocks and modes
named as in section 1.1. Since the repair of section 13 it is built by
``make GRADE=1100`` into ``build/bgs_slice_1100_repair/`` and
``build/kaunas_bgs_1100_repair/`` and signed off as ``bgs_slice_1100_repair``
and ``kaunas_bgs_1100_repair``.

11.1 What the grade keeps and changes
-------------------------------------

The items of the grade are given in the table below.

==========================  ==================================================================
Item                        1.1 GHz grade
==========================  ==================================================================
function                    release 1.3's with the repair: the RTL and bench of ``rtl/`` and
                            ``tb/`` with the release 1.2 and 1.3 patches and the repair's,
                            applied to a copy in ``build/bgs_slice_1100_repair/src/``
design files                of the grade's own, with ``clk_core`` first at 0.909 ns (period
                            and target), so that every bench run and the power workload run
                            at the grade's period
constraints                 ``constraints/bgs_slice_1100.sdc`` and
                            ``constraints/kaunas_bgs_1100.sdc``: ``clk_core`` 909 ps in
                            ``func``, the crossing and reset bounds at the functional core
                            period in both modes; ``clk_stream``, the shift period, the
                            stream and status budgets and the uncertainties as at 1.0 GHz
pins                        every signal pin of both levels placed from a table written from
                            the release 1.1 LEFs
floorplan, grid, scan       those of release 1.1: macro places and orientations, channels,
                            datapath band, pockets, straps, chains, spare groups
slice views at the top      the grade's own slice LEF, Liberty, GDS and power, named by make
                            variables of the grade
==========================  ==================================================================

11.2 Timing budget
------------------

The slice keeps 40% of the period at each port (364 ps) and the top the
other 60%. The release 1.3 layouts timed at 0.909 ns passed at every port
group on both sides of the boundary, by +71.6 ps at the least, so the split
is kept. The slice's failing paths at that measurement (vector update,
prepare, stencil and splat accumulator, up to 56.8 ps short) were limited
by logic depth and were closed by synthesis and repair at the new period.
No useful skew was taken, and the SRAMs keep the clock feed of release
1.1, within 10 ps of the registers' mean arrival.

The paths between ``clk_core`` and ``clk_stream``, and from the reset ports,
are bounded to 0.909 ns without clock latency. A stream output that the
stream reset clears has the bound less its output budget, 909 - 830 =
79 ps, from ``rst_stream_n``. Synthesis reaches the three such outputs
through the synchronizer's OAI21, an inverter and an AND2, which with the
port buffers miss by 4 ps whatever their sizes. After synthesis,
``grade/reset_last.py`` therefore makes each output's AND2 take the reset
port itself and forms the rest of its term ahead of it, which leaves the
reset two port buffers and one gate.

11.3 Power
----------

The SRAMs draw their energy per access at the faster rate, and power at the
workload rises about 10%. The slice's own drop is measured at its first
placed attempt and its grid is strengthened if the drop passes 0.57% of
VDD. Each slice instance's drop at 1.25 times peak power is computed on the
grade's layouts, as for release 1.1.

12 The six-slice derivative
===========================

The derivative ``kaunas_bgs6`` is the engine with six slices, 12 luma bins
and 48 SRAM macros, for an SoC that accepts 12 bins in a smaller outline. It
runs at 1.0 GHz with the iteration time and slicing rate of release 1.3, and
has the function of the 1.0 GHz engine in every other respect. Its slice is
that engine's slice as it was signed off, read with the same LEF, Liberty
views, GDS and power, byte for byte, so only the top is laid out for the
derivative. Since the repair of section 13 it is built by
``make DERIVATIVE=6`` into ``build/kaunas_bgs6_repair/`` around the 1.0 GHz
grade's repaired slice and signed off as ``kaunas_bgs6_repair``.

12.1 Names and what stays fixed
-------------------------------

The items of the derivative are given in the table below.

==========================  ==================================================================
Item                        Six-slice derivative
==========================  ==================================================================
sign-off name               ``kaunas_bgs6_repair`` (``kaunas_bgs6`` before the repair),
                            module ``kaunas_bgs`` with ``N_SLICES`` 6, instances
                            ``u_slice_0`` to ``u_slice_5``
slice                       ``bgs_slice`` of the 1.0 GHz grade, read from
                            ``build/bgs_slice_repair/`` and judged by its sign-off run
function                    the RTL of ``rtl/`` with ``eco/rtl.patch``,
                            ``eco/slice_rtl.patch``, ``kaunas_bgs6/rtl.patch``, which sets
                            ``N_SLICES`` to 6 and drops ``u_slice_6`` and ``u_slice_7``, and
                            ``repair/rtl.patch``
testbench                   the bench with the release 1.2 and 1.3 patches,
                            ``kaunas_bgs6/tb.patch``, which takes the slice count, and from
                            it the bins, from the define ``BGS_SLICES`` of the derivative's
                            design file, and ``repair/tb.patch``
ports                       as release 1.3, except ``scan_in`` and ``scan_out``, which are
                            2 x 6 + 3 = 15 bits wide
limits                      ``signoff/kaunas_bgs6.limits.toml``, those of ``kaunas_bgs`` at
                            1.0 GHz with an outline goal of at most 142,000 um2
constraints and settings    ``constraints/kaunas_bgs6.sdc`` and ``flow/kaunas_bgs6/``, with
                            chains 0 to 11 in the slices, 12 and 13 at the top on
                            ``clk_core`` and 14 on ``clk_stream``
folders                     ``build/kaunas_bgs6_repair/``, views in
                            ``views/kaunas_bgs6_repair/``
==========================  ==================================================================

The 8-slice constraints, settings and check targets name chains 16 to 18 and
a die 585 um wide, so the derivative has its own and the 8-slice files are
not edited. A flow script that both share keeps its 8-slice results byte for
byte. The distributor takes the bin as (luma x 12 + 128) >> 8, clamped to
11, and the slicer takes luma x 12 / 256 with the weight of its low 8 bits
(Kaunas-BGS interface, section 9). Every slice still holds 2,048 vertices,
so an iteration still takes 6,193 cycles, and the reductions add six partial
sums instead of eight.

Each luma that the 8-slice bench writes for 16 bins is computed from the bin
count in the derivative's bench, bin b at round(256 b / 12), and each slice
gets one guide band. The bench asserts against the model that the saturating
frames give every vertex exactly one match and that each slice, ``u_slice_5``
included, takes the pile-up matches sent for it (Kaunas-BGS design review,
section 6).

12.2 Floorplan
--------------

The die keeps two rows and the keep-out at the middle of its south edge. The
north row holds four slices and the south row two, one each side of the
keep-out. The chain runs from ``u_slice_0``, west of the keep-out, up to
``u_slice_1`` at the west end of the north row, east along that row to
``u_slice_4`` and down to ``u_slice_5``, east of the keep-out. Its ends stand
beside the keep-out, as in the 8-slice arch. The north row is R0 and the
south row R180, so the datapath band and the top-facing ports of every slice
face the channel between the rows (section 7.2).

``flow/kaunas_bgs6/floorplan.tcl`` computes every position from the slice
LEF (113.13 x 125.82 um), the die, the channel width of 12 um, the keep-out
with its 6 um margin and a table in ``flow/kaunas_bgs6/settings.tcl`` that
gives each slice its row and column. The north row spans
4 x 113.13 + 3 x 12 = 488.52 um, which leaves edges of 8.24 um in a die
505 um wide. The keep-out is centred at x = 212.5 to 292.5 um, so its margin
runs from 206.5 to 298.5 um, and each south slice stands between the margin
and a pocket of 206.5 - 113.13 - 8.24 = 85.13 um. The sums are given in the
table below.

================  ============================================================================  =========
Direction         Sum, um                                                                       Total
================  ============================================================================  =========
width, north row  8.24 + 113.13 + 12 + 113.13 + 12 + 113.13 + 12 + 113.13 + 8.24                505.00 um
width, south row  8.24 + 85.13 (south-west pocket) + 113.13 + (6 + 80 + 6) + 113.13 + 85.13     505.00 um
                  (south-east pocket) + 8.24
height            8.18 + 125.82 + 12 + 125.82 + 8.18                                            280.00 um
================  ============================================================================  =========

The die is 505 x 280 um = 141,400 um2, 1.8 times as wide as tall and 14%
smaller than the 8-slice die. The development sign-off run of 2026-12-24
(``top6-signoff-dev-1``) measured a die area of 141,400 um2 against the
outline goal of 142,000 um2. The script stops with an error if a channel
is wider than 12 um, an edge is narrower than the core margin and the slice
halo together (2.16 um), or a south slice enters the keep-out or its
margin, and no position is typed in. ``u_slice_0`` would end exactly where
the margin begins (93.37 + 113.13 = 206.50 um), so the two south slices are
snapped away from the keep-out, toward their pockets, and the north row is
snapped from the west, each slice toward its neighbour. The slices then
stand as in the table below, from the floorplan stage of the derivative's
first layout, the one that ``top6-signoff-dev-1`` judged.

==============  =====  ======  ======================  ======================
Instance        Row    Orient  x, um                   y, um
==============  =====  ======  ======================  ======================
``u_slice_1``   north  R0      8.640 to 121.770        146.880 to 272.700
``u_slice_2``   north  R0      133.488 to 246.618      146.880 to 272.700
``u_slice_3``   north  R0      258.336 to 371.466      146.880 to 272.700
``u_slice_4``   north  R0      383.184 to 496.314      146.880 to 272.700
``u_slice_0``   south  R180    93.150 to 206.280       9.180 to 135.000
``u_slice_5``   south  R180    298.782 to 411.912      9.180 to 135.000
==============  =====  ======  ======================  ======================

The channels are 11.718 um between the slices of the north row and
11.880 um between the rows. ``u_slice_0`` ends 0.22 um short of the keep-out
margin and ``u_slice_5`` starts 0.28 um beyond it. Every slice pin lies on a
routing track of the top.

The keep-out is 80 x 80 um from x = 212.5 to 292.5 um and y = 0 to 80 um.
Together with its margin, the box from (206.5, 0) to (298.5, 86) um takes no
cells and no routing below M8. V8 and M9 are kept out of it as well, so the
M9 straps stop at its edge while the M8 straps cross it. The rows are split
around the box, so that no tap or end cap falls inside it.

12.3 Pockets
------------

The top's logic is placed in pockets that follow its data flow. Four slices
fill the north row, so the die has no pocket under the stream pins like the
north-west pocket of the 8-slice top. The stream side moves to the
south-west pocket instead, and its nets come down to it on M7 over
``u_slice_1``. The pockets as built by the floorplan stage of the first
layout are given in the table below.

===========  ================  ==========================================  ======  ======  =====
Pocket       Size, um          Units                                       Cells   um2     Full
===========  ================  ==========================================  ======  ======  =====
south-west   91.0 x 135.0      stream port, match, guide and depth FIFOs,  4,738   1,229   10%
                               reset controller, FIFO read registers of
                               the decoder and slicer
centre       90.3 x 55.0       decoder, solver control, reductions,        15,403  2,988   60%
                               divider, splat distributor, slicer
south-east   about 91 x 135    none                                        0       0       0%
===========  ================  ==========================================  ======  ======  =====

The stream port registers and the three FIFOs stand in the south-west
pocket, where the stream nets arrive over ``u_slice_1``, so the port
registers stay near their pins and on one clock branch. The reset controller
joins them, because the stream port's synchronizers and clear handshake feed
it. The FIFO read data is taken into the decoder's and slicer's beat
registers in the same pocket, so one registered word crosses the row channel
toward the centre.

The centre pocket lies above the keep-out, between ``u_slice_0`` and
``u_slice_5`` and under ``u_slice_2`` and ``u_slice_3``, at the middle of the
``res_*``, splat and command buses that run along the row channel to all six
slices. It holds the solver units, which read and drive those buses, and the
decoder, whose configuration registers feed the distributor's arithmetic
directly (section 7.2). Corners of 6 x 20 um at its top are left to the
wires that turn into it from the row channel.

No unit's data ends at the east end of the die, so the south-east pocket is
left to the cells that placement and repair put there and to spare groups.
In the first layout it holds 56 cells: two spare groups (24 cells), 30
buffers of timing repair, a clock buffer and a tie cell.

The row channel carries the top's east-west signals, and its busiest point
lies between the south-west and the centre pocket. The first placement
(``make DERIVATIVE=6 derivative-stream-report``) gave a global route with no
overflow, none in the row channel, and its tightest spot at (200.6, 141.4)
um, at 117% of what detailed routing can fill, with 0.6% of the die above
100%. The stream inputs had +450.2 ps of setup slack and the outputs
+62.0 ps, all estimates of the placed wires. The worst output,
``m_depth_tvalid``, is limited by the stream reset's bound of one core period less the output budget (170 ps), on a path
that does not cross the slice, and the stream data paths over ``u_slice_1``
had more margin.

12.4 Pins
---------

The pins of the derivative's top are placed by region, as given in the table
below. The pin placer chooses each pin's place within its region, and the
positions are those of the first layout.

==========  =====  ==============================================================  =====
Edge        Layer  Ports                                                           Pins
==========  =====  ==============================================================  =====
north       M5     ``s_match_*``, ``s_guide_*``, ``m_depth_*``, ``clk_stream``     172
                   and ``rst_stream_n`` from x = 2.0 to 119.9 um, over
                   ``u_slice_1``
north       M5     ``clk_core``, ``rst_core_n`` and ``stat_phase`` from x = 247.0  5
                   to 247.4 um, over the channel between ``u_slice_2`` and
                   ``u_slice_3``
west        M4     ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` from   32
                   y = 135.1 to 145.9 um, at the channel between the rows
==========  =====  ==============================================================  =====

The stream nets cross ``u_slice_1`` on M7 and the row channel, about 140 um
from the pins to the pocket, and cannot be buffered over the slice. The core
clock and reset enter over the channel that leads straight down to the
centre pocket, and the two slice clock trunks run down the same channel. The
scan ports sit where the chains run.

12.5 Power grid and bumps
-------------------------

The grid is that of section 8.2, built from the top's settings unchanged,
with M7 straps symmetric over each slice that land on its M6 straps in both
orientations. The bump array keeps its origin and pitch. The die holds
10 x 5 = 50 sites, and the four whose pads touch the keep-out, (225, 25),
(225, 75), (275, 25) and (275, 75), belong to the thermal sensor, which
leaves 46 bumps, 23 of each net. The sign-off sources are generated from the
derivative's outline into ``signoff/kaunas_bgs6.sources.toml``, 368 points
a net, since the 8-slice sources are included by every 8-slice top
configuration.

Peak load is the 48 macros at 2.5 mW each and the logic of the workload. The
IR budget of section 8.3 holds unchanged, 1.8% for the top and 0.6% for the
slice. ``u_slice_0`` and ``u_slice_5`` stand beside the keep-out and lose
the sites over it, so the drop of each slice instance is computed on the
derivative's layout. On the first layout the two drop least, because each
stands under six bumps, and the worst instance is ``u_slice_4``, whose
north-east corner lies beyond the last bump column and row, at an estimated
1.25% of the 2.4% (Kaunas-BGS grid note, section 4).

12.6 Checks
-----------

``signoff/kaunas_bgs6_repair.toml`` includes the locked limits and the
derivative's bump sources, keeps the top's modes and port budgets with the
derivative's constraints, and names the 1.0 GHz grade's slice in
``[[macro]]`` with its views, GDS and sign-off run. Its record rows are
written by a development run with ``--record`` and committed before the
release.
Every own check runs on the derivative with ``make DERIVATIVE=6 check-own``,
and no check holds the slice count, the chains, the die or the keep-out as a
constant. The floorplan check reads its
targets from the derivative's settings: a die of 505 x 280 um, utilization
63.3 +- 2.0% with the slices at the abstract's size, ``u_slice_0`` and
``u_slice_5`` in R180, the keep-out box from (206.5, 0) to (298.5, 86) um
computed from the die, and top chains 12 to 14. On the first layout it
found 63.8% synthesized and 64.7% placed, and no channel wider than
11.880 um. One more planted fault moves ``u_slice_0`` 2 um east into the
keep-out margin, which the check must reject.

A comparison holds the slice abstract, its SS, TT and FF views and its GDS,
as the derivative reads them, to the checksums in
``kaunas_bgs6/slice.sha256``, which ``make DERIVATIVE=6 derivative-slice-list``
writes from the 1.0 GHz grade's build, and it is seen to fail on a copy of
each with one byte changed. In ``make signoff`` the derivative is made after
the 1.0 GHz slice and top are signed off, and nothing runs that slice's
configuration again while the derivative reads its files.

13 The repaired engines
=======================

Two faults in the RTL of releases 1.3, 2.0 and 3.0 are repaired in every
engine, and each engine is laid out anew from the repaired RTL: the 1.0 GHz
engine as release 1.4, the 1.1 GHz grade as release 2.1 and the six-slice
derivative as release 3.1. Ports, outline, pins, bumps, floorplans and
grids are those of the releases they follow.

13.1 Faults and repair
----------------------

The faults and their repair are given in the table below. The repair is
``repair/rtl.patch``, applied after the patches of releases 1.2 and 1.3 (and
the derivative's).

=======================  ================================================  ================================================
Fault                    Effect                                            Repair
=======================  ================================================  ================================================
stream reset into the    the FIFO write enables took ``s_match_tready``    the write side takes the stream reset only
FIFO write side          and ``s_guide_tready``, which the stream reset    through the ready registers, at a ``clk_stream``
                         gates without a clock; a fall in the setup        edge (section 5.2)
                         window of a taken beat could leave the write
                         pointer, its Gray copy and the row gates
                         disagreeing, and the core could read a stale
                         row and keep an old configuration word
splat stall on one       a splat on the bank of the one being              a fifth forwarding entry, and no wait when both
vertex                   accumulated waited also on the same vertex, so    are on one vertex (section 3.4)
                         a run to one vertex took 2.0 cycles a match
=======================  ================================================  ================================================

13.2 Builds and names
---------------------

``make`` builds the 1.0 GHz grade, ``make GRADE=1100`` the 1.1 GHz grade and
``make DERIVATIVE=6`` the derivative, as given in the table below. Each
level keeps the flow, settings, constraints and locked limits of the
release it follows, and the grades place every pin from the release 1.1
tables.

==========  ========  ====================================  ===============================  ===============================
Engine      Release   Folders                               Sign-off names                   Views
==========  ========  ====================================  ===============================  ===============================
1.0 GHz     1.4       ``build/bgs_slice_repair/``,          ``bgs_slice_repair``,            ``views/bgs_slice_repair/``,
                      ``build/kaunas_bgs_repair/``          ``kaunas_bgs_repair``            ``views/kaunas_bgs_repair/``
1.1 GHz     2.1       ``build/bgs_slice_1100_repair/``,     ``bgs_slice_1100_repair``,       ``views/bgs_slice_1100_repair/``,
                      ``build/kaunas_bgs_1100_repair/``     ``kaunas_bgs_1100_repair``       ``views/kaunas_bgs_1100_repair/``
six-slice   3.1       ``build/kaunas_bgs6_repair/``, slice  ``kaunas_bgs6_repair``           ``views/kaunas_bgs6_repair/``
                      of the 1.0 GHz grade
==========  ========  ====================================  ===============================  ===============================

The configurations and views of releases 1.1 to 3.0 stay in the tree, and
their builds, the ECOs of releases 1.2 and 1.3 and the measurement of the
grade, run at commit ed7c241. The derivative places every signal pin where
release 3.0 has it (``flow/kaunas_bgs6/release_3_0_pins.tcl``, written by
``grade/pin_table.py`` from the release 3.0 LEF), since the pin placer
moved 164 of its 209 signal pins on the repaired netlist. Repair of its
placement stood slew buffers beyond the spare reach, so logic that repair
stands beyond 23 um of every group is moved into reach, as in the 1.1 GHz
grade.

13.3 Checks
-----------

Every top configuration lists the crossing of scheme ``other`` from
``rst_core_n`` and ``rst_stream_n`` with the registers that those resets
reach and reset as its only targets. Without a target, the entry also took
the stream reset into the FIFO write side, which it does not reset. On the
release 1.3 RTL the crossings check then reports 52 crossings from
``rst_stream_n``, into the write pointers, their Gray copies and the row
gates of the match and guide FIFOs, and on the repaired RTL none. A planted
fault puts the gated handshake output back into the match FIFO write
enable, synthesizes the top again and writes its netlist as the final DEF,
on which the crossings check must fail.

The bench's ``pileup`` run begins with a frame of 1,500 matches to one
vertex at full stream rate, with the reset configuration, and bounds its
splat phase by M times the ratio of the ``clk_stream`` and ``clk_core``
periods, plus the 16 beats that wait in the FIFO when splat begins (2,516.5
cycles at 1.0 GHz, 2,766.8 at 1.1 GHz). The frame also runs alone as
``+test=splat_run``, which ``make repair-bench`` runs on the design before
the repair, where it must stop on that bound, and after it.
