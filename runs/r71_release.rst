=====================================================================
Run r71: release bars of release 2.3
=====================================================================

``signoff run --release`` on the build of run r70 (release commit bbb6bd5,
final DEF c92cdbe8...), with an output folder of its own:

::

    signoff run signoff/ds_mapper.toml --release -j 8 --out /var/cache/ds_mapper/r71_release
    SIGNOFF PASS ds_mapper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars leave nothing open: every row of signoff/pending is one of
the project's own (credit-delay, mutant-survivors, fill-long-allocations,
frame-start-underflow), none of which is a sign-off item. The figures equal
those of runs r69 and r70 (power 56.302 mW, setup +95.7 ps, hold +13.4 ps).
