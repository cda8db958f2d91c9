=========================================
Run r12: the fill goal, attempts 2 and 3
=========================================

Finding R3-5 of the design review left one idle word in the workload, a
frame end of one lane against a 3-word rest of an allocation, and asked for
at most two further attempts after the single-word rule of section 10.5 of
the ds_mapper Specification. Both were made on the frozen RTL as changes
after the freeze, with this finding as their reason. The second was kept.

Case
====

In the workload run at seed 1 the idle word is the last position (250) of
allocation 0 of destination 31 in frame 7 of the run. The
scheduler decided the fragment at position 241 with 10 words left while the
destination's 113-byte frame was still open. It carried the 6 lanes written
so far and left 3 words. One clk_div4 cycle later the frame closed with one
byte left, whose fragment took positions 248 and 249. The scheduler's
state at each decision was printed by a scratch copy of the RTL, which was
not committed, and the lines below are the bench's own trace (+trace).

.. code-block:: text

   trace 20091: position 232 header destination 31 length 64 last 0 aborted 0
   trace 20100: position 241 header destination 31 length 48 last 0 aborted 0
   trace 20107: position 248 header destination 31 length 1 last 1 aborted 0
   // alloc fill ratio 16469/16470 words over 10 frames (exception idle words 1)

A frame whose length is known never leads to this case, because the
single-word rule splits its rest. Only a fragment of an open frame can leave
3 words against a frame end of one lane.

Attempts
========

Attempt 2 (commit 2f2b128) splits the fragment ahead. A fragment of an open
frame that would leave exactly 3 words carries one lane fewer and leaves 4,
which at least 2 lanes of the frame then fill. Like the single-word rule,
such a fragment is never replaced by fill.

Attempt 3 (commit 22e2e5f, in place of attempt 2) waits for the length
instead. The same fragment waits while 32 or more words are in flight, so
that the close arrives and the known-length rules split the rest. Below 32
words in flight it is pushed as before. In the swap run at seeds 10, 13 and
16 the case came back. At seed 10 the fragment at position 182 of an
allocation of destination 10 was decided at 28 words in flight, carried the
12 lanes of its open frame and left 3 words. The frame then ended with 6
bytes, and position 197 stayed idle.

.. code-block:: text

   trace 4179: frame start 0005000000002357, sync 4153, frame 2, 16 allocations, map end 816
   trace 4179: allocation 3 destination 10 positions 147..197
   trace 4361: position 182 header destination 10 length 96 last 0 aborted 0
   trace 4374: position 195 header destination 10 length 6 last 1 aborted 0

Commit 776b08b returns to attempt 2, which fills these allocations at every
seed. Its one remaining idle word in the 240 seed runs is in the errors run
at seed 13, where an aborted frame ends in an empty fragment two words
before its allocation ends. It lies outside the fill goal, which counts
backlogged destinations only.

The figures of the three attempts are listed below. The exception words
are the bench's count of allocations that end with one idle word in their
last 3 positions, summed over every run of make bench-seeds (12 runs at
seeds 1 to 20), backlogged or not.

.. list-table:: Figures of the three attempts
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Attempt 1 only (2bfaecb)
     - Attempt 2 (2f2b128)
     - Attempt 3 (22e2e5f)
   * - workload fill, seed 1
     - 16,469 of 16,470 (99.99)
     - 16,470 of 16,470 (100.00)
     - 16,470 of 16,470 (100.00)
   * - workload seeds at 100.00
     - 19 of 20
     - 20 of 20
     - 20 of 20
   * - make bench-seeds
     - 240 of 240 pass
     - 240 of 240 pass
     - 240 of 240 pass
   * - exception words, 240 runs
     - 42
     - 1
     - 5
   * - sign-off bench, coverage and mutants
     - pass (r09)
     - pass
     - pass
   * - lines / branches covered
     - 99.2 / 98.9 % (r09)
     - 99.18 / 98.92 %
     - 99.18 / 98.92 %
   * - mutants caught
     - 27 of 30, 19 of 20 (r09)
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

The four surviving mutants are those of run r09 (6, 12, 25 and 92). The
sign-off command gave this line for attempt 2:

.. code-block:: text

   figures: bench_cycles=40629 bench_alloc_fill_pct=100 bench_sync_latency_cycles=31

Layout of the kept attempt
==========================

``make final THREADS=4`` rebuilt the RTL of commit 776b08b from synthesis
to GDS, and ``make equiv`` proved the stitched netlist equal to the RTL.
Synthesis gave 36,634 cells (36,771 in run r09), and the routed layout has
45,413 placed instances without fill in 15,877.3 um2 (44,969 and 15,858.0
in run r09). The flow's own timing
report of the routed layout, which is not the sign-off timing check, gives
the worst slack of each group below.

.. code-block:: text

   u_output_stage.sync_registered$_DFF_P_/D (SDFHx2_ASAP7_75t_R) 1100.55 1008.49   92.06 (MET)
   u_output_stage.checked_data[54]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  156.99  171.25   14.25 (MET)
   tns max 0.00
   tns min 0.00
   Design area 15877 um^2 57% utilization.
   PASS equiv: the stitched netlist is equal to the RTL

.. list-table:: Worst slack by clock in the flow's report (ps)
   :header-rows: 1

   * - Clock
     - Setup SS
     - Hold FF
   * - clk_core
     - +92.1
     - +15.2
   * - clk_div2
     - +393.3
     - +14.3
   * - clk_div4
     - +518.0
     - +14.4
   * - pclk
     - +4181.8
     - +16.7

Setup stays positive. The worst path ends in the output stage, not in the
scheduler that the change touched. The global route left 29 tracks of
overflow after its own iterations (7 in run r09), all on edges with free
tracks, and the detailed route ended with no violation.

Not run
=======

The whole sign-off run was not made on this layout, so timing at the three
corners with extracted parasitics, DRC, LVS, IR drop, the gate-level bench
and the goals check are unchecked for it. The clock report, the hand-off
views and make ci were not run. Attempt 3 got no layout. The seed sweeps
ran in Verilator. On the kept RTL the twelve runs of the sign-off bench also
passed in the event-driven simulator, the workload with alloc_fill_pct
100.00. Attempt 2 leaves one case open, which no run reached. An open frame
with a single lane available against 5 words cannot hold back a lane.

Bench check of the one-word remainder
=====================================

The bench of the attempts above passed every allocation whose only idle
word lay in its last 3 positions, in every run and without its checks for
waiting data. It also counted the header of an empty aborted fragment as a
filled word. On a later commit the bench accepts such an idle word only
when it is the last word of its allocation and follows one of the two
cases that the ds_mapper Specification, section 11, lists: an open frame's
single lane against 5 words, then one lane that ends the frame, or an empty
aborted fragment one word before the end. Any other such word fails the run
with its frame, allocation and position. Each accepted word is printed, and
the end of the run gives the count of each case. The header of an empty
aborted fragment now counts as idle in alloc_fill_pct and in the fill of
each destination.

Three scratch copies in the build folder, none committed, showed the
changes at work. The first holds the scheduler of commit 2bfaecb (attempt 1
only) and ran every bench run at seeds 1 to 20 under both benches. The
second is a copy of the bench that measures the fill of the errors run from
its first swap on. The third is a scheduler that, with 5 words left, sends
one lane of an open frame, or of a closed frame with 2 lanes or more, so
that the pattern of the open-lane case appears, which no run of the kept
RTL reaches. The results are listed below.

.. list-table:: The checks on the scratch copies
   :header-rows: 1
   :widths: 34 33 33

   * - Input
     - Bench before the change
     - Bench after the change
   * - scheduler of 2bfaecb, 240 runs
     - 240 pass, 42 exception words
     - 205 pass, 35 fail on 41 words, 1 accepted (errors, seed 13)
   * - errors run measured, seed 13
     - 7,406 of 17,760 words filled
     - 7,404 of 17,760, the 2 empty aborted headers counted idle
   * - one lane sent against 5 words, swap, seeds 1 to 3
     - not run
     - 7 words accepted as the open-lane case, seed 2 fails on a frame
       that stays open after its second lane (position 865)

The first failure of the scheduler of 2bfaecb is the case of this record,
which the earlier bench had passed, and the open-lane case was accepted
where the trace shows its pattern:

.. code-block:: text

   ERROR cycle 20110: one-word remainder: idle word at position 250 of frame 7 allocation 0 (destination 31, positions 0..250) outside the stated cases
   BENCH FAIL (1 errors)

   trace 4597: position 418 header destination 15 length 8 last 0 aborted 0
   trace 4599: position 420 header destination 15 length 8 last 1 aborted 0
   note cycle 4602: idle word at position 422 of frame 2 allocation 6 (destination 15) after an open frame's lane against 5 words

On the kept RTL every run of make bench-seeds passes (240 of 240, 123 s of
runs). The one accepted word is position 949 of allocation 6 in frame 2 of
the errors run at seed 13 (destination 15), after the empty aborted
fragment at position 948. The workload fill is unchanged, 16,470 of 16,470
words at seed 1 and 100.00 at every seed from 1 to 20, because the workload
has no aborted frames. The twelve runs of the sign-off bench also pass in
the event-driven simulator, where the errors run at seed 13 accepts the
same word.

The sign-off command's bench, coverage and mutants checks pass with the
changed bench. The twelve runs take 5.8 s together, and the figures are
those of attempt 2.

.. list-table:: Sign-off function checks with the changed bench
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - bench
     - 12 of 12 runs pass, alloc_fill_pct 100, 40,629 cycles
   * - coverage
     - lines 99.18 %, branches 98.92 %
   * - mutants
     - 27 of 30 and 19 of 20 caught, survivors 6, 12, 25 and 92 as before

The open-lane case was seen only on the third scratch copy, whose fragment
sizes the kept scheduler never chooses, so its acceptance on the kept RTL
is untested. The bench knows the case by its words alone and cannot tell
whether the frame was still open when the scheduler decided. A first form
of the copy, which split open frames only, gave no accepted word in 160
runs (8 tests at seeds 1 to 20), so the accepted words most likely came
from frames whose length was known, a split that the kept scheduler never
makes. An allocation that the map clip shortens to
fewer than 3 words is not among the accepted cases, and no run makes one.
