===================================================
Run r35: whole sign-off of the final ECO, recorded
===================================================

The ECO with its final scheduler patch and bench (commits 0174599 to
5eb7d54) was built with ``make eco`` and judged with ``signoff run
signoff/ds_mapper_eco.toml --record``, to write its figures into
runs/signoff.csv before the release commit. The final DEF has the SHA-256
d7da01d3... in this build and in two builds of run r33.

Result
======

The run ends with::

    SIGNOFF OPEN ds_mapper_eco (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

Every check but the mutants bar passes. The bench passes its twelve runs on
the patched RTL and gate level passes 24 of 24 items. The frozen check
allows 244 placement changes and 832 clock-tree changes (794 registers and
38 clock buffers). The recorded figures that moved are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run r35
     - Run r30
   * - setup_slack_ns
     - 0.090662
     - 0.090894
   * - hold_slack_ns
     - 0.013653
     - 0.012948
   * - cell_area_um2
     - 6891.57
     - 6873.81
   * - power_mw
     - 60.2021
     - 60.2506
   * - wire_length_um
     - 334603
     - 339429

The mutant draw is that of run r31, and so are its survivors::

    note: survivor 24 (all): .../scheduler.sv:1321: bit 18 of 'queue_entry[q]' stuck at 1, in the logic of u_scheduler.park_ready
    note: survivor 27 (all): .../scheduler.sv:1150: the value after 'if (candidate_free[c]) begin' stuck at 0, in the logic of u_scheduler.length_release
    note: survivor 29 (all): .../scheduler.sv:1326: '~staged' stuck at 0, in the logic of u_scheduler.park_ready

25 of 30 are caught over all modules (bar 26) and 19 of 20 in control logic;
the survivors are 7, 23, 24, 27, 29 and 92. The command files of 24, 27 and
29 were run again by hand on this bench and end BENCH PASS. Mutant 24 is
queue position 3 and mutant 29 lookahead entry 0; the attempts on them and
on 27 are given in run r34. The item stays in signoff/pending.
