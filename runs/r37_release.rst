===============================================
Run r37: release sign-off run of the final ECO
===============================================

``signoff run signoff/ds_mapper_eco.toml --release`` ran on the build of run
r36 (clean checkout of commit 174224a), in 14 minutes. The release bars
allow no open item, so the mutants item of signoff/pending fails. The
verdict as printed::

    SIGNOFF FAIL ds_mapper_eco (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

Every other check passes with the figures of runs r35 and r36 (setup +90.7
ps, hold +13.7 ps, clock slew 31.6 ps, drop 1.08 %, 60.2 mW). The mutants
check gives the same draw and survivors as runs r35 and r36, 25 of 30
against 26. Release 1.2 is not signed off; release 1.1 stays signed off
(runs r26, r27 and r36).
