=====================================================================
Run r61: release bars of release 2.2
=====================================================================

``signoff run signoff/ds_mapper.toml --release`` on the build of run r60
(release commit 98a683a, final DEF ea7b43a8...), 8 jobs, about 20 minutes.

.. code-block:: text

   SIGNOFF PASS ds_mapper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
