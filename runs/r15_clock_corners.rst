==========================================
Run r15: clock figures at three corners
==========================================

Run r09 left 72.9 ps of skew within clk_core at SS against the limit of
80 ps, the smallest margin of the clock figures, and the clock report showed
only the slow corner. The report now times SS, TT and FF, each in a session
of its own (commit 8b32161), because with several corners loaded a generated
clock takes the slow corner's latency up to its gate at the others. The
layout of run r09 (commit eec4ce5, rebuilt unchanged) was measured with it
first, and then the layout of commit bee7098.

Cause
=====

The 72.9 ps was not the spread of the clk_core registers. The memory timing
views carry no macro flag, so the old report counted the nine memory clock
pins as registers. The latest clk_core sink was the length memory's clock pin
at 289.7 ps. Its clock buffer, a BUFx6f, stood beside its leaf buffer 69 um
from the pin, which lies at the north edge, and drove the wire and the 25 fF
pin itself:

.. code-block:: text

   12  24.7  34.3  30.8 1139.6 ^ clkbuf_3_0__f__09784_/Y (BUFx12f_ASAP7_75t_L)
    1  32.7  78.7  45.0 1184.5 ^ memory_clock_buffer_26964/Y (BUFx6f_ASAP7_75t_L)
             80.2  24.0 1208.6 ^ u_length_memory.u_ram.u_macro/clk (fakeram7_256x32)

Every memory pin came 16 to 35 ps after the register mean of its clock at SS.
The earliest clk_core registers are those of the east leaves, which the tree
stage feeds one level up on purpose, so that the east ports count from a
clock at or before the mean. The first of them, clkbuf_leaf_33, clocks
take_registered with thirteen queue request registers and two output entries
at 216.8 ps, 38 ps before the mean and within the 47 ps that the east ports
allow. Without the east leaves, the clk_core registers spread over 15 ps
(246.6 to 261.7 ps), and the few registers ahead of the core clock gate lie
at its early end (246.6 to 248.3 ps).

Fix
===

Commit b466204 makes each memory clock buffer a BUFx12f placed at the
memory's clock pin, so that the long way from the leaf is driven by the net
above, whose driver is raised to the root's size. The memory pins now lie
between 6 ps ahead of and 16 ps behind their register mean at SS. The east
leaves were left as they are, because the east ports' setup rests on them.

The changed tree moved other repairs, and three flow faults came out on the
way, each fixed in its own commit:

* Each repairing stage read the constraints before it had any wires, so the
  register that the port budgets count from was picked on cell delays alone.
  In a trial build it lay 10 ps ahead of the mean, and hold repair put a
  delay cell in the fec_frame_sync port buffer (sign-off setup +120.4 ps).
  The stages now read them again on their wires (commit 749889d).
* A hold buffer on the write data net of queue banks 4 and 5 drove it at
  0.36 ns at SS, over the 0.32 ns limit, which only extraction showed. The
  ECO repairs slew first (commit 8e2c62c).
* The ECO repairs hold in shift mode alone, and padded fec_take, which meets
  hold there by about 13 ps, with a delay cell in its port buffer, which cost
  50 ps of setup in function. The east inputs are now kept out of that repair
  (commit bee7098).

Results
=======

The figures below are from ``make clock-report``, one session a corner, with
parasitics extracted from the routed wires. Skew within a clock is taken over
its registers, and a second row takes in its memories.

.. list-table:: Insertion delay to the latest register and skew (ps)
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10

   * - Figure
     - SS r09
     - SS r15
     - TT r09
     - TT r15
     - FF r09
     - FF r15
   * - clk_core insertion
     - 261.7
     - 265.7
     - 193.6
     - 196.0
     - 155.8
     - 157.5
   * - clk_div2 insertion
     - 258.4
     - 258.7
     - 192.0
     - 192.4
     - 154.7
     - 155.1
   * - clk_div4 insertion
     - 262.6
     - 266.9
     - 194.2
     - 197.6
     - 155.3
     - 158.3
   * - pclk insertion
     - 278.9
     - 278.7
     - 192.5
     - 192.3
     - 144.9
     - 144.8
   * - clk_core skew, registers
     - 44.9
     - 48.0
     - 33.8
     - 35.6
     - 28.7
     - 29.8
   * - clk_core skew, with memories
     - 72.9
     - 55.0
     - 57.8
     - 42.3
     - 50.2
     - 35.5
   * - clk_div2 skew
     - 11.7
     - 12.4
     - 10.0
     - 10.4
     - 10.2
     - 10.4
   * - clk_div4 skew, registers
     - 13.8
     - 17.8
     - 11.7
     - 14.5
     - 11.0
     - 13.4
   * - clk_div4 skew, with memories
     - 26.6
     - 17.8
     - 19.7
     - 14.5
     - 16.5
     - 13.4
   * - pclk skew
     - 1.2
     - 1.2
     - 1.1
     - 1.0
     - 1.0
     - 1.0
   * - clk_core/clk_div2 crossings
     - 40.5
     - 39.7
     - 31.1
     - 30.7
     - 26.3
     - 25.9
   * - clk_div2/clk_div4 crossings
     - 10.8
     - 13.2
     - 8.0
     - 9.8
     - 6.4
     - 7.7
   * - clk_core/clk_div4 crossings
     - 29.9
     - 28.8
     - 22.4
     - 21.5
     - 18.0
     - 17.3
   * - east registers, earliest
     - -37.8
     - -38.3
     - -27.3
     - -27.7
     - -21.7
     - -21.9
   * - east registers, latest
     - -23.2
     - -23.3
     - -15.3
     - -15.3
     - -11.0
     - -11.0

The memory clock pins against the register mean of their clock, in ps:

.. list-table:: Memory clock pins against the register mean (ps)
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10

   * - Memory
     - SS r09
     - SS r15
     - TT r09
     - TT r15
     - FF r09
     - FF r15
   * - length memory
     - +34.5
     - +16.0
     - +30.0
     - +13.9
     - +27.9
     - +12.8
   * - map pages 0, 1
     - +21.1
     - +11.9
     - +15.5
     - +10.1
     - +12.3
     - +9.1
   * - queue banks 0 to 5, latest
     - +24.2
     - +8.3
     - +16.1
     - +6.6
     - +11.5
     - +5.5
   * - queue banks 0 to 5, earliest
     - +15.7
     - -6.3
     - +9.8
     - -4.7
     - +5.4
     - -3.8

The sign-off command's timing, clocks and crossings groups passed on the
layout of commit bee7098, in 8 minutes on 8 threads:

.. code-block:: text

   PASS  crossings, parasitics, electrical, slack, corners, constrained,
         clocks, exceptions, sdc
   figures: period_ns=0.94118 setup_slack_ns=0.13287 hold_slack_ns=0.011556
   port_skew/func/SS/clk_core: 0.036318 ns (at most 0.047059),
         u_output_stage.take_registered$_DFF_P_/CLK at 0.2226, mean 0.2589

The same groups were run on the rebuilt layout of run r09 for comparison,
and gave its recorded slacks again. The clock figures of the sign-off
command are listed below.

.. list-table:: Sign-off clock figures
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - r09
     - r15
   * - clock_skew_ns
     - 0.0679
     - 0.0651
   * - port_skew_ns (take_registered, SS)
     - 0.0366
     - 0.0363
   * - clock_latency_ns
     - 0.2777
     - 0.2773
   * - clock_slew_ps (TT)
     - 26.6
     - 26.5

Its worst slack of each clock in the functional mode, in ps, against run
r09, is listed below.

.. list-table:: Functional mode slack by clock (ps)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Clock
     - Setup SS r09
     - Setup SS r15
     - Hold FF r09
     - Hold FF r15
     - Hold SS r09
     - Hold SS r15
   * - clk_core
     - +132.0
     - +132.9
     - +14.1
     - +12.8
     - +33.7
     - +30.2
   * - clk_div2
     - +341.4
     - +384.5
     - +14.8
     - +14.7
     - +45.6
     - +46.6
   * - clk_div4
     - +510.4
     - +529.9
     - +13.8
     - +14.5
     - +46.7
     - +42.7
   * - pclk
     - +4245.6
     - +4174.8
     - +15.9
     - +15.9
     - +49.8
     - +49.8

In shift mode scan_clk has +4207.6 ps of setup (SS) and +11.6 ps of hold
(FF), against +4279.9 and +13.2 ps in run r09. The worst setup is
fec_frame_sync to sync_registered. The worst hold in both modes is fec_take
to take_registered, as in run r09, and it is 1.3 ps (function) and 1.6 ps
(shift) lower, because its port buffer stayed a BUFx6f where the route stage
of run r09 had sized it down to a BUFx4f. The ECO now leaves that path alone.

Figures that got worse
======================

The nets above the memory buffers carry their load and wire, so the leaves
on them come a few ps later. The latest clk_core register moved from 261.7
to 265.7 ps at SS, and skew over the registers from 44.9 to 48.0 ps in
clk_core and from 13.8 to 17.8 ps in clk_div4. Hold at FF on fec_take is
12.8 ps in function and 11.6 ps in shift, and pclk setup fell by 71 ps of its
4.2 ns. The global route ended with 2 tracks of overflow (7 in run r09), and
the detailed route with no violation.

Other checks and what was not run
=================================

On the same layout the scan shift simulation of the routed netlist, the
SLVT share, the memory pin spacing and ``make test-clock-report`` passed, and
the instance count gives 44,926 placed instances without fill
(15,857.9 um2). Rebuilt from commit bee7098, the layout's DEF and netlist
were equal to those that sign-off judged.

Only the timing, clocks and crossings groups of the sign-off command were
run. The layout changed after the scan stitch, so DRC, LVS, routing,
antenna, placement, the gate-level bench, the netlist proofs, power and IR
drop were not run on it, nor were the hand-off views rebuilt. Insertion in
shift mode is not reported, and the clock report was run on the routed
layout only, not at the tree stage or on sign-off's SPEF.
