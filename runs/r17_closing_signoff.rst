=====================================================
Run r17: whole sign-off from a clean checkout
=====================================================

The closing run is ``make signoff`` at commit a94e1b8 in a fresh clone,
with build/ empty and the sign-off run recording its figures
(``SIGNOFF_ARGS=--record``, 8 threads). It rebuilt the block from synthesis
to GDS and the hand-off views, ran the whole sign-off and then the project's
own checks, in 15 minutes. A run of the same command at commit 3f431d2,
which differs only in documents, gave the same figures, runs/signoff.csv,
clock tables and layout picture byte for byte.

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, equiv, lvs,
         parasitics, electrical, slack, corners, crossings, bench, coverage,
         routing, power, macros, gatesim, ir, drc, clocks, constrained,
         exceptions, sdc, mutants, goals
   OPEN  rtl          5 of 6 items passed, 785 s
           fail registers: 7 of 8933 registers' next states differ from the RTL:
           u_scheduler.cur_length_aborted, u_scheduler.lookahead_aborted[0] ... [open: ...]
   figures: synth_cells=36625 die_area_um2=29527 cell_area_um2=6240.4 power_mw=59.732
            setup_slack_ns=0.11103 hold_slack_ns=0.013615 bench_alloc_fill_pct=100
   SIGNOFF OPEN ds_mapper (not signed off): 27 passed; open: rtl; not applicable:
            frozen, antenna, rebuilt, levels, faults, record
   10 passed, 0 failed          (own checks: layout, hand-off and its faults,
                                 hand-off equivalence, sign-off step, scan shift,
                                 reset x-check, SLVT share, clock report,
                                 floorplan, instance count)

The worst slack of each mode and corner is listed below beside the
read-back of the hand-off views, which times ds_mapper.v, ds_mapper.spef and
each mode's standalone SDC in a fresh session.

.. list-table:: Worst slack in ps, sign-off and hand-off read-back
   :header-rows: 1

   * - Mode, corner
     - Setup, sign-off
     - Setup, read-back
     - Hold, sign-off
     - Hold, read-back
   * - func SS
     - +111.0
     - +111.6
     - +41.8
     - +42.5
   * - func TT
     - +169.7
     - +170.0
     - +26.9
     - +26.8
   * - func FF
     - +202.0
     - +202.0
     - +13.6
     - +14.0
   * - shift SS
     - +4225.0
     - +4220.7
     - +32.6
     - +31.4
   * - shift TT
     - +4368.7
     - +4366.9
     - +26.2
     - +24.1
   * - shift FF
     - +4448.2
     - +4446.8
     - +13.6
     - +14.0

The worst setup path runs from fec_frame_sync to the output stage's
sync_registered at SS. The worst hold at FF is the scan path from
u_realigner.delay_plan[0][15] to the SI pin of
u_output_stage.checked_data[54], in both modes.

.. list-table:: Figures against run r09
   :header-rows: 1

   * - Figure
     - r09
     - r17
   * - verdict
     - OPEN: drc, goals
     - OPEN: rtl
   * - setup slack, worst
     - +132.0 ps
     - +111.0 ps
   * - hold slack, worst
     - +13.2 ps
     - +13.6 ps
   * - alloc_fill_pct
     - 99.99
     - 100
   * - DRC markers judged
     - 230
     - 0
   * - skew within clk_core with memories, SS
     - 72.9 ps
     - 48.1 ps
   * - IR drop
     - 0.89 %
     - 0.94 %
   * - power
     - 59.9 mW
     - 59.7 mW
   * - placed instances without fill
     - 44,969
     - 44,953
   * - mutants caught
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20

The rtl check passed in r09 only through a [[retimed]] entry that was not
true, and is now open (run r16). Setup lost 21 ps against r09, on the
fec_frame_sync input, after the scheduler change of run r12 and the memory
clock buffers of run r15 moved the placement. The DRC sampled 64 of 320
windows. CI (``.ci/run``) passed in another fresh clone of commit a94e1b8
with an empty HOME: 8 passed, 0 failed.
