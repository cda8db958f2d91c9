=========================================
Run r21: wait states of a refused access
=========================================

The ds_mapper Interface (section 9, an APB access during rst_n) states that
an access during rst_n ends with PSLVERR after at most two wait states. The
six older checks of the apb run that make accesses while rst_n is held
allowed three; the back-to-back rounds of reset_apb already allowed two.
All six now allow two, as stated. Nothing else in the bench, the RTL or the
flow changed.

.. code-block:: text

   scripts/run_bench.sh --verilator-only --design --jobs 4 --seeds 20 apb reset_apb
   40 passed, 0 failed                                       1 min 3 s

The checks were seen to fail once on a bound below the block's own: with
"at most none" in place of "at most two" in a copy of the bench, both runs
failed, and the log gives the wait states that the block takes.

.. code-block:: text

   ERROR cycle 13527: write during rst_n: pslverr 1 after 1 wait states
   ERROR cycle 13570: read during rst_n: pslverr 1 after 1 wait states
   ERROR cycle 13612: MAP write during rst_n: pslverr 1 after 1 wait states
   ERROR cycle 22784: meet: access -40 cycles after the rst_n release refused after 1 wait states
   0 passed, 2 failed

A refused access during rst_n takes one wait state in these runs, one less
than the stated bound. The whole sign-off, with the bench and its mutants,
is the closing run r22.
