=====================================================================
Run r72: bench of the release 2.4 mends
=====================================================================

Release 2.4 mends two faults that release 2.3 showed at its ports. The bench
runs of both mends were made in Verilator at bench seeds 1 to 40, at NUM_DEST
64 and 48, on commits 8bf3baf and d81fc2a (the merge of the padding into
branch r24). The design list was run in both simulators at each size.

1 Frame slot returned twice
===========================

A restart that loads entry 0 straight into the current allocation read the
destination's context from the array before the clk_div4 edge. When a held
length of the same destination was parked at that edge, the loaded copy
missed the park, and its later write-back erased the parked length. The
length was read again and its frame slot was released a second time. The
park is now forwarded into the restart's load beside the write-back
(commit a9b9cea). The other loads take only destinations at the first three
queue positions, which are never parked, so they need no forwarding.

The model holds the slots returned for each destination to the frames
closed at ingress, in every test. swap_one_entry swaps a map of twelve
allocations of destination 46 to a one-entry page whose allocation leaves in
the frame-start descriptor. On release 2.3 it failed at 40 of 40 seeds, each
with an extra slot of destination 46 returned 23 to 33 core cycles after
fec_frame_sync. At r24 it passes 40 of 40 in both builds:

::

    verilator test=swap_one_entry,removed=1,slot_loop=1,held_pair=1,held_restart=1,seed=40 pass   1.00 s  FIGURE cycles 66447 FIGURE padding_words 0 FIGURE sync_latency_cycles 40
    verilator all runs 30.14 s
    40 passed, 0 failed

``make test-bench-slot-twice`` takes release 2.3's RTL from bbb6bd5 and
requires swap_one_entry to fail in both simulators.

2 Output queue empty after runs of short descriptors
====================================================

The pins take 4 words in each clk_div4 cycle, and the scheduler pushes at
most one descriptor in it. Each descriptor of fewer than 4 words (a one-lane
rest, fill while a length is awaited, an aborted fragment) took more than it
brought. After a restart, entry 1 came from the map SRAM and reached the
current allocation four cycles after the frame-start descriptor, so a short
allocation 0 left three cycles without a push. The cushion behind the held
frame-start word (5 to 16 core cycles) did not cover such a run, and nothing
bounded the run in steady state either.

Three commits mend it. Entry 1 of each page is kept in registers and
follows allocation 0 with at most one empty clk_div4 cycle (6b254aa). A
direct restart loads allocation 0's length from the context read and the
lookahead (f40f904). While few words are in flight, the scheduler follows a
short fragment with idle words in the fragment's own descriptor, so the
descriptor queue stays at 8 entries (8bf3baf; ds_mapper Specification,
section 10.13). The model accepts exactly these idle words by position
(64312c6), and the list of seeds allowed to fail is gone (01927c1).

.. list-table:: Frame-start runs, Verilator, bench seeds 1 to 40
   :header-rows: 1
   :widths: 28 36 36

   * - Run
     - Release 2.3
     - Release 2.4 (8bf3baf, d81fc2a)
   * - short_heads, short_aborted
     - fail at some seeds (run r63)
     - 40 of 40 at NUM_DEST 64 and 48
   * - sync_meet
     - frame-start word at 40 core cycles
     - 40 of 40, frame-start word at exactly 40 core cycles at every phase
   * - swap_short_maps, swap_aborted_maps
     - fail at seeds 1 to 16 in both builds and both simulators, empty-queue
       assertion at 14 to 16 of 16
     - 40 of 40 at NUM_DEST 64 and 48
   * - swap_one_entry
     - fails at 40 of 40, extra slot 23 to 33 core cycles after
       fec_frame_sync
     - 40 of 40 at NUM_DEST 64 and 48
   * - design list
     - 220 of 240 at seeds 1 to 20 in Verilator, the frame-start run
       failing at every seed
     - 24 of 24 in both simulators at NUM_DEST 64 and 48

The frame-start group of the design list at NUM_DEST 48 in Verilator
printed the line below, and the event-driven simulator gave the same
figures:

::

    verilator test=sync_meet,short_heads,short_aborted,swap_short_maps,swap_aborted_maps pass   6.92 s  FIGURE sync_meet_swap_phase0_max 40 ... FIGURE cycles 664950 FIGURE padding_words 104 FIGURE sync_latency_cycles 40

3 Cost of the padding
=====================

The padding costs words where release 2.3 held a lane back or left none.
The table below compares the fill figures and the netlist of ``make synth
floorplan`` at 8bf3baf with release 2.3.

.. list-table:: Fill and netlist
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.3
     - Release 2.4
   * - workload alloc_fill_pct
     - 100.00 at seed 1 (run r69)
     - 100.00 at seeds 1 to 20, except 99.99 at seed 7
   * - fill_long idle words, NUM_DEST 64, seed 1
     - 600 of 6,552
     - 600 of 6,552
   * - fill_long idle words, NUM_DEST 48, seed 1
     - 0 of 6,552
     - 4 of 6,552, at offset 53
   * - cells
     - 33,729
     - 34,272
   * - registers
     - 9,812
     - 9,885
   * - cell area
     - 5,515.6 um2
     - 5,581.2 um2
   * - share of the frozen core
     - 0.537
     - 0.539
   * - scheduler unit cells / registers / area
     - 15,281 / 3,171 / 2,149.2 um2
     - 15,696 / 3,183 / 2,198.4 um2
   * - scheduler unit worst slack, synthesis estimate
     - +2.2 ps
     - -13.8 ps

At seed 7 of the workload one idle word pads an allocation to its end, where
release 2.3 held a lane back. The 4 idle words of fill_long at NUM_DEST 48
lie within the padding rule.

4 Frames closed by a violation
==============================

In short_aborted with ``+short_all=1``, every frame short and aborted, the
run failed at every seed on 8bf3baf on fill pushed while the length of a
frame closed by a violation was awaited. The output queue did not run empty.
Each such frame needs a length read of its own, one per clk_div4 cycle, for
as few as one or two words, so the fill guarantee of the ds_mapper
Interface, section 4.4, now covers frames that keep the protocol only. The
model accepts the idle words of a fill piece exactly when the destination's
next frame is closed by a violation, and prints them as violation_fill_words
(commit 260e585). The form joined the frame-start group as
short_aborted_all.

At seeds 1 to 40 in Verilator, short_aborted then passed 40 of 40 and
short_aborted_all 37 of 40, with 28 to 1,809 violation fill words a run.
Seeds 10, 18 and 36 at NUM_DEST 64 failed on frame slots missing at the end
of the run (3 slots of 4 for destinations 31; 22, 23 and 61; 13 and 41). An
empty aborted fragment left its slot pending, and each later frame of the
destination brought one credit, which carried the slot of the frame before.
The end check now fails only when a credit without a slot came in or after
the 11th core cycle before the empty header (commit 57a154b).

The table below gives short_aborted_all at bench seeds 1 to 40 before and
after the change of the end check.

.. list-table:: short_aborted_all, bench seeds 1 to 40
   :header-rows: 1
   :widths: 30 70

   * - Model
     - Result
   * - 260e585
     - 37 of 40 in Verilator, seeds 10, 18 and 36 failing at NUM_DEST 64
   * - 57a154b
     - 40 of 40 in both simulators at NUM_DEST 64 and 48

A copy of the dequeue that holds back one slot per destination fails the
new check at seeds 1 to 10, with 154 destinations short by one slot.

5 Failed or unchecked
=====================

The number of violation fill words in an allocation is not bounded by any
check, and the end check of an empty aborted fragment's slot would also
accept a slot lost in that case.

The boundary between a swap taken at a frame start and one deferred to the
next, on which swap_short_maps steers its writes, is inferred from the
output words, not read from the design. The scheduler unit's slack is the
estimate of its synthesis alone, and the block's slack comes from the
layout (run r73). The design list was run at one seed per entry in the
event-driven simulator.
