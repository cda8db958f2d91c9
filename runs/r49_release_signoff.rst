==========================================================
Run r49: make signoff of release 2.0 at the release commit
==========================================================

``make signoff`` (8 threads), without ``--record``, in a fresh clone of
commit 77fe028, the release commit, with build/ empty. It took 36 minutes.
It builds release 2.0 from synthesis to GDS and the hand-off views, runs
the sign-off run with the record of run r48 judged, and runs the project's
own checks. CI ran beside it in another fresh clone of the same commit
(``.ci/run``, 6 threads, empty HOME): 9 passed, 0 failed, 18 minutes.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 942 s
   PASS  record       21 of 21 items passed, 0 s
   sign-off verdict ds_mapper: SIGNOFF PASS ds_mapper: 29 passed;
            not applicable: frozen, antenna, rebuilt, levels, faults
   22 passed, 0 failed

The layout is run r48's: the final DEF has the same SHA-256
(e7965dacdaf5f53b...). The own checks that passed are the layout with the
hand-off views and their read-back, the hand-off's bad copies (eight, each
failing), the hand-off netlist's equivalence from reset, scan shift, the
reset x-check, SLVT share (0 %), the clock report in both modes and its
five failing forms, the placed floorplan (utilization 0.562, chains of
1,215 and 1,216 flops), the route stage's overflow stop, the instance
count (49,862 without fill), the held-entry simulation on rtl/ and its
front and lone-destination cases, their failing forms on release 1.1's
RTL and without parking, the bench control, and the failing forms of the
bench's held-pair, held-restart and slot-loop checks.

The hand-off views of the signed-off layout read back as below (ps), timed
in OpenSTA from the views alone. None lies more than 2.0 ps above sign-off
(run r48), and no endpoint is unconstrained in either mode.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Sign-off setup / hold
   * - func SS
     - +111.9
     - +40.5
     - +111.9 / +40.5
   * - func TT
     - +171.3
     - +22.6
     - +171.3 / +22.6
   * - func FF
     - +200.7
     - +14.2
     - +200.7 / +14.2
   * - shift SS
     - +4184.9
     - +27.4
     - +4183.8 / +27.2
   * - shift TT
     - +4346.1
     - +21.3
     - +4345.3 / +24.6
   * - shift FF
     - +4438.6
     - +11.1
     - +4438.3 / +14.2

A run of the same command at commit f41e807, before the mutant proofs and
the documents of the release landed, gave the same verdict, the same DEF and
22 passing own checks.

Not run by make signoff: ``make mutant-proofs``, which fails on mutant 92
(run r47), and ``make bench-seeds``.
