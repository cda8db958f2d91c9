=====================================================================
Run r55: make signoff at commit 3ad5bf8, the route gate's failing form
=====================================================================

``make signoff`` from a clean clone of commit 3ad5bf8, then meant as the
release commit, at 8 threads, beside a CI run. It rebuilt the layout of the
record run r54 (final DEF 306209b7...), built and read back the hand-off
views, and ran the sign-off command and the project's own checks.

.. code-block:: text

   sign-off verdict ds_mapper: SIGNOFF PASS ds_mapper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   failed: route-gate-bad
   29 passed, 1 failed

The record check was judged and passed. The one failure was the failing
form of the route stage's overflow gate:

.. code-block:: text

   FAIL test-route-gate: the route stage passed an overflow limit of 0

The case runs the route stage on the placed layout with an overflow limit of
0 and expects it to stop after the first global route. Release 2.0's band
left 4 tracks there; release 2.1's placed layout leaves none (run r52), so a
limit of 0 lets the stage pass, and the case showed nothing. The case now
takes a limit of -1 tracks, under any count, and stops the stage on release
2.1's layout:

.. code-block:: text

   route: first global route overflow 0 tracks, limit -1
   PASS test-route-gate: an overflow limit of -1 stopped the route stage before detailed routing

The release commit moved to the commit after the fix; run r56 is its
``make signoff``.
