=====================================================================
Run r67: interface figures measured again on the final RTL of 2.3
=====================================================================

The figures of the credit-to-beat delay, the slot loop at the frame start
and the fill with long allocations had been measured on release 2.2's RTL.
They were measured again on the final RTL of release 2.3 (commit d7664d0),
with the frame-start hold of run r63 and the mended APB handshake. Bench
seed 1 unless stated, at a core period of 0.941176 ns.

1 Commands
==========

One Verilator build was made for each NUM_DEST, by the first two commands
below, and its binary was run again for the sweeps. The 48-destination file
list is that of ``make bench-dest48``.

::

    scripts/run_bench.sh --verilator-only --design --jobs 2 --out OUT/tb64 \
        fill_long,sparse,take_gaps fill_long single
    make BUILD_DIR=OUT/build OUT/build/dest48/bench.f
    scripts/run_bench.sh --verilator-only --design --jobs 2 \
        --files OUT/build/dest48/bench.f --out OUT/tb48 \
        fill_long,sparse,take_gaps fill_long
    OUT/tb64/verilator/ds_mapper_tb +test=single +credit_delay=N +period_ns=0.941176
    OUT/tbD/verilator/ds_mapper_tb +test=fill_long +seed=S +period_ns=0.941176

The event-driven simulator ran the grouped fill_long run, fill_long at
NUM_DEST 48, the single run of the design list and the single run at delays
12, 13 and 14 (``event_simulate`` of tools/simulators.sh), with the same
figures as Verilator in each. The frame-start timing came from the single
run of the design list with tb/frame_start_probe.sv added to a copy of
tb/bench.f, in the event-driven simulator.

2 Credit-to-beat delay
======================

The single run fills the 24,720 words of its 19 measured PON frames as
listed below. From a delay of 14 on, the run fails on the bench's strict
fill check of destination 5, as intended.

.. list-table:: Fill of the single run by delay
   :header-rows: 1
   :widths: 30 40 30

   * - Delay (core cycles)
     - Fill
     - Run
   * - 1, 8, 9, 10, 11, 12, 13
     - 24,720 (100 %)
     - pass
   * - 14, 15
     - 24,552 (99.32 %)
     - fail, 13 errors
   * - 16
     - 23,464 (94.92 %)
     - fail, 13 errors
   * - 20
     - 16,712 (67.61 %)
     - fail, 36 errors

Release 2.2 filled 99.58 % at 10 and 11 and 99.22 % at 12 (run r40).

3 Slot loop at the frame start
==============================

The design list's single run printed ``slot_loop_start_idle_delay1 0`` and
``slot_loop_start_idle_delay2 0``, against 8 and 16 on release 2.2. The idle
words of destination 5 at each of six frame starts are listed below, the
same in both simulators.

.. list-table:: Idle words by placement
   :header-rows: 1
   :widths: 20 40 40

   * - Placement
     - Delay 1
     - Delay 2
   * - head
     - 0 0 0 0 0 0
     - 0 0 0 0 0 0
   * - middle
     - 8 8 8 0 0 8
     - 8 8 8 8 8 8
   * - end
     - 8 8 8 8 0 0
     - 8 0 8 8 0 8

The probe gave the times below in core cycles. The arrival is the cycle in
which the frame-start word would have been on fec_data without the hold,
counted from fec_frame_sync. The frame-start word left at 40 in every frame.

.. list-table:: Frame-start timing of destination 5
   :header-rows: 1
   :widths: 34 22 44

   * - Part of the run
     - Arrival
     - First credit of destination 5, from the frame-start word on fec_data
   * - 1500-word allocation, one-entry map
     - 24 to 31
     - -19 to -10, 1 to 3 cycles before the arrival
   * - slot loop, head
     - 24 to 27
     - -17 to -13
   * - slot loop, middle
     - 24 to 27
     - +29 to +32
   * - slot loop, end
     - 24 to 27
     - +65 to +68

The first beat that used the credit came 1 or 2 core cycles after it, the
delay set. Arrivals of 28 to 31 were seen only in the one-entry map of the
first part, one clk_div4 cycle beyond the plan without a restart. Their
cause has not been traced.

4 Fill with long allocations
============================

The fill_long run passed at both NUM_DEST and every seed, so every idle word
lies where the Interface's table of section 4.4 allows. Since the bench
draws the seed again for each test of a run, the map differs from run
r62's (819 words at seed 1 against 754), and the grouped run and fill_long
alone give the same figures.

.. list-table:: fill_long
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - NUM_DEST 64, seed 1
     - NUM_DEST 48, seed 1
     - Seeds 1 to 20, 64 / 48
   * - idle of allocated words
     - 600 of 6,552 (9.2 %)
     - 0 of 6,552
     - 10,942 / 0 of 129,512
   * - offsets of idle words
     - 30 to 44
     - \-
     - 30 to 46 / \-
   * - most idle words in one allocation
     - 9
     - 0
     - 17 / 0

Over seeds 1 to 20 at NUM_DEST 64 the allocations with idle words lost 8
words in 1,160 cases, 5 to 7 in 113, 9 in 95, 16 in 6 and 17 in 2. At the
head of the map 22 of 160 allocations lost 8 words, from offset 30 to 32.

5 Open points
=============

The model's slot-loop bound is still the derivation of release 2.2 and
allows 16 idle words at delays 1 and 2 in every placement, where the head
now loses none. The 28- to 31-cycle arrivals of the one-entry map are not
explained.
