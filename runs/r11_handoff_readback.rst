=============================================
Run r11: standalone hand-off views, read back
=============================================

The hand-off constraints were copies of the project's SDC, which sources a
file of the sign-off installation to count the port budgets from the mean
clock arrival. The chip has no such file. From commit 65c531d on, ``make
handoff`` writes each mode's SDC with the timer from the routed layout, with
the clocks propagated and each budget resolved against the clock arrival at
one register (``-reference_pin``). It also writes a timing netlist without
fill, decap and tap cells beside the LVS netlist, marks the SS and FF timing
views as estimates, and times each mode and corner again in a fresh session
from the hand-off netlist, SPEF and SDC alone.

The flow is that of run r09, and so is the layout: the sign-off slack check
on it (``signoff run ... --only slack``, 256 s on 4 threads) gave setup
+132.046 ps and hold +13.194 ps, the figures of runs/signoff.csv. The clean
rebuild ``rm -rf build/* && make final handoff THREADS=4`` took 2 min 34 s
and ended as below.

.. code-block:: text

   abstract 150.012 x 196.830 um, 263 pins, 68 east pins, obstructions on M1,M2,M3,M4,M5,M6,M7
   netlists 40810 cells, 75904 more fill, decap and tap cells in the LVS netlist
   PASS handoff: abstract size, pins, layers and east order, the netlists, and the timing views of SS TT FF

The worst slack of each mode and corner is compared below with the sign-off
check on the same layout, in ps. The sign-off column equals the figures of
run r09.

.. list-table:: Read-back against sign-off (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, read-back
     - Setup, sign-off
     - Hold, read-back
     - Hold, sign-off
   * - func
     - SS
     - +127.2
     - +132.0
     - +37.2
     - +33.7
   * - func
     - TT
     - +182.0
     - +181.7
     - +22.3
     - +20.3
   * - func
     - FF
     - +208.6
     - +208.4
     - +14.7
     - +13.8
   * - shift
     - SS
     - +4278.1
     - +4279.9
     - +30.8
     - +30.3
   * - shift
     - TT
     - +4404.1
     - +4405.5
     - +20.1
     - +18.3
   * - shift
     - FF
     - +4474.3
     - +4475.1
     - +14.7
     - +13.2

Every figure is within 5 ps of sign-off's, and the read-back's hold slack is
0.5 to 3.5 ps larger in each case. The reference registers differ, because
the sign-off run picks one for each corner and the handed-over SDC one for
all three, but their clock arrivals differ by 0.7 ps at SS and 1.5 ps at FF.
The rest comes from the parasitics and the timer. The read-back times the
flow's own extraction, which is handed over, while sign-off extracts afresh.
OpenSTA 3.1, run once by hand on the hand-off files, gave +131.2 ps of setup
and +35.8 ps of hold in the functional mode at SS, closer to sign-off than
the layout tool's read-back.

``make test-handoff`` showed each check of the read-back failing on a bad
copy of its input:

.. code-block:: text

   [WARNING STA-0366] port 'fec_parity' not found. Near it: fec_take fec_data[0] fec_data[1].
   FAIL handoff: build/handoff/work/bad/port.sdc has constraints that match nothing (func, SS)
   FAIL handoff: 1 loaded drivers without parasitics, first u_dequeue.credit_dest\[0\]$_DFF_P_/QN
   PASS test-handoff: a missing port, a source line, a missing net, a fill cell and a marked TT view each failed

``make equiv-handoff`` proved the timing netlist equal to the RTL with
scan_mode and scan_en at 0 in 17 s. The changed-gate case of ``make
test-equiv-check`` finds no inverter at pready in this netlist, where a port
buffer drives it, so the proof was seen failing on the stitched netlist only.

Three things were left unchecked. The LVS netlist was not run through LVS
by the project. The timing models are still not compared with the layout.
OpenSTA 3.1 passes no clock through a clock gate whose test enable is held
at 1, as scan_en holds it in shift mode. On the hand-off files it left 17,307
endpoints of that mode unconstrained, the scan ports among them, and gave
+9182.6 ps of setup at SS, so a chip timed in it sees no shift paths.
