=====================================================================
Run r57: release bars of release 2.1
=====================================================================

``signoff run signoff/ds_mapper.toml --release`` on the build of run r56
(release commit 0871f37, final DEF 306209b7...), 8 jobs, 16 minutes.

.. code-block:: text

   SIGNOFF PASS ds_mapper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
