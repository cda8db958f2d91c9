=====================================================================
Run r66: APB accesses at short rst_n and presetn pulses
=====================================================================

Two faults of the APB handshake were seen at the ports of release 2.2. After
an rst_n pulse shorter than about one pclk period, a write that ended with
PSLVERR was still performed, and a refused CTRL.swap stayed pending, so the
first frame start made the undefined page 1 active. After a presetn pulse
with no pclk edge inside, the next access took the acknowledge of the access
before it and ended OKAY with the wrong data. The bench runs below were
written first and run on the RTL of release 2.2 (commit 3b65de1), then on
the mended RTL (commit 2d8fed2 and later), in Verilator:

::

    scripts/run_bench.sh --verilator-only --design rst_pulse rst_pulse_swap presetn_pulse rst_window

Cause and fix
=============

The pclk side saw rst_div4 through a two-flop synchronizer and, once it saw
it, ended a raised request with PSLVERR. A pulse shorter than about one pclk
period was seen only after the clk_div4 side had left reset, which then took
the request and performed it. rst_n now sets a reset notice on the clk_div4
side that stays set until its echo returns from the pclk side, and requests
open only once the echo has fallen again. While requests are closed the pclk
side refuses every access and drops a raised request, and the clk_div4 side
takes nothing.

rst_apb held the pclk side for two edges only, acknowledge_sync was not
reset, and the clk_div4 side acknowledged a command taken just before
presetn while the old request still showed high. presetn now sets a rejoin
request, and no request is raised until the rejoin acknowledge has come back
and fallen. The clk_div4 side answers the rejoin only when no command is
left and the old request has fallen.

Results
=======

.. list-table:: Runs before and after the mend
   :header-rows: 1
   :widths: 22 42 36

   * - Run
     - Release 2.2's RTL
     - Mended RTL
   * - rst_pulse (FRAME_WORDS write, pulses of 2 to 8 core cycles)
     - BENCH FAIL, 514 errors: 229 writes that ended with PSLVERR and 28
       that ended OKAY left FRAME_WORDS at 1000
     - pass, every write refused
   * - rst_pulse with a CTRL.swap write
     - BENCH FAIL, 257 errors: the swap still pending after the pulse
     - pass, every write refused
   * - presetn_pulse
     - BENCH FAIL, 64, 63 and 53 errors at seeds 1 to 3: SUPERFRAME read as
       0, or as the previous read's data, instead of 7
     - pass
   * - rst_window (accesses at pclk edges 3 to 12 after edge 5)
     - not run
     - pass: refused through edge 5, performed from edge 8 after rst_n held
       30 ns or more and from edge 10 after a shorter pulse

The mend lengthens the refusal after an rst_n release from 2 pclk edges
after edge 5 to between 5 and 9 (ds_mapper Interface, section 8). rst_window
shows the window failing once for each stated edge (``+window_refused=6``,
``+window_performed=7``, ``+window_performed_short=9``), and rst_pulse with
``+pulse_waits=4``. The sign-off bench runs these tests in one run with
reset_apb, at steps of 0.5 ns for rst_pulse, 0.2 ns for presetn_pulse and 20
pclk phases for rst_window.

Not checked: two rst_n pulses close together (covered by the written
argument of Specification 4.8 only), a synchronizer that resolves a cycle
later in silicon, and an access performed twice after presetn, which the
ports cannot show because writes are idempotent.
