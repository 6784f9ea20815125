.. ===========================================================================
.. bench_mutants_coverage.rst : first mutant and coverage runs of the bench
.. ===========================================================================

======================================
Bench, mutants and coverage, first run
======================================

The top-level testbench was run under the sign-off command's bench, mutant
and coverage checks on the full RTL with eight slices.

Baseline failure
================

The first mutant run stopped before drawing any mutant, because the
workload run failed on the RTL as the mutant analysis reads it::

    ERROR 27765.032 ns: frame 0 depth beat 0 (pixel 0, row 0):
          got 002e000000000038, model 002e003600360038

Pixels 1 and 2 of every depth beat were zero. The slicer packed pixels
with a lane-indexed part-select write (``pack[16*pack_count +: 16]``), which
that reading of the RTL did not reproduce. The packing register became a
shift register that takes each pixel in at its top, which needs no lane
decode. The baseline then passed.

Results
=======

The figures of the two mutant runs and the coverage run are given in the
table below.

=======================================  ============  ============  ===========
Figure                                   First         Second        Bar
=======================================  ============  ============  ===========
mutants caught, all modules              25 of 30      26 of 30      26 of 30
mutants caught, control logic            18 of 20      18 of 20      14 of 20
lines covered                            --            99.8%         90%
branches covered                         --            99.1%         90%
=======================================  ============  ============  ===========

The second mutant run had the extended pileup run, which repeats splats on
one vertex at every distance inside the forwarding window of each slice,
and catches the forwarding survivor of the first run. Coverage was run
with ten of the twelve bench runs.

Survivors
=========

Four mutants of the all-modules draw and two of the control draw survive.
No bench run catches them, and they stay listed as weaknesses of the bench:

- ``bgs_cfg_decoder`` loads while the engine is in reset. The match FIFO is
  being cleared then, so no beat reaches the decoder.
- ``bgs_bank`` takes a wrong reset value of ``access_q`` or
  ``read_pending`` in one bank. Both are rewritten before their first use.
- The first stage of the stream reset synchronizer is stuck released. The
  release then comes one ``clk_stream`` edge earlier, which the interface
  does not fix.
- A bank's read clock gate has its test enable stuck high. The gate is then
  always open, which changes power only.
- ``bgs_solver_ctrl`` has the idle-state case match inverted in the logic
  of its ``ends_seen`` register. The mutated netlist then clears
  ``ends_seen`` in every state after the splat phase instead of in idle.
  The register is read only in the splat phase, so the mutant changes no
  output, but the proof did not finish within its time.

The record "Mutant survivors and stream reset release" gives the test that
now catches the stream reset survivor and the reason that each of the
others stays.
