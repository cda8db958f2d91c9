===========================================================
Run r48: whole sign-off of the turned-bank layout, recorded
===========================================================

``signoff run signoff/ds_mapper.toml -j 8 --record`` on the layout of run
r43 (final DEF e7965dac...), with the tree of commit 10c40be: the bench
cases of run r47, the pending rows without the die-area item and the
limits that hold release 2.0's outline. The run took 14 minutes. Its
figures were committed with commit f41e807, together with the sign-off
slacks that the hand-off read-back compares with.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 810 s
           survivor 7 (all): rtl/scheduler_context.sv:29 ...
           survivor 23 (all): rtl/scheduler.sv:357 ...
           survivor 92 (control): rtl/apb_regs.sv:263 ...
   PASS  rtl          7 of 7 items passed, 836 s
           not a full proof: 1 of 30267 compare points rest on 20000
           random cycles (u_dequeue.drop_slot_frame)
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ds_mapper: 28 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults, record

The record moves against run r41's as the table shows. Every other recorded
figure is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r41
     - Run r48
   * - Setup slack, func SS (ns)
     - 0.095897
     - 0.111935
   * - Hold slack, worst (ns)
     - 0.010322 (shift FF)
     - 0.014155 (func FF)
   * - Wire length (um)
     - 326,192
     - 305,223
   * - Cell area (um2)
     - 6,935.75
     - 6,921.34
   * - Power at the workload, TT (mW)
     - 60.77
     - 60.63

Mutants: 28 of 30 over all modules and 19 of 20 in control logic (run r41:
26 of 30 and 19 of 20). Coverage: 99.2 % of lines and 98.8 % of branches.

IR drop rose from 0.79 % to 0.99 % (6.94 mV on VSS). With the banks turned,
their clock pins sit at the south end of the channels, and so do the memory
clock buffers. The worst point is one such buffer, memory_clock_buffer_30521
(BUFx12f, 19.3 uW) at (19.93, 2.70) um, at the west end of its row piece
beside bank 0 and 4.0 um from the nearest via stack to the M5 straps, the
mechanism of run r46. It lies in the core's lowest rows. Why the same
buffer and distance give 1.4 mV more there than at the top of bank 0 in
run r39 was not examined.

Not run here: the project's own checks, which ``make signoff`` runs (run
r49), and the release bars (run r50).
