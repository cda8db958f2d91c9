=================================
Run r18: release 1.0 sign-off run
=================================

Release 1.0 is commit a94e1b8. After ``make signoff`` from a clean checkout
of that commit (run r17), the sign-off command ran once more on the same
build with the release bars, ``signoff run signoff/ds_mapper.toml --release
-j 8``, in its own output folder. It took 16 minutes. Under the release
bars an open item fails, so the rtl check's registers item, open in
signoff/pending, now fails the run. Every other check passes, and the
record check finds the figures equal to runs/signoff.csv of run r17.

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 963 s
           fail registers: 7 of 8933 registers' next states differ from the RTL:
           u_scheduler.cur_length_aborted, u_scheduler.lookahead_aborted[0] ... [open: ...]
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL ds_mapper (not signed off): 28 passed; failed: rtl; not applicable:
            frozen, antenna, rebuilt, levels, faults

The figures are those of run r17: setup +111.0 ps, hold +13.6 ps, IR drop
0.94 %, power 59.7 mW, 36,625 synthesized cells, alloc_fill_pct 100, no
DRC marker judged in the 64 sampled windows. Release 1.0 is therefore not
signed off. Its one open item is the rtl check's registers item (run r16).
