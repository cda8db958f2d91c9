==============================================================
Run r33: clock leaves of their own for the ECO's added registers
==============================================================

The ECO of runs r30 and r31 hung the 794 added registers on the existing
clk_div4 leaves. 123 leaves then drove 26 to 31 sinks against the tree's
cluster size of 24, and clock slew at the registers reached 59.1 ps at TT
against the limit of 60 ps (release 1.1: 31.3 ps). The same loads delayed
every start register on those leaves, so that clk_div4's insertion at SS rose
from 274.7 to 289.6 ps and the crossing skews to clk_div4 rose by 11 to 13
ps.

Change
======

The ECO stage now leaves every start register on its leaf. The added
registers of each clock are cut into clusters by place, with at most 24
sinks and a span of 40 um across both axes, as the tree of release 1.1 was
built. Each cluster gets a leaf buffer of the start tree's leaf type
(BUFx6f_ASAP7_75t_L). The new leaves are fed by a tree of their own, which
takes the start tree's depth, buffer type and largest fanout at each level.
It hangs on the net of the start tree's root buffer, with its top buffer
placed beside that root buffer, so that the start tree gains one pin and a
short wire and no start driver is resized. The other new buffers stand at
the centre of what they drive, are legalized with every start cell locked
and are kept from the repair. They are named eco_clock_leaf_N and
eco_clock_branch_N, and the frozen check lists them as exceptions.

A first version hung one new branch buffer on each of the four nets above
the start branches (clknet_2). It gave branches of 1 to 13 leaves, a
clk_div4 skew of 28.5 ps at SS, and start registers up to 7.7 ps late. The
balanced tree on the root net gives 15.2 ps of skew.

The clock report now also gives the slowest clock-pin slew of each clock,
and on the ECO build the arrival shift of every start register and memory
clock pin against release 1.1's routed layout at SS and FF. The bound is
8 ps, the hold uncertainty of every clock.

Result
======

The build is ``make eco`` on the release 1.1 layout of run r26, at 8
threads. It was judged with ``signoff run signoff/ds_mapper_eco.toml
--only frozen,timing,layout,drc``, which ends::

    SIGNOFF PARTIAL ds_mapper_eco (not signed off): 16 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, lvs, rebuilt, levels, goals, faults, record

The ECO stage places 34 leaves of 23 or 24 registers each, with spans of
7.2 to 24.7 um, under three branch buffers of 11 or 12 leaves and one top
buffer. The figures below compare the layout with that of run r31.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run r33
     - Run r31
   * - Clock slew at the registers, TT (sign-off)
     - 31.6 ps
     - 59.1 ps
   * - clk_div4 insertion, SS/TT/FF
     - 281.6 / 207.0 / 164.7 ps
     - 289.6 / 213.5 / 170.6 ps
   * - clk_div4 skew, SS
     - 15.2 ps
     - 23.8 ps
   * - Crossing clk_core/clk_div2, clk_div2/clk_div4, clk_core/clk_div4, SS
     - 44.8, 14.4, 9.7 ps
     - 44.7, 20.7, 18.3 ps
   * - Setup, hold (sign-off)
     - +90.7 ps, +13.7 ps
     - +90.9 ps, +12.9 ps
   * - Cells added, removed, resized, moved
     - 4,387, 244, 0, 0
     - 4,148, 244, 0, 0
   * - Nets rerouted (frozen check)
     - 7,006
     - 6,905
   * - Router markers, DRC
     - 0, drc passed
     - 0, drc passed
   * - Placed instances without fill, area
     - 48,857, 16,493.1 um2
     - 48,618, 16,475.3 um2

Release 1.1 has 274.7 / 203.6 / 163.0 ps of clk_div4 insertion, 12.5 ps of
clk_div4 skew and crossing skews of 44.8, 7.6 and 5.9 ps at SS (run r26).

The sign-off slack of each mode and corner is listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Mode
     - Corner
     - Setup (ps)
     - Hold (ps)
   * - func
     - SS
     - +90.7
     - +37.1
   * - func
     - TT
     - +165.2
     - +25.1
   * - func
     - FF
     - +204.2
     - +13.7
   * - shift
     - SS
     - +4195.4
     - +38.7
   * - shift
     - TT
     - +4347.8
     - +26.5
   * - shift
     - FF
     - +4432.0
     - +13.7

The start registers' shift from release 1.1 is listed below, from ``make
eco-clock-report``. Every shift is a delay.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Sinks
     - Worst, SS (ps)
     - Worst, FF (ps)
     - Bound (ps)
   * - clk_core
     - 1,886
     - +1.1
     - +0.6
     - 8
   * - clk_div2
     - 3,891
     - +0.6
     - +0.3
     - 8
   * - clk_div4
     - 3,094
     - +7.4
     - +3.9
     - 8
   * - pclk
     - 75
     - 0.0
     - 0.0
     - 8

Every clk_div4 start register is 3.1 to 7.4 ps later at SS. At the worst
one (u_scheduler.u_context.context_entry[20][25]) about 2 ps come from the
root net, whose new pin and rerouted wire slow the root buffer's edge, and
the rest from each level below it, whose start wires now run beside the new
ones. The table below follows its clock path at SS, with parasitics
extracted from each layout.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pin
     - Slew, release 1.1 (ps)
     - Slew, run r33 (ps)
     - Late arrival shift (ps)
   * - clkbuf_0__09788_/Y
     - 28.1
     - 32.2
     - +2.1
   * - clkbuf_3_5__f__09788_/Y
     - 31.3
     - 34.7
     - +5.7
   * - clkbuf_leaf_67__09788_/Y
     - 34.5
     - 36.5
     - +7.8

The hand-off views of the build read back with +86.8 ps of setup (func, SS)
and +14.2 ps of hold (FF, both modes), and the floorplan and chain check
passes with chains of 1,215 and 1,216 flops. ``make eco-scan-shift`` passes
every chain, and ``make eco-equiv-handoff`` proves the hand-off netlist
equal to the patched RTL. ``make test-eco-clock-report``
shows the skew, clock slew and shift tables failing on limits of 1, 1 and
0.01 ps.

Times on 8 threads: ``make eco`` 1 min 54 s for its three layout stages,
``make eco-clock-report`` 18 s, the sign-off run 9 min 55 s (7 min 30 s for a
second run with the final configuration, which gave the same verdict and
figures).

Not checked
===========

The sign-off run judged only the groups named above. Its function and logic
checks (bench, gate-level simulation, equiv, rtl, structure, crossings), LVS
and the record check were not run on this build, and neither was the reset
simulation of the ECO. The ECO's row of runs/signoff.csv still holds run
r30's figures, and its hold slack of +12.9 ps lies more than 2 % from this
build's +13.7 ps, so a whole sign-off run must record the row again.
