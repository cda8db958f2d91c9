===============================================
Run r32: release sign-off run of the ECO
===============================================

``signoff run signoff/ds_mapper_eco.toml --release`` ran on the build of run
r31 (clean checkout of the release commit a71f485). The release bars allow
no open item, so the mutants item of signoff/pending fails. The verdict as
printed::

    SIGNOFF FAIL ds_mapper_eco (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

Every other check passes with the figures of run r31 (setup +90.9 ps, hold
+12.9 ps, drop 1.08 %, 60.25 mW). The mutants check gives the same draw and
survivors as runs r30 and r31, 25 of 30 against 26. Release 1.2 is not
signed off; release 1.1 stays signed off (runs r26, r27 and r31).
