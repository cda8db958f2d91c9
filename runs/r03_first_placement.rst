====================================
Run r03: first full placement
====================================

Placement of the real design passed the floorplan and scan checks (commit
351cc82). Setup slack at the slow corner with ideal clocks, 5% derates and the
specification's uncertainties was positive for every clock, so no RTL change
was needed for timing at this stage. Hold was not yet repaired.

.. list-table:: Placed timing, slow corner setup and fast corner hold
   :header-rows: 1

   * - Clock
     - Setup WNS (ps)
     - Worst setup endpoint
     - Hold WNS (ps)
   * - clk_core
     - +143.7
     - fec_data[56] output
     - -7.9
   * - clk_div2
     - +367.1
     - u_write_side.in_word_base[9]
     - +16.2
   * - clk_div4
     - +571.4
     - u_length_memory.lr_data[0]
     - +16.8
   * - pclk
     - +4174.6
     - u_apb_regs.prdata[16]
     - +5.9

.. code-block:: text

   all instances                                 41163      15464.3
   macros                                            9       9480.2
   tap and end cells                              4096        119.4
   buffers and inverters                         10781        596.6
   flops and latches                              8796       3211.9
   utilization (all over core)                                0.562

The outline came out 150.012 um by 193.050 um (die), core 145.692 um by
188.730 um, a ratio of 1.30. The macro band sets the width, so the ratio falls
short of 1.4 at this cell area. Eight scan chains of 1,097 or 1,098 flops
were stitched.
