=====================================================================
Run r36: make signoff of release 1.1 and the final ECO, clean checkout
=====================================================================

``make signoff`` ran in a fresh clone of commit 174224a, with an empty
build folder, at 8 threads, in 64 minutes beside a CI run. It rebuilt
release 1.1 from synthesis to GDS and judged it, then made the ECO on that
layout and judged it, with the project's own checks on both builds. The
ECO's figures had been recorded and committed before (run r35, commit
d7a0846), so its record check was judged.

The verdicts as printed::

    sign-off verdict ds_mapper: SIGNOFF PASS ds_mapper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    sign-off verdict ds_mapper_eco: SIGNOFF OPEN ds_mapper_eco (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults
    34 passed, 0 failed, 1 open (signoff: not signed off)

The final DEF of release 1.1 has the SHA-256 that the ECO stage checks
(05446f81...), and the ECO's final DEF equals that of runs r33 and r35
(d7da01d3...). The record check passes 19 of 19 figures. The mutants check
leaves the survivors of run r35: 7, 23, 24, 27, 29 and 92 (25 of 30, 19 of
20).

The ECO's clock report, from the same run, is summarized below at SS with
release 1.1 (run r26) beside it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ECO
     - Release 1.1
   * - Setup, hold (sign-off)
     - +90.7 ps, +13.7 ps
     - +90.7 ps, +13.6 ps
   * - Clock slew at the registers, TT (sign-off)
     - 31.6 ps
     - 31.3 ps
   * - clk_div4 insertion, SS/TT/FF
     - 281.6 / 207.0 / 164.7 ps
     - 274.7 / 203.6 / 163.0 ps
   * - clk_div4 skew, SS
     - 15.2 ps
     - 12.5 ps
   * - Crossing clk_core/clk_div2, clk_div2/clk_div4, clk_core/clk_div4
     - 44.8, 14.4, 9.7 ps
     - 44.8, 7.6, 5.9 ps
   * - Worst start-register shift, SS and FF (bound 8 ps)
     - +7.4 and +3.9 ps (clk_div4)
     - \-
   * - Power at the workload, TT
     - 60.2 mW
     - 59.8 mW

The own checks include the held-entry simulation (176 of 176 runs pass on
the patched RTL and all 176 fail on release 1.1's) and the parking
assertion failing both simulators with parking turned off, the Verilator
run with::

    %Error: scheduler.sv:1465: Assertion failed in held_swap_tb.dut.u_scheduler: scheduler: held length outside the walk's stages for three cycles, entries 000100

The open item is the mutants bar of the ECO, listed in signoff/pending.
Release 1.1 stays the signed-off release.
