==================================================
Run r20: proof of the context reset priority mutant
==================================================

Mutant 6 of the sign-off command's draw lets a context write to entry 10 win
over the reset of the scheduler context. The Specification gives it as
equivalent, and finding R3-3 of the design review asks for an equivalence
proof from reset. Run r14 tried it on the whole block with the equivalence
tool, which ended without an answer, so ``make mutant-proof`` failed. This
run replaces that proof.

What is compared
================

The mutant changes one unit, the scheduler context, and only the scheduler
instantiates it. The proof therefore compares the scheduler with the RTL's
context against the scheduler with the changed copy that
tests/cases/context_priority.py writes:

* Both stand inside tests/formal/scheduler_reset_hold.sv, which makes every
  reset pulse one cycle longer. The block's clk_div4 reset rises at once
  with rst_n and is released through the two stages of its reset
  synchronizer, so the scheduler sees it high at two clk_div4 edges at
  least; the wrapper gives exactly the reset sequences with pulses of two
  cycles or more.
* Yosys reads both (read_slang, processes, flattening, memories mapped to
  registers, assertions removed, x and undriven bits set to 0 alike in
  both) and writes them as AIGER with every register starting at 0. Each
  has 972 input bits, 2,347 registers and 73 output bits.
* ABC's dsec proves the two sequentially equivalent: every output bit in
  every cycle, for any inputs, from that start. The start of zeros is the
  one that the sign-off command's own mutant proofs use.

``scripts/mutant_proof.sh`` holds the steps; ``make mutant-proof`` and
``make test-mutant-proof`` run them, and ``make signoff`` now runs both.

.. code-block:: text

   make mutant-proof                                       1 min 44 s
     Latch-corr (I= 12):   Latches =  5230. ...
     K-step (K= 2,I= 14):  Latches =     0. Nodes =      0. Time = 15.89 sec
     Networks are equivalent.  Time = 46.23 sec
     PASS mutant proof: the scheduler with context entry 10's write ahead of
          its reset is equal to the RTL

   make test-mutant-proof                                  6 min 35 s
     Output 0 of miter ... was asserted in frame 8. Time = 345.14 sec
     FAIL mutant proof: the any_dest copy differs from the RTL
     PASS test-mutant-proof: the entry that takes every write was found different

The case of test-mutant-proof lets entry 10 take the writes of every
destination, which is not equivalent; dsec gives no answer on it in 208 s,
so the case runs ABC's bmc3 on a miter of the two, which finds an output
that differs eight cycles after the start.

The reset wrapper matters by reasoning: with a reset of one cycle, a write
in that cycle leaves the mutant's entry 10 holding the written value after
the reset, while the RTL's holds 0. A bounded search for that difference on
the scheduler without the wrapper (bmc3, 900 s) found none within 8 cycles
of the start, probably too short for the scheduler to have a frame of
destination 10 under way; the run therefore shows no counterexample for it.

Scope
=====

The proof covers the scheduler's outputs. Everything else in the block is
the same in the RTL and the mutant, so the block's outputs are equal
whenever the scheduler's are, given the reset that the block's clock and
reset unit produces. It does not cover starts other than all registers at
0, nor scan mode, in which the block's resets are bypassed.

The sign-off command's mutant check still counts mutant 6 as a survivor,
because its own proof is bounded in time; the mutants check passes with it
(28 of 30 and 19 of 20 caught). The other two survivors, 25 and 92, are not
equivalent and remain listed.

Not run: the whole sign-off (the next run, r21, is the closing run).
The equivalence tool was not used for this proof; it ended without an
answer on the whole block in run r14, and Yosys and ABC stand in for that
step (tools/README.rst).
