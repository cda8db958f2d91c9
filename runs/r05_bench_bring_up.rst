=====================================
Run r05: testbench against the design
=====================================

The first runs of the testbench against the complete RTL (commit 67726c6)
failed all twelve runs. The faults were found and fixed in three rounds,
each rerunning all twelve runs in the simulator.

.. list-table:: Bench runs passing, by commit
   :header-rows: 1

   * - Commit
     - Runs passing
     - Main faults fixed
   * - 67726c6
     - 0 of 12
     - none yet
   * - 7420433
     - 6 of 12
     - descriptors pushed on a registered ready were dropped, which
       skipped two queue words; lengths of short allocations came too late;
       a stray second beat returned a credit it never held
   * - 6bc2cc0
     - 11 of 12
     - frame slots now ride on the next word credit; lengths are published
       at close; the newest word of an open frame is no longer held back
   * - 15433eb
     - 12 of 12
     - the single run uses the 1-cycle credit delay that the Interface
       states; at 12 cycles fill is 98.4 %

The workload's fill rose from 16,198 to 16,469 of 16,470 allocated words.
The one idle word left is the stated exception of a 1-lane frame end against
a 3-word rest of an allocation, so the figure is 99.99 and misses the goal
of 100.

.. code-block:: text

   // alloc fill ratio 16469/16470 words over 10 frames (exception idle words 1)
   FIGURE alloc_fill_pct 99.99
   FIGURE sync_latency_cycles 31
   BENCH PASS
