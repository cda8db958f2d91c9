=====================================================================
Run r69: whole sign-off run of release 2.3, recorded
=====================================================================

Release 2.3 reads base revision 2 in ID (commit 37f9e5c), and its layout
was built again from that netlist (commit 7cdd894, 8 threads, final DEF
c92cdbe8bf73755d31090b5e197436084cfa758df8b0a4fc94f71eec847541fe, first
global-route overflow 3 tracks). The whole sign-off run with ``--record``:

::

    signoff run signoff/ds_mapper.toml --record -j 8
    SIGNOFF PASS ds_mapper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record, the hand-off sign-off slacks, the base layout hash of the
metal-only stage and the layout picture were committed in f35eaa4.

.. list-table:: Release 2.3 against run r68 and release 2.2
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - r69
     - r68 (base revision 1)
     - r59 (release 2.2)
   * - power at the workload, TT
     - 56.302 mW
     - 56.419 mW
     - 56.420 mW
   * - setup slack, func SS
     - +95.7 ps
     - +86.7 ps
     - +98.9 ps
   * - hold slack, func and shift FF
     - +13.4 ps
     - +11.4 ps
     - +13.3 ps
   * - static IR drop
     - 1.10 % (VSS)
     - 1.48 % (VDD)
     - 1.15 % (VSS)
   * - cell area
     - 6,558.1 um2
     - 6,540.4 um2
     - 6,428.8 um2
   * - synthesized cells
     - 33,728
     - 33,784
     - 33,063
   * - coverage, lines / branches
     - 99.2 / 98.5 %
     - 99.2 / 98.5 %
     - 99.2 / 98.8 %
   * - mutants caught
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - clk_core insertion, SS / skew
     - 281.4 / 43.7 ps
     - 306.2 / 59.8 ps
     - 302.3 / 49.3 ps
   * - placed instances without fill
     - 43,267
     - 43,056
     - 41,957

Survivors of the draw are 7, 24, 26 and 92, as in run r68. The bench of this
run still held the held restart of a swap request's preload, which no
longer reaches mutant 24's condition. The reworked held restart (a cut walk
that leaves destination 24 alone at queue position 0) catches the mutation
in both simulators, at every queue position as the command applies it, and
make test-bench-restart passes again (commit 4bfd3ba); make mutant-proofs
proves 26 unable to change an output (215 s).

The project's own checks on the same layout, before the release run:
clock report PASS, gating report PASS (setup +292.5 ps, hold +47.2 ps at
worst), pin check PASS, spare report PASS (1.12 %, ties within 0.57 um),
hand-off read-back PASS (func equal to sign-off, shift hold 3.0 to 7.2 ps
below), SLVT share 0 %, entry power PASS (1.511 mW), held-entry simulation
176 of 176 runs, and the metal-only change of the rehearsal list applies
(69 changes, 36 nets rerouted, 0 untouched nets with other wires). Three
own checks had stopped on release 2.3's behaviour and were brought to it
before this point: test-slot-loop (the head of the map loses no word any
more), test-held-swap-alone (full rate now holds to a credit-to-beat delay
of 13), and the held-entry simulation's only0 scenario (now reached through
a cut walk).
