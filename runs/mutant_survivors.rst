.. ===========================================================================
.. mutant_survivors.rst : survivors of the mutant draws and their tests
.. ===========================================================================

==========================================
Mutant survivors and stream reset release
==========================================

The last whole runs left five survivors in the slice draw and six in the
top draw. Each was traced through the RTL to what it changes at the ports
of ``kaunas_bgs``, which are all that the top-level testbench sees. One of
them changes the timing of a port, and the testbench now checks that
timing. The others change nothing that a port or a specified register
shows in any run that the top can make, and they stay listed.

1 Stream reset release
======================

Survivor 10 of the top draw holds the first stage of the stream reset
synchronizer in ``bgs_stream_port`` released. The stream side then leaves
reset as soon as ``rst_stream_n`` rises, two ``clk_stream`` edges early,
and the whole clear handshake that follows moves with it. The inputs open
at the sixth edge after the release instead of the eighth. The interface
did not give this number, so the bench had nothing to hold it to.

The Kaunas-BGS interface, section 2.2, now gives the release. With
``test_mode`` low, both inputs are shut at the first seven ``clk_stream``
edges after ``rst_stream_n`` rises, and after a stream reset that is low
at eight or more edges they are open at the eighth edge. The seven edges
follow from the two stages of the stream reset synchronizer, one edge to
withdraw the clear request, one that covers two ``clk_core`` stages and a
register at the nominal periods, the two stages that bring the release
back, and the ready register. The reference model holds both numbers
(``STREAM_RELEASE_EDGES`` and ``STREAM_RESET_SETTLED``), and the
testbench's stream checks assert them at every stream reset outside test
mode. The first pulse of the ``stream_reset`` run was lengthened from
12 ns to 15 ns (nine edges), so that the exact release is checked in
mid-traffic as well as the bound.

The unchanged RTL opens the inputs at the eighth edge after every stream
reset in mid-traffic outside test mode, those low at four and seven edges
included, and at the ninth after power-on, where the core reset is
released later. The mutant fails the bound::

    ERROR 9343.015 ns: inputs open at clk_stream edge 6 after rst_stream_n rose: s_match_tready 1 s_guide_tready 1
    BENCH FAIL: 4 errors in test=stream_reset

The check of the exact release was seen to fail once with the count in a
copy of the model set to six::

    ERROR 9344.682 ns: inputs still shut at clk_stream edge 7 after a stream reset of 9 edges: s_match_tready 0 s_guide_tready 0

2 Survivors that stay
=====================

The testbench may not reach inside the design, and the mutated design that
the mutant check simulates is flattened, so a hierarchical name would not
even resolve there. A change that stays inside the core is seen only
through the ports. The following survivors stay listed, each with the
reason that no run of the top shows it. None has been proved equivalent.

- Top 0, ``bgs_cfg_decoder`` loads a beat while ``engine_rst`` is high.
  The match FIFO holds its read side empty while the clear is requested,
  and after the clear the first beat crosses two ``clk_core`` stages, as
  the acknowledge that ends ``engine_rst`` does. That beat is one
  ``clk_stream`` edge behind the acknowledge, so it reaches the decoder no
  earlier than the first cycle with ``engine_rst`` low. A scratch probe
  (not part of the bench) counted no cycle with both in any of the twelve
  runs. The mutant would show only with ``clk_core`` slower than
  ``clk_stream``, outside the clock periods of the interface.
- Top 9, slice 100, a wrong reset value of ``access_q`` in one bank. The
  macro is read while the slice is in reset, and ``read_data`` takes that
  word in the first cycle after it. Every consumer of ``read_data`` samples
  it only at the fixed latency of its own read, and the first command after
  a reset is a clear, which writes every word.
- Top 108, a wrong reset value of ``read_pending`` in one bank. The read
  register then loads the macro output during reset. The next read
  overwrites it before any consumer samples it.
- Slice 102, ``read_pending`` stuck at 1 in one bank, and top 19, the test
  enable of a bank's read clock gate stuck high. Both hold the gate open,
  so ``read_data`` follows the macro output in every cycle. Every consumer
  samples it at the fixed latency of its own read, when the unchanged bank
  has loaded the same word, and a lane that was not read is masked. This
  changes power only. An assertion that an idle bank's gated clock does
  not toggle would need the bank's internal clock, which the bench may
  not name.
- Slice 26, a wrong reset value of ``ready_seen`` in the splat buffer. The
  slice then accepts a splat presented in its first cycle out of reset. The
  top's splat distributor leaves reset one cycle before the slice and sends
  no splat before the clear phase of a frame, so no such splat exists.
- Slice 93, the stencil takes operands in prepare and pass C. Their results
  are ignored unless pass A or B is running. The last one arrives two
  cycles after the pass's last operand, in the cycle before a following
  pass A takes its mode, so it is never counted. The slice would allow a
  command in the cycle after its response (Kaunas-BGS interface, section
  7.1), which would show the mutant, but the top's response path sends
  pass A later. A scratch probe found this margin of one cycle at every
  change from pass C to pass A in the runs, and no result counted.
- Slice 96, the slice's mode register follows the requested command in
  every cycle. It differs from the unchanged one only while a prepare
  waits for the splat buffer to drain and just after a reset. In both
  cases no pass is running, and the mode bits reach nothing that is used
  without a pass.
- Top 101, the idle case of ``ends_seen`` inverted in ``bgs_solver_ctrl``.
  The register is then cleared in the states after the splat phase instead
  of in idle. It is read only in the splat phase and is low whenever a
  frame starts, so no output changes. The proof did not finish in its time.

3 Results
=========

The mutant scores and the top's coverage before and after the new checks
are given in the table below. The draws before and after hold the same
mutants.

====================================  ==========  ==========  ==========
Figure                                Before      After       Bar
====================================  ==========  ==========  ==========
top, all modules                      26 of 30    27 of 30    26 of 30
top, control logic                    18 of 20    18 of 20    14 of 20
slice, all modules                    29 of 30    29 of 30    26 of 30
slice, control logic                  16 of 20    16 of 20    14 of 20
top, lines covered                    99.8%       99.8%       90%
top, branches covered                 99.6%       99.6%       90%
====================================  ==========  ==========  ==========

The mutant check of the top reported::

    mutants all 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
    mutants control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

Every run of both benches passed on the unchanged RTL, with the figures of
the workload run as before (6,193 cycles an iteration, 4,116 slicing
cycles for 4,096 pixels, solve from 2966.5 ns to 27738.5 ns).

4 What was run
==============

The design, bench, coverage and mutant checks of the top and the design,
bench and mutant checks of the slice were run with the sign-off command.
The mutant of the stream reset synchronizer and the scratch probes of
survivors 0 and 93 were built in a copy of the bench outside the
repository. Gate-level simulation, which repeats the bench on the
netlists, was not run with the new checks. The top bench has twelve runs, the most that the sign-off command allows,
so the new checks went into existing runs.

5 Draw of release 1.2
=====================

The sign-off of the patched top (``kaunas_bgs_eco``) draws its mutants on
the patched RTL copy, with the patched testbench. Its development run
``eco-signoff-1`` caught 26 of 30 in the draw of all modules and 18 of 20
in the draw of control logic, against bars of 26 and 14. The survivors
are top 0, 9 and 19 and control 101 and 108 of section 2, and one new
one, given below. No test was changed for it, and it has not been proved
equivalent.

- Top 11, in ``bgs_solver_ctrl``, ``all_responded`` stuck at 1 in the
  logic of ``slice_start`` in the prepare state. It changes only the
  branch that goes from prepare straight to slicing when the working
  iteration count is 0. The working count is loaded only from the shadow
  count, whose reset value is 4 and which a write of 0 now sets to 1, so
  after the change no run can reach that branch. Release 1.1 caught this
  mutant in the limits run's frame with a count of 0, which now runs one
  iteration.

6 Draw of release 1.3
=====================

The changed slice (``bgs_slice_eco``, run slice-eco-signoff-1) caught 29
of 30 in the draw of all modules and 16 of 20 in the draw of control
logic. Its survivors are slice 26 and control 93, 96, 100 and 102 of
section 2, as in release 1.1. The top with the changed slice
(``kaunas_bgs_eco_slice``, run top-eco-slice-signoff-1) caught 26 of 30 and
18 of 20, with the survivors of release 1.2 (top 0, 9, 11 and 19, control
101 and 108). No survivor is new, and none has been proved equivalent.

7 Draw of release 2.0
=====================

The 1.1 GHz grade has release 1.3's RTL and bench, with the clock at
0.909 ns. Its slice (``bgs_slice_1100``, run slice-1100-signoff-1) caught 29
of 30 and 16 of 20, with survivors slice 26 and control 93, 96, 100 and 102,
and its top (``kaunas_bgs_1100``, run top-1100-signoff-1) caught 26 of 30
and 18 of 20, with survivors top 0, 9, 11 and 19 and control 101 and 108,
the same as in release 1.3. The top's draw of all modules is at its bar of
26. No survivor is new, none has been proved equivalent, and the testbench
was locked for this release, so none got a new test.

8 Draw of the six-slice derivative
==================================

The six-slice derivative (``kaunas_bgs6``) draws its mutants on its own
patched copy of the RTL, with six slices, and runs them against the
derivative's testbench, which takes the slice count from the design file.
The RTL is release 1.3's with ``N_SLICES`` set to 6, so the draw differs
from the eight-slice top's in its numbers but holds mutants of the same
kinds.

8.1 Clear after a reset
-----------------------

The first run caught 25 of 30 in the draw of all modules, one below the
bar, and 18 of 20 in the draw of control logic. The one new survivor was
all 29, the reset value of ``running`` inverted in ``bgs_slice_ctrl`` of
``u_slice_1`` (``rtl/bgs_slice_ctrl.sv`` line 127)::

    note: survivor 29 (all): rtl/bgs_slice_ctrl.sv:127: bit 0 of a constant inverted in 'if (reset) begin', in the logic of u_slice_1.u_ctrl.running

While the slice is in reset, ``running`` then stays high and the traversal
counter keeps counting. After the reset the slice runs a pass with no mode
until the counter reaches 2047, and a clear that arrives meanwhile waits as
a pending command. The first clear after every reset therefore ends up to
2,048 cycles late. The top takes no response while no command is
outstanding, and the late clear still answers once, so the depth map is
right and only the length of the clear phase changes. In the ``limits``
run the first frame took 20,820 cycles in all against 18,826 without the
mutant. The interface gave the clear phase as 256 cycles plus overhead,
so the bench had no figure to hold it to.

The Kaunas-BGS interface, section 4.2, now gives the clear phase as 259
cycles of ``stat_phase`` 1. Every frame of the twelve runs cleared in 259
cycles, at eight slices and at six. The derivative's testbench counts the
clear cycles of each frame and fails when a clear that goes on to splat
took any other number. The mutant now fails in the ``test_mode`` run::

    ERROR 2308.500 ns: frame 0 test mode: clear took 2259 cycles, not 259
    ERROR 14024.500 ns: frame 1 after core reset: clear took 606 cycles, not 259
    BENCH FAIL: 3 errors in test=test_mode

With the reset value changed in every slice of a copy of the RTL, each of
the twelve runs failed on the same check.

8.2 Survivors that stay
-----------------------

The six survivors after the new check are those of releases 1.2 to 2.0
under other numbers, and section 2 or 5 gives each one in full. None has
been proved equivalent.

- All 0 (top 0), ``bgs_cfg_decoder`` loads a beat while ``engine_rst`` is
  high. After a clear the first beat reaches the decoder no earlier than
  the first cycle with ``engine_rst`` low, at the clock periods of the
  interface.
- All 8 (top 9), a wrong reset value of ``access_q`` in bank 3 of
  ``u_slice_2``. ``read_data`` then takes a word in the first cycle out of
  reset, which no consumer samples, and the first command is a clear that
  writes every word.
- All 10 (top 11), ``all_responded`` stuck at 1 in the logic of
  ``slice_start`` in ``bgs_solver_ctrl``. It changes only the branch for an
  iteration count of 0, which no run reaches because a count of 0 is taken
  as 1.
- All 16 (top 19), the test enable of the read clock gate of bank 1 in
  ``u_slice_5`` stuck high. The gate stays open, every consumer samples
  ``read_data`` at the latency of its own read, and only power changes.
- Control 100 (top 101), the idle case of ``ends_seen`` inverted in
  ``bgs_solver_ctrl``. The register is read only in the splat phase and is
  low whenever a frame starts.
- Control 101 (top 108), a wrong reset value of ``read_pending`` in bank 3
  of ``u_slice_4``. The next read overwrites the read register before any
  consumer samples it.

8.3 Results
-----------

The mutant scores and the coverage of the derivative before and after the
clear check are given in the table below. Both runs drew the same
mutants.

====================================  ==========  ==========  ==========
Figure                                Before      After       Bar
====================================  ==========  ==========  ==========
all modules                           25 of 30    26 of 30    26 of 30
control logic                         18 of 20    18 of 20    14 of 20
lines covered                         99.6%       99.6%       90%
branches covered                      99.4%       99.4%       90%
====================================  ==========  ==========  ==========

The mutant check reported::

    mutants all 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
    mutants control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

The points not covered are the decoder's default case, which no state
code reaches, the reset controller's return to ``REQUEST`` when a new
reset arrives during a release, and the solver's branch for an iteration
count of 0, which no input reaches since a count of 0 is taken as 1. Every
run of the bench passed on the unchanged RTL, with the workload run's
figures as at eight slices (6,193 cycles an iteration, 4,116 slicing
cycles for 4,096 pixels).

8.4 What was run
----------------

The design, bench, coverage and mutant checks of the derivative's top were
run with the sign-off command. The netlist of the derivative was not yet
built, so gate-level simulation was not run. The draw of all modules is at
its bar of 26, as it was at eight slices.
