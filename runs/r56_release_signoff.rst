=====================================================================
Run r56: make signoff of release 2.1 at the release commit
=====================================================================

``make signoff`` from a clean clone of the release commit 0871f37, at 8
threads, beside a CI run. It rebuilt the layout of the record run r54 (the
same final DEF, SHA-256 306209b7...), built the hand-off views from it and
read them back, proved the hand-off netlist equal to the RTL, ran the
sign-off command with the record of run r54 judged, and ran every own check.

.. code-block:: text

   sign-off verdict ds_mapper: SIGNOFF PASS ds_mapper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   30 passed, 0 failed

The hand-off views read back in OpenSTA, in ps:

.. code-block:: text

   mode   corner  setup_ps   hold_ps
   func   SS          72.2      37.8
   func   TT         148.6      22.7
   func   FF         188.0      12.6
   shift  SS        4080.4      20.3
   shift  TT        4275.7      18.6
   shift  FF        4386.5      10.7
   PASS handoff: 6 read-back sessions none more than 2.0 ps above sign-off

Among the own checks:

.. code-block:: text

   PASS gating report: 747 inferred gates each with a setup and a hold check at SS, TT, FF, no slack below 0 ps
   PASS gating table: 7071 register bits behind 747 inferred gates, every register of the record in the power table, class totals within 0.01 mW of the table's sum
   PASS entry power: the 1064 entries save 1.497 mW, at least 1.300 mW
   PASS clock report: sinks, insertion, skew, clock slew, memory pins, crossings and east registers within limits at SS, TT, FF, and scan_clk skew in shift
   PASS test-route-gate: an overflow limit of -1 stopped the route stage before detailed routing
   PASS test-scan-gates: a gate left on its tie stopped the stitch stage
   PASS test-shift-clocks: scan_clk stopped at a gate stopped the shift hold stage and the routed ECO

CI (``.ci/run`` in a fresh clone with an empty HOME, 6 threads) passed at the
same commit: 9 passed, 0 failed.
