=========================================================================
Run r38: underflow at the front of the map, cause and scheduler change
=========================================================================

Releases 1.1 and 1.2 leave idle words in an allocation while its
destination's data has waited in the block for over 200 cycles (the
model's "underflow:" error). The runs below read the scheduler cycle by
cycle in the failing cases, changed it, and repeated the cases on release
1.2's patched RTL and on the RTL of commit 7d1662a. The scheduler's state
was printed by a copy of the RTL with a trace block, and the trial maps came
from a copy of the bench with one more test. Both copies are kept outside
the repository. The bench's own form of these maps is the workload run's
redrawn map and the front runs of the min_alloc run.

Cause
=====

Every underflow word came from a 4-word fill piece that the scheduler pushed
while the length of a closed frame was awaited, with fewer than 32 words in
flight. Three ways to reach it were seen.

* ``make held-swap-front-miss``, phase 0: two 8-word allocations at the front
  were each current for one cycle. The 200-word allocation behind them
  became current two cycles after the frame start with its first frame's
  length in the lookahead but not its second, because waiting allocations
  had only their first frame read and the next allocation its second only
  one cycle after loading. The read went out in that cycle and arrived two
  cycles later. With 25 words in flight the fill went first: "underflow: 4
  idle words in frame 26 allocation 2 (destination 8, positions 16..215,
  first at 25 after a frame end)". The read port had been idle for six
  cycles before the frame start.
* Trial map, 64-byte frames, middle of a frame: the new current allocation
  needed its second and third frames while reads of a waiting allocation's
  first frame and the next allocation's second frame went first. Blocked
  with 33 and then 29 words in flight, it pushed a 4-word fill one cycle
  before the length arrived.
* Trial map, frame start: the six entries held a held length, the next
  allocation's two frames, two waiting allocations' first frames and the
  current allocation's second frame. The current allocation's third frame
  was read every second cycle and dropped on return, since it was not among
  the kept tags, and the fill came with 21 words in flight.

A length that is awaited is read at once and arrives within two clk_div4
cycles, so waiting for it is safe with far fewer than 32 words in flight:
8 core cycles of wait and 18 to the pins need 26 words, 22 if the length
arrives in the next cycle (ds_mapper Specification, section 10.12).

Change
======

Commit 7d1662a reads lengths in the walk's order of need, including the
waiting allocations' second frames, keeps the lengths needed soonest and
replaces the one needed last (Specification, section 10.11), and waits for
an awaited length while 26 (22) words are in flight.

The new trial maps then met a second fault in one run of 360: an 11-word
allocation that ends a frame with one lane and has no more data took three
descriptors (2, 7 and 2 words), and a map of such allocations drained the
output queue ("output_stage: output queue empty inside an allocation",
seed 16, allocations of 8 to 12 words, during the drain). Release 1.2 met
the same map without the fault, because its waits gave other timing. The
last 9 words of an allocation are now one fill piece (Specification,
section 10.4), and the dequeue's check allows fill pieces of 9 words.

Trial maps
==========

Each trial run is a PON frame of 1997 words with 64 backlogged destinations,
six large allocations of 60 to 200 words at places drawn from the seed, all
four frame_sync phases (period 2001), 16 measured frames and a drain. Shape 0
has runs of 8-word and 24- to 64-word allocations in the first 16 entries,
shape 1 in every entry, shape 2 only 8-word allocations, shape 3 allocations
of 8 to 12 words.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Runs
     - Release 1.2
     - Commit 7d1662a without the 9-word piece
     - Commit 7d1662a
   * - seeds 1 to 12, shapes 0 and 1, frames of 64 and of 64 to 1500 bytes
     - 24 of 48 fail, 983 underflow words
     - 48 of 48 pass
     - 48 of 48 pass
   * - seeds 1 to 30, shapes 0 to 3, frames of 64, 64 to 128 and 64 to 1500
       bytes
     - shape 3 alone: 33 of 54 fail, 848 underflow words
     - 215 of 216 (seeds 13 to 30), the drain fault above
     - 360 of 360 pass

The intermediate forms gave: waiting for an awaited length alone, 22
underflow words in 48 runs; with the ranked lookahead as well, 4; with the
read order too, none. Reading the current allocation's later frames before
the next allocation while its first frame's length was still unknown
starved the next allocation at the first frame after the map became valid
(259 underflow words) and was dropped: those reads now need the first
frame's known length.

Checks on commit 7d1662a
========================

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Check
     - Result
   * - the twelve sign-off bench runs, cycle-based simulator
     - 12 passed, 6.95 s, fill 100.00 %, sync latency 31 cycles
   * - held-entry simulation on rtl/, 22 scenarios x 4 phases, cycle-based
       simulator
     - 88 of 88 pass, each scenario's stage, entry and position printed
   * - the front-of-map cascade without spacer (``+spacer=0``)
     - 4 of 4 phases pass (release 1.2: phases 0, 2 and 3 fail)
   * - sign-off lock, design, bench, coverage and mutants
     - all pass; mutants 26 of 30 and 19 of 20 (survivors 7, 23, 24, 28,
       and 92 in control logic)

Cells and area by change
========================

The scheduler unit (scheduler and its context array) was synthesized alone
at the clk_div4 period with the release settings (``make unit-scheduler``
on copies with the later changes left out). The other units are unchanged:
the dequeue's change is a check that adds no cell.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Scheduler unit
     - Cells
     - Registers
     - Area (um2)
     - Added cells
   * - release 1.1
     - 11,386
     - 2,363
     - 1,581.9
     - \-
   * - parked lengths of section 10.10, without the last queue position
       and the second frame's release
     - 14,953
     - 3,157
     - 2,110.7
     - +3,567
   * - waiting for an awaited length
     - 14,929
     - 3,157
     - 2,106.8
     - \-24
   * - read order and ranked lookahead
     - 14,989
     - 3,157
     - 2,117.7
     - +60
   * - 9-word last fill piece (commit 7d1662a)
     - 15,024
     - 3,157
     - 2,119.2
     - +35

The whole block synthesizes to 40,302 cells, 9,731 registers and 15,195
um2 with macros (release 1.1: 36,524, 8,937 and 14,639 um2).

Not done
========

The trial maps are not in the repository, and only the forms that the
bench gained are checked at every run. The bound of the traffic manager's
slot loop is stated separately (ds_mapper Interface, section 3.2).
