======================================================
Run r23: packed flag vectors and the rtl check passing
======================================================

Finding R4-1 of the design review (ds_mapper design review, section 5) asks
that a one-bit flag array that a function takes whole have one bit order for
every tool that reads the RTL. Run r19 had shown that the rtl check of the
sign-off command pairs the flops of lookahead_aborted only when that array is
a packed vector. This run records the RTL change after the freeze that
answers the finding, the proof that it changes no logic, and the rtl check on
the layout rebuilt from it.

The change
==========

Commit b55667e declares the four one-bit flag arrays of the scheduler that a
function takes whole as packed vectors, with the matching function
arguments. Every use indexes them by element, so element i of the old array
is bit i of the vector:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Signal
     - Function that takes it whole
     - Declaration, release 1.0 and now
   * - lookahead_valid
     - find_length
     - ``logic x [LOOKAHEAD]``, now ``logic [LOOKAHEAD-1:0] x``
   * - lookahead_aborted
     - find_length
     - ``logic x [LOOKAHEAD]``, now ``logic [LOOKAHEAD-1:0] x``
   * - bypass_valid
     - find_closed
     - ``logic x [2]``, now ``logic [1:0] x``
   * - view_ok
     - tag_useful (three calls)
     - ``logic x [VIEWS]``, now ``logic [VIEWS-1:0] x``

The finding names the first two. The other two have the same form, and the
coding rule of the ds_mapper Specification, section 4.9, covers every such
array, so they were changed with them.

Proof against release 1.0
=========================

``make flag-form-proof`` (scripts/flag_form_proof.sh) reads the scheduler of
the release 1.0 commit a94e1b8 and that of the work tree with Yosys
(read_slang, processes, flattening, memories mapped to registers), pairs
their nets and registers by name with equiv_make, and proves the pairs with
equiv_simple -seq 2 and equiv_induct -seq 2. Yosys reads each old array as an
N-bit vector with element i at bit N-1-i, so each new vector is renamed and
a net of the old name is joined to it in reverse: element i of each old
array is paired to bit i of its vector. The scheduler context unit, which
did not change, is checked to be the same file.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Pairing
     - Result as printed
     - Time
   * - each element with its bit (``make flag-form-proof``)
     - Of those cells 3655 are proven and 0 are unproven.
     - 151 s
   * - elements 0 and 1 of lookahead_aborted with bits 1 and 0
       (``make test-flag-form-proof``)
     - Of those cells 3650 are proven and 5 are unproven.
     - 171 s
   * - bit k with bit k, by name
     - Of those cells 3599 are proven and 56 are unproven.
     - 162 s

The swapped case leaves lookahead_aborted [4] and [5] of the reading (the
two swapped elements) and the aborted bit of the three length lookups
unproven. The by-name case leaves all four arrays unproven, with the cones
that read them (entry_useful, entry_needed, candidate_free and the length
lookups), which shows the reversed order of the old reading. The first two
cases run in ``make signoff``; the third was run by hand with
``scripts/flag_form_proof.sh by_name DIR``.

Proof from reset with the equivalence tool
==========================================

The equivalence tool of the team takes a netlist as candidate: it refused
the new scheduler's RTL in that place. With registers paired one to one,
the new scheduler's netlist against the release 1.0 reference ended without
an answer, since the reference holds the scheduler's arrays as registers
without names. It therefore does not give the pairing above, which Yosys
proves, but it does prove the two equal from reset with free registers.
``make flag-form-equiv`` writes the release 1.0 scheduler as the reference,
synthesizes the new scheduler with every register kept, and proves every
output equal in every cycle after four cycles of reset:

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Target
     - Result
     - Time
   * - ``make flag-form-equiv``
     - proved equal from reset, registers free (exit 0)
     - 42 s
   * - ``make test-flag-form-equiv``: the copy whose length lookup reads
       entry i ^ 1's aborted bit
     - found different (exit 1)
     - 2 min

Both run in ``make signoff``. Which tool runs each step, and the tool's own
words for the two attempts that did not serve, are in the tools folder's
README.

Rebuild and rtl check
=====================

The block was rebuilt with ``make final handoff layout-picture THREADS=8``
from the RTL of commit b55667e. Synthesis gives 36,524 cells and 8,937
registers; the netlist differs from release 1.0's, so every layout stage
ran again. The hand-off read-back of this layout gives +86.8 ps of setup at
SS and +14.0 ps of hold at FF in the functional mode; the sign-off figures
of the new layout are those of run r25.

``signoff run signoff/ds_mapper.toml --only rtl -j 8``, with the rtl
registers row removed from the pending list, on this layout:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 648 s
           note: not a full proof: 1 of 27885 compare points rest on 20000
                 random cycles (u_dequeue.drop_slot_frame)
   items: ports; outputs 109 of 109; registers 8938 of 8939;
          clocks 8937 of 8937; resets 8937 of 8937;
          macros 963 of 963 macro inputs proved equal to the RTL;
          random 0 differences in 64 random runs of 20000 cycles

The seven registers of run r19 are proved. The one point left to the random
runs, u_dequeue.drop_slot_frame, also rested on them in run r19.

``signoff run ... --only bench,coverage,mutants -j 4`` on the new RTL: bench
17 of 17 items, coverage 3 of 3, mutants 2 of 2, with the same three
survivors as before (6, 25 and 92); the draw did not move. The bench on both
simulators (``scripts/run_bench.sh --design``) passed 24 of 24.

Not run here: the whole sign-off on this layout, which is run r25 from a
clean checkout.
