===========================================================
Run r41: make signoff of release 2.0 from a clean checkout
===========================================================

``scripts/signoff.sh --record`` (``make signoff`` with the record renewed,
8 threads) in a fresh clone of commit 41d138a, build/ empty, 23 minutes.
It builds release 2.0 from synthesis to the hand-off views and runs the
sign-off run and the project's own checks.

.. code-block:: text

   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 30580 (at most 29530) [open: die_area_um2:
           release 2.0's outline, derived by the Specification's outline
           rule (section 7.1) ...]
   PASS  mutants      2 of 2 items passed, 849 s
           survivors 7, 23, 24, 28 (all) and 92 (control)
   PASS  rtl          6 of 6 items passed, 849 s
   SIGNOFF OPEN ds_mapper (not signed off): 27 passed; open: goals;
            not applicable: frozen, antenna, rebuilt, levels, faults, record
   14 passed, 0 failed, 1 open (signoff: not signed off)

The own checks that passed: layout and hand-off with the read-back, the
hand-off's fault cases, the hand-off equivalence from reset, scan shift,
reset x-check, SLVT share (0 %), clock report, floorplan (0.563, chains of
1,215 and 1,216 flops), instance count, the held-entry simulation on rtl/
(176 of 176 in both simulators), its front-of-map case (8 of 8), release
1.1's RTL failing every held-entry run (176 of 176) and the parking
assertion failing both simulators without parking, and the control of the
removed-destination case (100.00 %). The open step is the sign-off verdict.

The layout is run r39's: the final DEF has the same SHA-256 (3d21f3b6...),
and so have the slacks, the clock report and the layout picture. The
hand-off views timed alone read back as below (ps).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func SS
     - +99.9
     - +41.2
   * - func TT
     - +164.2
     - +24.2
   * - func FF
     - +198.0
     - +14.3
   * - shift SS
     - +4122.3
     - +34.0
   * - shift TT
     - +4312.6
     - +18.8
   * - shift FF
     - +4413.5
     - +10.4

runs/signoff.csv now holds this run's figures (``--record``): the bench's
new figures (bench_removed_fill_pct 100, slot-loop idle words 8 and 16 at
delays 1 and 2), bench_cycles 48,432 for the workload's redrawn maps
(run r39: 40,629 on the earlier bench) and power 60.77 mW at the workload
(60.33 mW).

Not done: the release run (``--release``) was not made, since the die-area
item is open and the release bars allow none.
