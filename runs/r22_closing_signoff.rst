==========================================================
Run r22: whole sign-off from a clean checkout, after r19-r21
==========================================================

The closing run is ``make signoff`` at commit 4c32089 in a fresh clone,
with build/ empty and the sign-off run recording its figures
(``SIGNOFF_ARGS=--record``, 8 threads). It rebuilt the block from synthesis
to GDS and the hand-off views, ran the whole sign-off and then the project's
own checks, now with the mutant proof and its not-equivalent case, in 27
minutes. Since run r17 the RTL, constraints and flow are unchanged; the
pending row of the rtl check names its cause (run r19), the mutant proof
was replaced (run r20) and six bench checks were tightened (run r21).

.. code-block:: text

   PASS  lock, placement, size, design, structure, grid, lvs, equiv,
         parasitics, electrical, slack, corners, crossings, macros, coverage,
         bench, power, routing, constrained, clocks, exceptions, sdc, ir,
         gatesim, drc, mutants, goals
   OPEN  rtl          5 of 6 items passed, 984 s
           fail registers: 7 of 8933 registers' next states differ from the RTL:
           u_scheduler.cur_length_aborted, u_scheduler.lookahead_aborted[0] ...
           [open: tool: the rtl check reports ... (run r19)]
   figures: synth_cells=36625 die_area_um2=29527 cell_area_um2=6240.4 power_mw=59.732
            setup_slack_ns=0.11103 hold_slack_ns=0.013615 bench_alloc_fill_pct=100
   SIGNOFF OPEN ds_mapper (not signed off): 27 passed; open: rtl; not applicable:
            frozen, antenna, rebuilt, levels, faults, record
   12 passed, 0 failed          (own checks: layout, hand-off and its faults,
                                 hand-off equivalence, sign-off step, scan shift,
                                 reset x-check, SLVT share, clock report,
                                 floorplan, instance count, mutant proof and
                                 its not-equivalent case)

The mutant proof ended "Networks are equivalent" in 43 s; its case was found
different at frame 8 in 319 s. The recorded figures left runs/signoff.csv
byte for byte as run r17 wrote it, and the layout picture is unchanged.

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

Other figures: IR drop 0.94 %, power 59.7 mW, 44,953 placed instances
without fill (15,841.9 um2), die 29,527 um2 against the goal of 29,530,
line and branch coverage 99.2 % and 98.9 %, mutants 28 of 30 and 19 of 20,
no DRC marker judged in the 64 of 320 windows that the deck sampled, clock
skew figure 62.3 ps (clocks check), clk_core insertion 265.6, 195.2 and
156.0 ps at SS, TT and FF (clock report).

The block is not signed off: the rtl check's registers item stays open as a
fault of the sign-off command (run r19), with the proof of the final
netlist against the RTL from reset (``make equiv-handoff``) standing in,
which passed in this run.

CI (``.ci/run``) passed in another fresh clone of commit 4c32089, started
with a bare environment and an empty HOME: 8 passed, 0 failed, 12 minutes
on 6 threads. Two earlier runs of the same command, at commits 9569386 and
e1e7d03 (the rtl row's new text, and defaults for an unset environment),
ended the same way: SIGNOFF OPEN with 27 passed and the same figures, and
10 own checks passed.
