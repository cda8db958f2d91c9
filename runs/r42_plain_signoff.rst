====================================================================
Run r42: plain make signoff of release 2.0 at the closing commit
====================================================================

``make signoff THREADS=8`` in a fresh clone of commit 89db6b7, build/ empty,
27 minutes, with a CI run (``.ci/run``, 6 threads, empty HOME) beside it
for its first 15 minutes. The record check is judged against the figures
that run r41 recorded.

.. code-block:: text

   OPEN  goals        2 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN ds_mapper (not signed off): 28 passed; open: goals;
            not applicable: frozen, antenna, rebuilt, levels, faults
   16 passed, 0 failed, 1 open (signoff: not signed off)

The layout is again run r39's (final DEF 3d21f3b6...). The mutants check
catches 26 of 30 and 19 of 20 with the same survivors (7, 23, 24, 28 and
92), and the rtl check proves every compared point. The own checks add the
lone-destination held-entry case (8 of 8) and its form without parking,
which fails every run as it must. The one open step is the sign-off verdict
on the die-area goal, so the target exits with an error by design.

The CI run beside it: 9 passed, 0 failed, 15 minutes.
