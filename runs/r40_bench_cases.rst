==========================================================================
Run r40: release 2.0 bench cases, their failures on release 1.1, slot loop
==========================================================================

The bench gained the cases of release 2.0 and the held-entry simulation
moved to rtl/. Each new check was run by hand on release 1.1's RTL
(commit c6be7c3, equal to rtl/ before commit 7d1662a) and on release 1.2's
patched RTL before it landed, and on release 2.0's RTL in the tree. Bench
seed 1 and the cycle-based simulator unless stated; the event-driven
simulator gave the same verdicts.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Check
     - Release 1.1
     - Release 1.2
     - Release 2.0
   * - single ``+removed=1``, slot check on
     - FAIL, 6 "fill:" errors, 99.16 %
     - pass, 100.00 %
     - pass, 100.00 %
   * - ``make bench-control`` (the case's control)
     - pass, 100.00 %
     - \-
     - pass, 100.00 %
   * - min_alloc ``+front_runs=1``, runs of 8-word and 24- to 64-word
       allocations of 64-byte frames at the frame start
     - FAIL, 4 "underflow:" errors
     - FAIL, 5 "underflow:" errors, at each of seeds 1 to 20
     - pass, seeds 1 to 20
   * - single ``+slot_loop=1``, run r34's map at delays 1 and 2, bound of
       the Interface, section 3.2
     - 8 and 16 idle words at the traffic manager, none in the block (the
       run fails on the removed case's errors)
     - 8 and 16, none in the block
     - 8 and 16, none in the block; pass
   * - workload, two maps drawn from the seed
     - pass, 100 % at seeds 1 to 20
     - pass, 100 % at seeds 1 to 8
     - pass, 100 %
   * - ``make held-swap-front``
     - FAIL, 8 of 8 runs
     - FAIL at phases 0, 2 and 3, "underflow: 4 idle words in frame 21
       allocation 2 (destination 14, positions 16..63, first at 28 after a
       frame end)"
     - pass, 8 of 8
   * - ``make held-swap``, 22 scenarios x 4 phases x 2 simulators
     - FAIL, no parking
     - 176 of 176
     - 88 of 88 in the cycle-based simulator; the whole target in run r41
   * - ``make test-held-swap`` (release 1.1 from the history must fail)
     - PASS, 176 of 176 runs fail on held entries of absent destinations
     - \-
     - \-
   * - ``make test-held-assert`` (parking turned off)
     - \-
     - PASS
     - PASS, the assertion fails both simulators

The bound of the slot-loop check was 0 idle words while it was built, and
failed on every release ("slot loop: 8 idle words in frame 26 allocation 0
(destination 5, 1200 words, 64-byte frames, credit-to-beat delay 1) ...;
bound 0"). It now follows the derivation of the Interface, section 3.2,
and allows 16 words at both delays.

The workload's redrawn maps do not fail on release 1.1. A first form of it
did, at 99.89 %, but only because frame caps taken from one map put short
frames into long allocations of the other, so that destinations were held
back by their slots and not backlogged. With each destination's share kept
across the two maps it fills 100 % on all three releases. The underflow at
the front of the map is held by min_alloc ``+front_runs=1`` and
``make held-swap-front``.

Slot loop latencies
===================

A trace of release 2.0's single run at the frame start of frame 26 (delay
1) gave the steps of the Interface's table, in core cycles:
fec_frame_sync at 42140, the scheduler's frame-start descriptor in the
clk_div4 cycle from 42149, the four queued frames (36 words) pushed by
42161, the first word credit of destination 5 with its slot at 42163, the
frame-start word on fec_data at 42164, the refilled frame's first beat at
42164 and its last at 42171, an 8-word fill piece pushed in the cycle from
42173 with 27 words in flight, the first unit in the scheduler's view at
42177 and the closed frame at 42185. In a run of the one-destination map at
delay 10 the credit came 3 cycles before the frame-start word and the
first unit was in view 14 cycles after the first beat. The bound takes the
latest of each.

Credit-to-beat delay
====================

The single run without the case at delays 9, 10, 11 and 12 filled 24,720,
24,616, 24,616 and 24,528 of 24,720 words, as release 1.1 did.

Bench seeds
===========

``make bench-seeds`` on release 2.0 first failed 3 of 240 runs, the errors
run at seeds 5, 13 and 18: "destination 15: 3 frame slots at the end,
expected 4". A frame of destination 15 was sent while open, then aborted
after all its bytes had gone, and committed in the next allocation with an
empty last fragment. No word of the destination was read after that commit,
so its slot waited in the block for a credit that the idle destination never
caused, as the Interface, section 3.2, allows. Release 1.1 met the same
traffic with other timing. The Interface, section 3.3, now states the case,
and the model's end check accepts one slot left in the block only after an
empty aborted fragment with no credit of its destination since 11 cycles
before its header, and fails every other count as before. The three runs
then pass with "note ...: destination 15: one frame slot left in the block
after an empty aborted fragment in cycle 10051, with no credit of the
destination since cycle 7692".

Run times
=========

The twelve sign-off runs take 6.4 to 9.8 s together in the cycle-based
simulator on this machine, against 40 s allowed; the single run with both
cases takes 1.8 s.
