====================================================================
Run r31: make signoff of release 1.1 and the ECO from a clean checkout
====================================================================

``make signoff`` ran in a fresh clone of the release 1.2 commit a71f485,
with an empty build folder, at 8 threads, in 42 minutes. It rebuilt
release 1.1 from synthesis to GDS, judged it, then made the ECO on that
layout and judged it, with the project's own checks on both builds. The ECO's
figures had been recorded and committed before (run r30, commit c1e0c7d), so
the ECO's record check was judged.

The verdicts as printed::

    sign-off verdict ds_mapper: SIGNOFF PASS ds_mapper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    sign-off verdict ds_mapper_eco: SIGNOFF OPEN ds_mapper_eco (not signed off): 29 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults
    33 passed, 0 failed, 1 open (signoff: not signed off)

Release 1.1 gives the figures of run r26 (setup +90.7 ps, hold +13.6 ps,
power 59.8 mW). The final DEF of release 1.1 has the SHA-256 that the ECO
stage checks, and the ECO's final DEF equals that of run r30.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ECO
     - Release 1.1
   * - Setup, hold (sign-off)
     - +90.9 ps, +12.9 ps
     - +90.7 ps, +13.6 ps
   * - clk_div4 insertion, SS/TT/FF
     - 289.6 / 213.5 / 170.6 ps
     - 274.7 / 203.6 / 163.0 ps
   * - clk_div4 skew, SS
     - 23.8 ps
     - 12.5 ps
   * - Crossing clk_div2/clk_div4, clk_core/clk_div4, SS
     - 20.7, 18.3 ps
     - 7.6, 5.9 ps
   * - Clock slew at registers, TT
     - 59.1 ps (at most 60)
     - 31.3 ps
   * - Placed instances without fill, area
     - 48,618, 16,475.3 um2
     - 44,714, 15,850.5 um2
   * - Flops, utilization without fill
     - 9,734, 0.587
     - 8,940, 0.565
   * - Hand-off read-back, worst setup and hold
     - 87.1 ps (SS), 13.6 ps (FF)
     - as run r26
   * - Power, IR drop
     - 60.25 mW, 1.08 %
     - 59.8 mW, 1.08 %

The own checks of the ECO passed, each with its failing case: scan shift
through the eight chains of 1,215 and 1,216 flops, the floorplan and chain
check, the reset x-check, the hand-off views read back and proved equal to
the patched RTL, the clock report, the held-entry simulation (16 runs pass
on the patched RTL, and all 16 fail on release 1.1's), the bench control
(removed_control_fill_pct 100.00) and the start layout check. The one open
item is the mutants bar, 25 of 30 against 26 (run r30). The listed miss
``make held-swap-front-miss`` is not part of the run.
