==============================================
Run r13: requests that meet, rules and checks
==============================================

The ds_mapper Interface, section 9, now gives each case in which two
requests meet on one address or resource with its outcome as the RTL
produces it and the testbench run that checks it. The outcomes were read
from the RTL of commit 2bfaecb, which this run leaves unchanged. New tasks
of the testbench force each meeting by a sweep or a scripted event and are
called from the errors, apb and reset_apb runs, so no run was added.

Three statements of the Interface did not match the RTL and were rewritten.
A write to SUPERFRAME applies to the superframe in progress, not from the
next boundary on. CTRL.swap clears one clk_div4 cycle after the pages
exchange, so a MAP read in that cycle already returns the new shadow page
while a MAP write is still refused. The order of a word credit and a drop
credit of one destination in one clk_div2 cycle is fixed in the RTL (word
credit first), but it cannot be told at the ports without the clk_div2
phase, so the Interface states only that both return in consecutive core
cycles. The model now counts a frame sync taken before s_axis_tready rose as
frame 0, because the RTL takes a pulse one cycle before that rise.

Each sweep also checks that it reached its case. Lines of the sign-off
bench runs (seed 1, the apb run at seed 3):

.. code-block:: text

   meet: destination 17, 40 word and 800 drop credits, 11 in one clk_div2 cycle; DROP_BEATS read 22 times, 22 while counting
   meet: swap request from -30 to 50 cycles after the sync, taken
   meet: swap request from -20 to 57 cycles after the sync, deferred
   meet: swap requests at the boundary: 9 taken, 4 deferred
   meet: frame sync 11 cycles after the rst_n release (ready after 13), ignored
   meet: frame sync 12 cycles after the rst_n release (ready after 13), taken before ready, as frame 0
   meet: rst_n hold 43, 1 accesses refused, 7 accepted, ready 13 cycles after release

Each new check was seen to fail on a wrong copy of the RTL, built in the
build folder and not committed. The copies and their first failing lines
are listed below.

.. list-table:: Wrong RTL copies
   :header-rows: 1
   :widths: 34 12 54

   * - Change
     - Run
     - Failure
   * - a MAP read does not wait for the scheduler's read of the shadow page
     - apb
     - MAP[7] read 0006003f at a swap, in neither shadow page (4 of 16
       rounds, at every seed of 1 to 20)
   * - CTRL.swap takes effect 16 clk_div4 cycles after its write
     - apb
     - swap request done 2 cycles before the sync not taken at it
   * - SUPERFRAME is taken only at a boundary
     - apb
     - STATUS 00000003 after SUPERFRAME 4 then 2 inside a superframe
   * - a drop credit is lost when a word credit of its destination leaves
       in the same clk_div2 cycle
     - errors
     - destination 17 credits 40 and 389 by cycle parity, expected 40 word
       and 400 drop credits
   * - a DROP_BEATS increment is lost in the cycle of a read
     - errors
     - DROP_BEATS read 526 while counting, expected 531 to 590
   * - no APB reset flag from the clk_div4 side
     - reset_apb
     - access refused after 4 wait states
   * - the first frame sync after rst_n is not a boundary
     - reset_apb
     - APB read 00c: 00000001, expected 00000006

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Commit 2bfaecb
     - This run
   * - cycles, errors / apb / reset_apb runs
     - 32,413 / 32,646 / 22,742
     - 38,517 / 73,262 / 50,937
   * - all twelve runs in Verilator
     - 5.95 s
     - 5.76 s
   * - longest sync latency, apb run
     - 30 cycles
     - 33 cycles
   * - coverage, lines / branches
     - 99.2 / 98.9 %
     - 99.2 / 98.9 %
   * - mutants caught
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - bench seeds 1 to 20, all runs
     - 240 passed
     - 240 passed

The sign-off command ran with ``--only bench,coverage,mutants``, and every
check passed. The four surviving mutants are those of the Specification,
section 11. The three changed runs also pass in the event-driven simulator.

Four cases are checked only away from their exact cycle: two drop
increments in one clk_div4 cycle, a write of 1 to STATUS.overrun at a new
overrun, and a FRAME_WORDS write at a frame start. A beat that uses a
credit still in the return queue is not checked, because the traffic
manager of the testbench uses only credits returned at the pins. A queue
word written and read in one clk_div2 cycle cannot be reached at the ports.
The saturation of the drop counters at 2^32 - 1 is not reached.
