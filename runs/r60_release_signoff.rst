=====================================================================
Run r60: make signoff of release 2.2 at the release commit
=====================================================================

``make signoff`` (8 threads) from a clean clone of the release commit
98a683a, in an empty build folder, beside a CI run of the same commit. It
rebuilt the layout, which came out as the recorded run r59's (final DEF
SHA-256 ea7b43a8...), wrote and read back the hand-off views, and ran the
sign-off command with the record judged, the project's own checks and the
rehearsal of a metal-only change. It took 61 minutes.

.. code-block:: text

   sign-off verdict ds_mapper: SIGNOFF PASS ds_mapper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   sign-off verdict rehearsal: SIGNOFF PARTIAL rehearsal (not signed off): 14 passed; not run: lock, design, coverage, ...
   42 passed, 0 failed

The rehearsal's run is PARTIAL because ``--only`` runs seven groups: rtl,
equiv, structure, bench, gatesim, frozen and the timing group, each of
which passed. Its stage started from the rebuilt layout, whose DEF matched
the recorded hash:

.. code-block:: text

   metal_change: base build/final/ds_mapper.def matches the recorded hash ea7b43a886b042de6e6deaa48a6c373e36450b1d8ab6e76dbd54d4d43c92ea9b
   metal_change: PASS 69 changes, 36 nets rerouted, 0 untouched nets with other wires, cells and fill as in the base

The own checks that release 2.2 adds, with their failing forms:

.. code-block:: text

   PASS pin-check: 263 pins and the outline of build/handoff/ds_mapper.lef equal release 2.1's
   PASS spare-report: 25 groups complete and FIXED, spare area 1.14 %, revision ties within 5.0 um
   PASS spare check: 783 spare cells and revision ties fixed in place with their masters in build/final/ds_mapper.odb
   PASS tie check: 4 metal-revision bits reach their read registers in build/final/ds_mapper.v
   PASS test-pin-check: a pin moved by one track, a pin on another layer and a missing pin each failed
   PASS test-pin-table: a port without a row, a row without a port and a pin off its track each stopped the floorplan
   PASS test-spare-report: a missing group and a revision tie 50 um from its load each failed
   PASS test-spare-check: spare_apb.u_and2_0 0.54 um off its place failed the check
   PASS test-tie-check: bit 2 built as a constant, an unparsed line and a missing netlist each failed
   PASS test-metal-change: a wrong base hash stopped the stage before any change
   PASS test-metal-change: the cells that hold repair added stopped the stage
   PASS test-bench-id: both simulators failed the workload and apb runs with metal revision 0xF expected

The clock report passed in both modes at SS, TT and FF on the base and on
the changed layout, and the hand-off read-back lay within 2.0 ps of
sign-off in every mode and corner. The figures equal those of run r59.
The CI run beside it (.ci/run, empty HOME, 4 threads) ended with 11 passed
and 0 failed in 16 minutes.
