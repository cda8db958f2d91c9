=====================================================================
Run r76: release bars of release 2.4
=====================================================================

``signoff run --release`` on the build of run r75 (release commit 1f037c4,
final DEF a7fd5a1c...), from a checkout of the release commit whose build/
links to that build, with an output folder of its own. It took 17 minutes:

::

    signoff run signoff/ds_mapper.toml --release -j 8 --out /var/cache/ds_mapper/r76_release
    SIGNOFF PASS ds_mapper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check, which run r75's checkout could not judge, passes here. The
release bars leave nothing open: every row of signoff/pending is one of the
project's own (credit-delay, mutant-survivors, fill-long-allocations), none
of which is a sign-off item. The figures equal those of runs r74 and r75
(power 56.200 mW, setup +87.8 ps, hold +13.1 ps, cell area 6,601.2 um2).
The run shared the machine with the last own checks of run r75, which
wrote only their own folders of that build.
