=====================================================================
Run r63: frame-start latency with swap and FRAME_WORDS writes swept
=====================================================================

The sync_meet run of the bench sweeps CTRL.swap writes and FRAME_WORDS
writes (1100 and 1090) across the frame start. The pulse follows the setup
phase of each write by 2 to 50 core cycles, at each of the four clk_div4
phases. A third sweep puts a CTRL.swap write at the first frame start after
each of 196 rst_n releases. The latency is counted in core cycles from the
cycle in which fec_frame_sync is high to the frame-start word on fec_data,
with fec_take high. The command was the run's own entry of the bench list:

::

    scripts/run_bench.sh --design --jobs 4 --out OUT sync_meet

1 Before the mend
=================

On release 2.2's RTL (bench at commit 30e3bc2) the swap and FRAME_WORDS
sweeps passed the bound of 40 at phases 2 and 3, and the run failed. The
latencies seen are listed below as LATENCY:FRAMES.

.. list-table:: Latency on release 2.2
   :header-rows: 1
   :widths: 16 28 28 28

   * - Phase
     - CTRL.swap
     - FRAME_WORDS
     - first frame after rst_n
   * - 0
     - 27:24 31:20 35:3 39:3
     - 27:24 31:17 35:3 39:5
     - 27:86 31:5 35:4 39:3
   * - 1
     - 26:26 30:16 34:2 38:5
     - 26:24 30:16 34:3 38:7
     - 26:82 30:4 34:4 38:5
   * - 2
     - 25:26 29:14 33:5 37:3 41:1
     - 25:25 29:13 33:7 37:2 41:2
     - 25:84 29:4 33:4 37:5
   * - 3
     - 24:29 28:11 32:3 36:4 40:2
     - 24:27 28:13 32:3 36:5 40:1
     - 24:85 28:4 32:4 36:4

2 After the mend
================

At commit 6567744 the frame-start word left exactly 40 core cycles after
fec_frame_sync in every frame of the three sweeps, at every phase (swap 50,
50, 49 and 49 frames, FRAME_WORDS 50, 50, 49 and 49, first frames 98, 95,
97 and 97 at phases 0 to 3), in Verilator and in the event-driven
simulator. The arrival of the frame-start word in the output queue was
measured on a copy of that commit whose output stage releases the word on
arrival (START_HOLD 1).

.. list-table:: Arrival at commit 6567744 without the hold
   :header-rows: 1
   :widths: 16 28 28 28

   * - Phase
     - CTRL.swap
     - FRAME_WORDS
     - first frame after rst_n
   * - 0
     - 27:40 31:9 35:1
     - 27:27 31:23
     - 27:95 31:3
   * - 1
     - 26:33 30:17
     - 26:30 30:17 34:3
     - 26:90 30:5
   * - 2
     - 25:33 29:15 33:1
     - 25:29 29:18 33:2
     - 25:92 29:5
   * - 3
     - 24:30 28:18 32:1
     - 24:31 28:17 32:1
     - 24:93 28:4

The latest arrivals (35, 34, 33 and 32) lie one clk_div4 cycle beyond the
one that a restart in the frame-start cycle costs. Their cause has not been
traced.

3 Run times
===========

The table below gives the wall time of each new run of the bench list at
commit 6567744 on 4 threads.

.. list-table:: Run times
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Verilator
     - event-driven simulator
   * - sync_meet
     - 10.0 s
     - 3.8 s
   * - short_heads
     - 2.0 s
     - 1.2 s
   * - short_aborted
     - 1.2 s
     - 1.1 s

4 Bench seeds
=============

The whole bench list at bench seeds 1 to 20 in Verilator (make bench-seeds
at commit 6567744) passed 293 of 300 runs. The seven misses are listed
below.

.. list-table:: Misses at bench seeds 1 to 20
   :header-rows: 1
   :widths: 22 18 60

   * - Run
     - Seeds
     - First failure
   * - short_heads
     - 2, 14, 15
     - output_stage: output queue empty inside an allocation (12.489 us)
   * - short_heads
     - 3, 4
     - underflow: 4 idle words in allocation 1 of destination 1 after a
       frame end (frames 180 and 138)
   * - short_aborted
     - 15, 16
     - output_stage: output queue empty inside an allocation (61.126 us and
       35.666 us)

A trial that also loaded an entry returning to an empty entry queue
straight into the next allocation, one cycle sooner after a restart,
failed 13 of these 40 runs, with more 4-word fill pieces in allocation 1,
and was not kept.
