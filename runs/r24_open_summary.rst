=======================================================
Run r24: the summary of make signoff on an OPEN verdict
=======================================================

Finding R4-2 of the design review (ds_mapper design review, section 5): make
signoff printed "12 passed, 0 failed" and exited 0 when the sign-off run
ended SIGNOFF OPEN. Commit 8944673 changes the summary: it repeats the
verdict line as printed, counts the sign-off step as passed only on SIGNOFF
PASS, reports OPEN as open and exits 1 on it. Commit 8944673 holds the RTL of
release 1.0 and the rtl registers row of the pending list, so its sign-off
ends OPEN, and this run shows the new summary on that verdict.

``make signoff THREADS=6`` in a fresh clone of commit 8944673, build/ empty,
34 minutes:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 1261 s
           fail registers: 7 of 8933 registers' next states differ from the
                RTL: u_scheduler.cur_length_aborted, ... [open: tool: ...]
           (macros: 963 of 963 macro inputs proved equal to the RTL)
   SIGNOFF OPEN ds_mapper (not signed off): 28 passed; open: rtl; not
            applicable: frozen, antenna, rebuilt, levels, faults
   ...
   sign-off verdict: SIGNOFF OPEN ds_mapper (not signed off): 28 passed;
            open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults
   11 passed, 0 failed, 1 open (signoff: not signed off)
   make: *** [Makefile:402: signoff] Error 1

The layout and the sign-off figures are those of run r22 (setup +111.0 ps at
SS, hold +13.6 ps at FF, 36,625 synthesized cells, power 59.732 mW, IR drop
0.94 %), as the RTL, constraints and flow are those of commit 4c32089. The
other eleven steps passed, among them the hand-off, its fault cases, the
equivalence proof from reset, and the mutant proof with its different case
(frame 8, 399 s).

On this machine the rtl check proved all 963 macro inputs, as in run r22,
so the undecided macro inputs of finding R4-3 did not appear here.
