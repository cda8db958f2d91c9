=====================================================================
Run r70: make signoff of release 2.3 at the release commit
=====================================================================

``make signoff`` ran from a clean clone of the release commit bbb6bd5, with
build/ linked to a folder of its own, at 8 threads, beside CI at 4 threads.
It took 50 minutes. The rebuilt final DEF has the recorded hash
(c92cdbe8bf73755d31090b5e197436084cfa758df8b0a4fc94f71eec847541fe), as the
metal-only stage confirms before the rehearsal's changes. The summary:

::

    sign-off verdict ds_mapper: SIGNOFF PASS ds_mapper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    sign-off verdict rehearsal: SIGNOFF PARTIAL rehearsal (not signed off): 14 passed; not run: lock, design, coverage, mutants, size, ...
    44 passed, 0 failed

The record check is judged here and passes against run r69's record. The
rehearsal runs only the checks that a metal-only change must pass (rtl,
equiv, structure, bench, gatesim, frozen and the timing group), and each of
them passes, so its PARTIAL verdict counts.

Own checks
==========

Every one of the 44 steps passes, among them:

* hand-off views and read-back (func equal to sign-off), its failing
  forms, and the hand-off netlist proved equal to the RTL;
* scan shift through every chain and the four-state reset check;
* clock report and gating report, each with its failing forms;
* pin check (263 pins and the outline equal to release 2.1's), spare report
  (1.12 %), tie check and spare check, each with its failing forms;
* gating table and entry power (1.511 mW);
* held-entry simulation (176 of 176 runs), its front and lone-destination
  cases and their failing forms;
* test-bench-parking, test-bench-restart (``destination 24: frame slots 5
  above SLOTS``), test-slot-loop, test-bench-id, fill-long and
  test-fill-long;
* the rehearsal and test-metal-change (a wrong base hash stops the stage
  before any change, and hold repair's 1,966 cells stop it).

Rehearsal
=========

The rehearsal's 69 changes reroute 36 nets and leave every cell, fill cell
and other net's wires as in the base. The worst slacks of the changed
layout equal the base's within 0.5 ps, and the clock report of the changed
layout passes in both modes at SS, TT and FF:

.. list-table:: Worst slacks of the changed layout (ps)
   :header-rows: 1
   :widths: 20 20 30 30

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - SS
     - 95.7
     - 41.2
   * - func
     - TT
     - 163.8
     - 24.0
   * - func
     - FF
     - 197.1
     - 13.4
   * - shift
     - SS
     - 4,234.1
     - 28.3
   * - shift
     - TT
     - 4,369.4
     - 24.0
   * - shift
     - FF
     - 4,446.6
     - 13.4

Not run here: CI's bench at seeds 1 to 20 and the early sign-off run (they
ran in CI on the same commit, 11 passed, 0 failed), and make mutant-proofs,
which stays outside make signoff and fails while mutant 92 has no proof.
