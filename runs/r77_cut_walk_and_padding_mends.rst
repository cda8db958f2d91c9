=====================================================================
Run r77: bench of the release 2.5 mends
=====================================================================

Release 2.5 mends two faults that release 2.4 showed at its ports, both in
the scheduler. The bench runs below were made on commit 52f813b, whose RTL
is that of the release, with both mends and the owed closing piece's word
taken off the counted hold (ce02373), and on the bench with the new checks,
and ``make bench-seeds`` again on commit 1bf6545 after the model's check
behind a cut walk's frame-start word was limited to the cut-walk tests. The
release 2.4 figures come from the same bench on the RTL of commit 1f037c4,
the release 2.3 figures from commit bbb6bd5.

1 Output queue empty after a cut walk
=====================================

A frame start that found the walk in progress restarted it only when the
closing piece of the old frame was pushed, and passed entry 0 through the
entry queue and the next allocation. The frame-start descriptor came three
clk_div4 cycles after a preloaded frame start would push it, and the
scheduler counted the whole hold as cover on top of the old frame's words
still in flight, although those words leave the pins during the hold. It
then waited for a length behind a late 4-word fill, and the output queue ran
empty a few core cycles after the frame-start word left.

The cut is known from registers, so entry 0 now loads straight into the
current allocation at that edge, and the frame-start descriptor follows one
cycle later, as after a restart in the frame-start cycle. The closing piece
is pushed in the frame-start cycle or owed until there is room. The counted
hold is 31 core cycles less the old frame's words in flight, and falls by 4
a cycle (by 5 when an owed closing piece is pushed), so it never counts more
cover than there is (commits 6569817, 8db2e6e and ce02373).

cut_walks cuts every walk (fec_frame_sync every 1,000 to 3,000 core cycles,
FRAME_WORDS 200 to 800 words above it) with 4 or 8 destinations of slowly
arriving data and a new map every 5 to 7 frames, over 200 frames, with word
positions and the output stage's assertion checked.

.. list-table:: cut_walks, bench seeds 1 to 8
   :header-rows: 1
   :widths: 30 35 35

   * - Build and simulator
     - Release 2.4
     - Release 2.5
   * - NUM_DEST 64, Verilator
     - 7 of 8 fail, empty-queue assertion
     - 8 of 8 pass
   * - NUM_DEST 64, event-driven
     - 8 of 8 fail
     - 8 of 8 pass
   * - NUM_DEST 48, Verilator
     - 8 of 8 fail
     - 8 of 8 pass
   * - NUM_DEST 48, event-driven
     - 7 of 8 fail
     - 8 of 8 pass

With the assertion off, release 2.4 at seed 1 put a payload word of
destination 56 at position 27, in the allocation of destination 32:

::

    ERROR cycle 44989: payload of destination 56 at position 27 in allocation of destination 32

In the frame-start run of the design list, cut_walks also passes at seeds 1
to 40 in Verilator at both counts (section 3).

``make test-bench-cut-walk`` requires the run at seed 7 to fail on the
assertion in both simulators on release 2.4's RTL. With the model's check
behind the frame-start word of a cut walk (section 3), that check now fails
first on release 2.4's RTL, so the target looks for the assertion among the
errors:

::

    PASS test-bench-cut-walk: both simulators failed the cut_walks run at seed 7 on release 2.4's RTL with the output queue empty inside an allocation

After a cut walk the frame-start word left up to 77 core cycles after
fec_frame_sync (FIGURE cut_walks_sync_latency_max), because the old frame's
words in flight leave first. The ds_mapper Interface, section 4.4, gives no
40-cycle bound for that frame. Every frame whose walk had ended kept the
frame-start word at exactly 40 core cycles.

2 Idle words from the short-state padding
=========================================

The short state padded the end of every allocation with fewer than 8 words
left, also where the last words could follow in a second descriptor with
cover to spare, so idle words took the place of data that release 2.3 sent.
The end is now padded only while the cover and the words left come to at
most SHORT_MARK (29); otherwise the two descriptors leave at least 22 core
cycles of cover, and lanes are held back as outside the short state.

``make fill-long-seeds`` runs fill_long with 9 measured frames at bench
seeds 1 to 24 in Verilator, on the RTL under test and on release 2.3's:

.. list-table:: fill_long, bench seeds 1 to 24, 174,078 allocated words
   :header-rows: 1
   :widths: 28 24 24 24

   * - Idle words
     - Release 2.3
     - Release 2.4
     - Release 2.5
   * - NUM_DEST 48
     - 0
     - 14, in 9 runs
     - 0
   * - NUM_DEST 64
     - 14,499 (91.67 % filled)
     - 14,903 (91.44 %)
     - 14,499 (91.67 %), equal at every seed

::

    PASS fill-long-seeds: rtl at seeds 1 to 24, no idle word at NUM_DEST 48 and no more than bbb6bd5 at NUM_DEST 64, table in build/fill_long_seeds/check/seeds.txt
    PASS test-fill-long-seeds: release 2.4's RTL failed on idle words inside allocations

The workload fills 100.00 % at bench seeds 1 to 20, seed 7 included, with no
padding word, and the design list's fill_long run leaves 600 of 6,552 words
idle at NUM_DEST 64 and none at 48, as release 2.3 did.

3 Other runs
============

.. list-table:: Runs on commits 52f813b and 1bf6545
   :header-rows: 1
   :widths: 50 50

   * - Run
     - Result
   * - design list, both simulators, NUM_DEST 64 and 48
     - 24 of 24 at each count
   * - frame-start run with cut_walks and cut_restart, Verilator, seeds 1 to 40, both
       counts
     - 40 of 40 at each count
   * - frame-start run with cut_walks and cut_restart, event-driven, seeds 1 to 8, both
       counts
     - 8 of 8 at each count
   * - ``make bench-seeds``
     - 240 of 240 runs on 1bf6545; on 52f813b the single run failed at seed
       18 on that check, whose frame had closed at ingress while a backlog
       kept it from the write side until after the restart
   * - ``make test-bench-mutant-23``, ``make test-bench-cut-walk``
     - the restart without its length read fails cut_restart in Verilator,
       and release 2.4's RTL fails cut_walks at seed 7 in both simulators
   * - mutants-only draw of the sign-off command, on acdbf0a (same RTL),
       before cut_restart and the new held restart
     - 27 of 30 caught over all modules (one found equivalent by the
       command), survivors 7, 23 and 25; 19 of 20 in control logic,
       survivor 92

At the default effort, synthesis of the mended RTL filled 0.541 of the
frozen core, over the outline's band of 0.53 +- 0.01 (cells 5,630 um2, an
estimated miss of the clock of 82 ps). Synthesis now runs at high effort,
which keeps the better of two builds: 33,941 cells, 9,886 registers, 0.539
of the frozen core and an estimated miss of 57 ps (commit 1681028). A
change that made the views at a cut walk's restart (46aa2d2) filled 0.540
at high effort, also with two tries and at max effort, and was taken out
again (52f813b).

Not run here: the frame-start arrivals of Specification 8.3 were not
measured again, and the untraced extra clk_div4 cycle of run r63 was not
looked for.
