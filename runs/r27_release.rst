==============================================
Run r27: release sign-off of release 1.1, PASS
==============================================

``signoff run signoff/ds_mapper.toml --release -j 8 --out
build/signoff/release`` on the build of run r26 (commit c6be7c3, with the
runs/signoff.csv that run r26 recorded), 15 minutes, with the rtl check at
seed 2 of run r26 running beside it. The release bars fail any open item.

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, lvs, parasitics,
         electrical, corners, slack, equiv, crossings, bench, routing,
         macros, coverage, power, gatesim, ir, clocks, constrained,
         exceptions, sdc, drc, mutants, rtl, goals, record
   PASS  rtl          7 of 7 items passed, 903 s
           registers: 8938 of 8939 registers' next states proved equal to the RTL
           macros: 963 of 963 macro inputs proved equal to the RTL
           note: not a full proof: 1 of 27885 compare points rest on 20000
                 random cycles (u_dequeue.drop_slot_frame)
   PASS  record       18 of 18 items passed, 0 s
   figures: synth_cells=36515 die_area_um2=29527 cell_area_um2=6249
            power_mw=59.806 setup_slack_ns=0.09073 hold_slack_ns=0.01356
   SIGNOFF PASS ds_mapper: 29 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults

The record check compared the run's main figures with runs/signoff.csv as
run r26 wrote it and found them within its bounds. The figures are those of
run r26. The mutants check ended with the same three survivors (6, 25 and 92),
28 of 30 and 19 of 20 caught.

Release 1.1 is signed off at commit c6be7c3. The rtl check proved all 963
memory inputs in each of its three runs on this build (run r26, its second
run at seed 2, and this one), which finding R4-3 of the design review asked
the release run to show.
