==============================================================
Run r28: a plain make signoff after release 1.1's record, PASS
==============================================================

Run r26 ran ``make signoff`` at the release commit c6be7c3 with
``SIGNOFF_ARGS=--record``, which writes the run's figures to
runs/signoff.csv and leaves the record check unjudged; the figures were
committed afterwards (commit b811671). A run at c6be7c3 without
``--record`` would compare with release 1.0's recorded figures, and the
setup slack at SS moved by 20.3 ps, more than the 18.8 ps (2 % of the
period) that the record check allows. This run checks the other way round:
``make signoff THREADS=6`` without ``--record``, in a fresh clone of commit
8ccf890, build/ empty, 37 minutes, with a CI run beside it for its first 14
minutes. Since c6be7c3 only the documentation, the run records and
runs/signoff.csv changed.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1167 s
           registers: 8938 of 8939 registers' next states proved equal to the RTL
           macros: 963 of 963 macro inputs proved equal to the RTL
           note: not a full proof: 1 of 27885 compare points rest on 20000
                 random cycles (u_dequeue.drop_slot_frame)
   PASS  record       18 of 18 items passed, 0 s
           setup_slack_ns: 0.09073, recorded as 0.09073 (within 0.0188)
   SIGNOFF PASS ds_mapper: 29 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults

   sign-off verdict: SIGNOFF PASS ds_mapper: 29 passed; not applicable:
            frozen, antenna, rebuilt, levels, faults
   16 passed, 0 failed

The layout is that of runs r25 and r26 (final DEF sha256 05446f818928...),
the layout picture is the same, and the figures equal run r26's. The rtl
check took 1167 s here, at 6 threads and beside the CI run, and with the
patience setting it still proved all 963 memory inputs.

CI (``.ci/run``) in a fresh clone of commit 8ccf890, bare environment and
empty HOME, 8 threads: 8 passed, 0 failed, 14 minutes.
