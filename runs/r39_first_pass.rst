================================================================
Run r39: first full pass of release 2.0 in the derived outline
================================================================

The frozen RTL of commit 7d1662a was synthesized with the release settings
and laid out in the outline that the Specification's outline rule (section
7.1) gives for it, with the flow of commits 4bb1bb3 to c4d90cc (outline
derived from the netlist and then fixed at freeze, the ECO and the release
1.0 proofs out of the tree). No flow setting was changed for the new
netlist. ``make final`` (8 threads) took 1 minute from an empty build, and
the layout built with the outline fixed has the same final DEF as the one
built with it derived (sha256 3d21f3b6...). The sign-off run covered both
modes, ``signoff run signoff/ds_mapper.toml -j 8 --record``, 19 minutes,
on the bench of the same commits (before the bench cases of run r40).

.. code-block:: text

   PASS  lock, placement, size, structure, grid, design, equiv, lvs,
         parasitics, electrical, slack, corners, crossings, routing, macros,
         bench, coverage, power, ir, exceptions, constrained, clocks, sdc,
         gatesim, rtl, drc, mutants
   FAIL  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 30580 (at most 29530)
   SIGNOFF FAIL ds_mapper (not signed off): 27 passed; failed: goals;
            not applicable: frozen, antenna, rebuilt, levels, faults, record

The one failing item is the die-area goal, which the lock still holds at
release 1.1's outline. It now stands in ``signoff/pending`` with the derived
die area, until the lock takes release 2.0's outline.

Outline and placement
=====================

Cells of the synthesized netlist 5,907.6 um2 and macros 9,480.2 um2 at 53 %
give a core of 145.692 x 199.530 um (29,070 um2) in a die of 150.012 x
203.850 um (30,580 um2), ratio 1.37, width set by the macro band (145.680
um against 144.008 um from 1.4:1). Release 1.1's outline would start this
netlist at 54.8 %. Macros, pin sides and the east-edge pin order follow the
release plan; the east pins stand 1.584 um apart (release 1.1: 1.488 um).

Placed timing at SS, with scan flops, clock gates, OCV and uncertainty and
before the clock trees, was -104.7 ps before repair and +140.8 ps on
clk_core after it, within the 5 % (47 ps) of the period, and +386.3 ps on
clk_div2, +573.0 ps on clk_div4 and +4,293 ps on pclk. No long path came from
the RTL change: the worst clk_core paths are in the ingress and the output
stage, as before, and the scheduler's clk_div4 paths have 573 ps to spare.

Figures against release 1.1
===========================

Release 1.1's figures are those of run r26.

.. list-table:: Worst slack in ps, sign-off
   :header-rows: 1

   * - Mode, corner
     - Setup, release 2.0
     - Setup, release 1.1
     - Hold, release 2.0
     - Hold, release 1.1
   * - func SS
     - +95.9
     - +90.7
     - +40.2
     - +37.1
   * - func TT
     - +161.8
     - +165.2
     - +23.9
     - +25.1
   * - func FF
     - +196.3
     - +204.1
     - +14.2
     - +13.6
   * - shift SS
     - +4131.0
     - +4201.5
     - +33.5
     - +32.5
   * - shift TT
     - +4317.5
     - +4351.8
     - +18.6
     - +22.9
   * - shift FF
     - +4416.8
     - +4435.8
     - +10.3
     - +13.6

The worst setup path at SS runs from fec_take to
u_output_stage.take_registered; the worst hold is fec_frame_sync to
u_output_stage.sync_registered in shift mode at FF, and a scan input in the
scheduler's entry queue in func mode at FF.

Clock report (``make clock-report``, one corner a session, ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Release 1.1, SS
     - Limit
   * - clk_core insertion, latest register
     - 270.5
     - 200.1
     - 160.9
     - 281.6
     - 350
   * - clk_div2 insertion, latest register
     - 267.6
     - 199.7
     - 160.9
     - 274.4
     - 420
   * - clk_div4 insertion, latest register
     - 262.7
     - 195.5
     - 157.8
     - 274.7
     - 420
   * - skew within clk_core, memories included
     - 42.1
     - 30.9
     - 25.0
     - 55.8
     - 80
   * - skew within clk_div4, memories included
     - 15.9
     - 15.3
     - 15.7
     - 12.5
     - 80
   * - clk_core / clk_div2 at crossing pairs
     - 36.0
     - 27.9
     - 22.9
     - 44.8
     - 80
   * - clk_div2 / clk_div4 at crossing pairs
     - 8.6
     - 7.9
     - 8.1
     - 7.6
     - 80
   * - clk_core / clk_div4 at crossing pairs
     - 23.9
     - 16.6
     - 12.3
     - 5.9
     - 80
   * - clock slew at the registers, slowest pin
     - 38.4
     - 27.4
     - 22.3
     - 31.3 (TT)
     - 60 (TT)

.. list-table:: Other figures
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 1.1
   * - synthesized cells, registers
     - 40,293, 9,731
     - 36,515, 8,937
   * - placed instances without fill
     - 49,692 (16,540.7 um2)
     - 44,714 (15,850.5 um2)
   * - utilization without fill, after placement and final
     - 0.563, 0.569
     - 0.561, -
   * - die area
     - 30,580 um2 (goal 29,530, open)
     - 29,527 um2
   * - global route overflow, tightest area
     - 44 tracks, 106 % at (83.2, 4.6) um, 0.6 % of the die above 100 %
     - 4 tracks
   * - detailed route violations, antennas
     - 0, 0
     - 0, 0
   * - SLVT share
     - 0 %
     - 0 %
   * - static IR drop
     - 0.78 % (5.4 mV)
     - 1.08 %
   * - power at the workload, TT
     - 60.3 mW
     - 59.8 mW
   * - DRC
     - no marker judged in 68 of 336 windows
     - no marker judged in 64 of 320 windows
   * - mutants
     - 26 of 30, 19 of 20
     - 28 of 30, 19 of 20

The layout picture is doc/layout.png, made by ``make layout-picture`` from
this layout. runs/signoff.csv holds this run's figures (``--record``).

Not done in this run
====================

The hand-off views, the scan shift and reset simulations, the equivalence of
the stitched netlist and the project's other own checks were not run here;
``make signoff`` runs them (run r41). The bench of this run did not yet hold
the release 2.0 cases of run r40. The IR drop fell from 1.08 % to 0.78 %
although the power rose; the grid is unchanged and the taller core has more
straps, which was not examined further.
