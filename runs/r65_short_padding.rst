==========================================================================
Run r65: short-queue padding against runs of short descriptors (not taken)
==========================================================================

The padding was tried on a branch of its own and is not in the design. It
kept the output queue from running empty in every run below, but it needs
a descriptor queue of 16 entries in the dequeue (491 more registers,
+306 um2 in the dequeue's own synthesis), and the netlist then filled 54.7%
of the frozen core, outside the starting utilization of 53% +- 1%, so the
floorplan stage stopped:

::

    floorplan: the netlist fills 0.547 of the frozen core, outside 0.53 +- 0.01; derived core 145.692 x 197.910 um

The outline and pins of the block are fixed for the chip, so release 2.3
keeps the frame-start hold of run r63 and lists the runs of short
descriptors that still empty the output queue as a miss. Section numbers
below are those of the trial branch's Specification (10.13 described the
padding).

The frame-start runs were repeated at bench seeds 1 to 40 after the
short-queue padding of the scheduler (ds_mapper Specification, section
10.13), with the stress form of short_aborted in which every frame is a
short aborted frame. The frame-start seeds ran in the event-driven
simulator with the commands below, and again in Verilator from the design
list's build with the same result. The workload seeds and the runs of
commit 1671928 ran in the event-driven simulator only.
The stress form is kept in the bench (``+short_all=1``) and fails on the
release's RTL.

::

    scripts/run_bench.sh --event-only --design --jobs 4 --seeds 40 short_heads short_aborted
    scripts/run_bench.sh --event-only --design --jobs 4 --seeds 40 --plusargs '+short_all=1' short_aborted
    scripts/run_bench.sh --event-only --design --jobs 4 --seeds 20 workload

1 Results
=========

The results by run are listed below, beside the RTL of commit 1671928 with
the same bench.

.. list-table:: Frame-start runs at seeds 1 to 40
   :header-rows: 1
   :widths: 26 37 37

   * - Run
     - Padding (commit 1d0084d)
     - Commit 1671928
   * - short_aborted +short_all=1
     - 40 of 40 pass, fill while a length is awaited 3,415 to 5,665 words a
       run
     - 4 of 4 seeds run, all fail, about 12,000 empty-queue assertions a
       run, words in other allocations, frame start at 41
   * - short_aborted
     - 40 of 40 pass
     - fails at seeds 15 and 16 of 1 to 20 on the empty queue
   * - short_heads
     - 34 of 40 pass, seeds 4, 5, 9, 15, 33 and 37 fail on fill in
       allocation 1
     - fails at seeds 2, 14 and 15 of 1 to 20 on the empty queue, 3 and 4
       on fill in allocation 1
   * - workload
     - alloc_fill_pct 100.00 at seeds 1 to 20
     - alloc_fill_pct 100.00 at seeds 1 to 20

In the stress run at seed 1 the model counted 11,331 idle words after
short fragments, all at the positions that section 10.13 allows. A copy
that padded short fragments to 5 words instead of 4 failed short_aborted at
seeds 1 to 4 on the model's idle-word check.

2 Trials
========

Three forms of the mend were tried before this one. With a descriptor
queue of 8 entries, the two entries of a padded fragment filled the queue's
count and stopped the scheduler, and the stress run emptied the output
queue at all 40 seeds. With the short state at 32 words, the workload lost
1 to 3 idle words at 7 of 20 seeds (alloc_fill_pct 99.97 to 99.99), from
padding at 29 words in flight in the middle of a frame. With the short
state at 26 words, short_heads failed at 7 of 40 seeds, seed 1 among them.
Keeping the length wait at 22 words when the length arrives next cycle
emptied the queue in every stress run.
