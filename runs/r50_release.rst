============================================
Run r50: release bars on release 2.0's build
============================================

``signoff run signoff/ds_mapper.toml -j 8 --release`` on the build of run
r49 (commit 77fe028, final DEF e7965dacdaf5f53b...). It took 15 minutes.
The release bars leave no item open, and the record of run r48 is judged.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 828 s
           survivor 7 (all), survivor 23 (all), survivor 92 (control)
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ds_mapper: 29 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults

Release 2.0 is signed off at commit 77fe028. Its figures are those of run
r48, which this run repeats within the record's 2 %. The project's own
rows of ``signoff/pending`` (credit delay, mutant survivors) are not
sign-off items and stand as listed in the README.
