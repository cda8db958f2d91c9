=====================================================================
Run r59: record run of release 2.2
=====================================================================

The whole sign-off run of release 2.2's layout with ``--record``, at commit
a4ec58b (final DEF SHA-256 ea7b43a8..., ``make final`` at 8 threads; built
again from the same inputs it gives the same DEF). The record
(runs/signoff.csv), the hand-off's sign-off slacks and the base layout hash
of the metal-only stage (eco/base_layout.sha256) were committed before the
release commit.

.. code-block:: text

   SIGNOFF PASS ds_mapper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures of the run, with release 2.1's record run r54
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.2
     - Release 2.1
   * - setup, func SS / TT / FF (ps)
     - +98.9 / +163.1 / +197.3
     - +72.2 / +148.6 / +188.0
   * - hold, func FF / shift FF (ps)
     - +13.3 / +13.3
     - +12.6 / +12.6
   * - power at the workload (mW)
     - 56.420
     - 56.167
   * - die area (um2)
     - 29,405
     - 29,405
   * - synthesized cells
     - 33,063
     - 31,749
   * - cell area, standard cells (um2)
     - 6,428.8
     - 6,292.0
   * - routed wire (um)
     - 295,251
     - 283,526
   * - IR drop, worst rail
     - 1.15 %
     - 1.05 %
   * - coverage lines / branches
     - 99.2 / 98.8 %
     - 99.2 / 98.8 %
   * - mutants caught
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The mutant survivors are those of release 2.1 (7, 23 and 92); the draw holds
no mutant in the ID register or the spare groups, whose cells are kit cells
without operators. Setup gained 26.7 ps at func SS over release 2.1: the
worst path is again the fec_frame_sync input into u_output_stage's
take_registered, whose register is clocked ahead of the port reference, and
the east registers' leaves stand where release 2.1's did. Power rose by
0.25 mW, most of it in the 50 spare flip-flops and their clock leaves, which
run at their clocks' full rate.
