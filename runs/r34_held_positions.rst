=====================================================================
Run r34: cut walks, each held position, the slot check and the mutants
=====================================================================

Release 1.2 left three things unshown at run r31: a removed destination that
is still in a walk stage when fec_frame_sync cuts the walk, a frame-slot
check that held in the removed-destination case, and tests for the
surviving mutants 24, 27 and 29. The runs below were made on the patched
RTL of commits 0174599 to a2c01b5 in both simulators, bench seed 1 unless
stated.

Cut walks and the parking bound
===============================

The held-entry simulation gained scenarios in which fec_frame_sync cuts a
walk while a destination that holds a kept length is in the current or the
next allocation, a view or the entry queue, and the swap at that boundary
removes it. Further scenarios put a removed destination's held entry in each
lookahead entry 0 to 5, and make queue positions 0 to 2 decide a parking. The
checker prints the stage, entry and position of each, and fails a held entry
of an absent destination that stays past two clk_div4 cycles from the first
cycle in which the new page is active and the old walk has ended (ds_mapper
Specification, section 10.10). No scenario failed on the patched RTL, so
the parking logic is unchanged. The patch gained an assertion on the same
rule, which adds no cell (39,958 cells and the same netlist SHA-256 with and
without it).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Patched RTL
     - Release 1.1 RTL
   * - ``make eco-held-swap``, 22 scenarios x 4 phases x 2 simulators
     - 176 of 176 pass, 89 s
     - 176 of 176 fail on held entries of absent destinations
   * - ``make test-eco-held-assert``, parking turned off
     - the assertion fails the run in both simulators
     - \-

Queue position 3 cannot decide a parking. A held destination at position 3
is also the current allocation, and it leaves its last stage only when the
current allocation changes, after which the queue holds at most three
entries. A scenario built for it never reached that state.

Frame slots of open frames
==========================

The single run's frame-slot check now stays on through the
removed-destination case and its control. Each slot must return by the later
of its frame's first word credit and the first credit of its destination 11
core cycles before the header of the frame's last fragment, as the ds_mapper
Interface, section 3.2, now states from the pipeline. Both pass at seeds 1 to
20 (40 of 40). The nearest frame returned its slot 34 cycles inside the
bound. A dequeue with slot_freed delayed fails it ("frame slot 1 not
returned by word credit 4, the later of its frame's first word 4 and ...").
The second leaving destination of the case now leaves at a cut walk. Release
1.1 still fails the case (removed_fill_pct 99.16, six "fill:" errors only).
The twelve sign-off runs take 5.8 s together.

Fill with early release blocked
===============================

Trial copies of the scheduler gave the fills below, destination 5 only.

.. list-table::
   :header-rows: 1
   :widths: 40 12 24 24

   * - Traffic, 64-byte frames
     - Delay
     - Release 1.2
     - Early release off
   * - single run, one destination
     - 1
     - 24,720 of 24,720
     - 24,664
   * - 
     - 8, 9
     - 24,720
     - 24,446
   * - 1,200 words, one other of 36 words
     - 1
     - 18,000 of 18,000
     - same
   * - 
     - 8, 9
     - 17,400
     - same
   * - 1,200 words, two others of 36 words
     - 1
     - 17,880 of 18,000
     - same

A copy that allows one held entry instead of two fills as release 1.2 in
every row, and one entry that never parks amounts to that.

Mutants 24, 27 and 29
=====================

Hand copies of the patched RTL gave the results below in the changed
single run with ``+removed=1``. In the record run's mutated netlist,
mutant 24 is queue position 3 and mutant 29 lookahead entry 0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Copy
     - Single run with +removed=1
   * - parking off in lookahead entry 0 to 5
     - BENCH PASS without the assertion, fails on it with it
   * - queue position 0 compared with bit 2 set
     - BENCH FAIL, "destination 16: frame slots 5 above SLOTS"
   * - queue position 1 or 2
     - BENCH PASS without the assertion, fails on it with it
   * - queue position 3 (mutant 24)
     - BENCH PASS
   * - no early release of a second frame at the first's commit (mutant
       27, each candidate and both)
     - BENCH PASS, credits equal to release 1.2's cycle for cycle

The sign-off command reads the RTL without its assertions, so only queue
position 0 would count there, and the draw holds position 3. Without early
release of the second frame, the single run filled 24,616, 24,616 and 24,528
of 24,720 words at delays 10, 11 and 12, as release 1.2 does, and the same
at 13, 14, 16 and 20. The record run r35 repeated 24, 27 and 29 by their
command files on the changed bench: each ends BENCH PASS.

Not reached
===========

No traffic was found in which one held entry that never parks costs fill at
the pins. A lone destination needs one held entry and gets it, and where
another destination shares the map fill is lost with or without early
release. Mutant 27 changed no figure and no credit in any run.
