=========================================================
Run r62: fill with every destination in a long allocation
=========================================================

The fill goal of 100 % with every destination backlogged had been measured
on the workload, whose long allocations go to destinations of long frames.
This run maps destinations of short frames into long allocations. The RTL is
that of commit 3b65de1 (release 2.2), before the frame-start changes of the
scheduler, so the figures are to be measured again once those are merged.
The bench is that of commit 68e91cf. Bench seed 1 unless stated.

Input
=====

Sixteen destinations, spread evenly over NUM_DEST (0, 4, 8 to 60 at 64 and
0, 3, 6 to 45 at 48), send 64-byte frames and are always backlogged at the
traffic manager, with a credit-to-beat delay of 1 core cycle and fec_take
high. One map holds each destination once, with a size drawn from the seed
between 40 and 60 words. FRAME_WORDS is the map's total plus 60, and
fec_frame_sync comes every FRAME_WORDS + 1 core cycles. Eight PON frames
from the fourth on are counted. The runs were made with these commands:

.. code-block:: sh

   make BUILD_DIR=/var/cache/ds_mapper/wt_docs/build fill-long
   make BUILD_DIR=/var/cache/ds_mapper/wt_docs/build test-fill-long
   scripts/run_bench.sh --verilator-only --design --seeds 20 \
       --out /var/cache/ds_mapper/wt_docs/seeds64 fill_long
   scripts/run_bench.sh --event-only --design --files tb/bench_dest48.f \
       --seeds 20 --out /var/cache/ds_mapper/wt_docs/seeds48 fill_long

Results
=======

The figures of each build are listed below. Q is SLOTS x (1 + ceil(F / 8))
words for F-byte frames. At NUM_DEST 64 both simulators print the same
figures.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - NUM_DEST 64, seed 1
     - NUM_DEST 48, seed 1
     - Seeds 1 to 20, 64 / 48
   * - SLOTS, Q
     - 4, 36 words
     - 5, 45 words
     - \-
   * - idle of allocated words
     - 963 of 6,032 (16.0 %)
     - 90 of 6,032 (1.5 %)
     - 19,170 / 1,894 of 128,208
   * - offsets of idle words
     - 30 to 48
     - 39 to 49
     - 30 to 48 / 39 to 49
   * - most idle words in one allocation
     - 17
     - 9
     - 17 / 9
   * - run time
     - 0.19 s Verilator, 0.4 to 0.6 s event-driven
     - 0.4 s event-driven (Verilator as well once the model's queue arrays
       were widened)
     - \-

Every run passes. With ``+filled_whole=1``, which holds each allocation to
being filled whole, the run fails with 119 errors, the first an idle word at
offset 39 of frame 3's allocation 0 of 48 words (``make test-fill-long``).

Cause
=====

A frame needs a returned frame slot, and a freed slot leaves only with a
credit of its own destination. None flows between two allocations of a
destination, so it starts each allocation with at most SLOTS frames in the
block that hold their slots, and the frame that the allocation's first
credit brings reaches the scheduler too late to follow them. Each
allocation's start shows this at the pins. Where the destination's previous
allocation ended at a frame end, the block held 256 or 264 bytes of it
(four frames, and one beat of a fifth), and the first idle word came at
offset 36. Where that allocation left a frame partly sent, the
rest of that frame mostly still held its slot. The block then held the rest
and three whole frames, and the idle words began right after them: offset 32
after 32 bytes sent, 30 after 48. Where the partly sent frame's slot had
already returned, four whole frames followed its rest and the allocation
filled further. A rest of one lane that still held its slot, the lowest case
of the Interface's table (29 words), did not occur.

Of the 2,244 allocations with idle words over seeds 1 to 20 at NUM_DEST 64,
2,100 have their first idle word exactly after these words, and none before.
The idle words are fill pieces of 8 words, and the last 9 words of an
allocation are one piece, so a run that reaches the end of an allocation
gives 17 (8 and 9). The 17 of the reported case are of that kind and lie in
the middle of the map, where Interface 3.2 derives no bound. At the head of
the map the most was 16, reached only after a partly sent frame.

At NUM_DEST 48 every allocation with idle words followed a partly sent
frame, and each began its idle words exactly after the rest and four whole
frames (offsets 39 to 41). No allocation after a frame end lost a word.

The 48-destination build first failed every run in Verilator, on empty beats
from the model's destination queues and then with no word leaving the block,
while the event-driven simulator passed. The cause lies in Verilator 5.046:
in an array of queues whose size is not a power of two (``[48][$]``), a
method called through a variable index works on a cleared copy of the row,
so ``pop_front`` returned a default beat and ``push_back`` kept only its last
entry. Small stand-alone cases showed the same at sizes 48 and 40 and not at
64 or 16; plain and struct arrays were not affected, and the RTL has no
queues. The model's queue arrays now have one row for each of the 64 TDEST
codes. With that, and the ``errors`` run's destinations, ring and slots
taken from NUM_DEST, all 13 runs of the sign-off list pass at NUM_DEST 48 in
both simulators, with equal cycle counts in each, and ``fill_long`` gives the
figures above in Verilator too.
