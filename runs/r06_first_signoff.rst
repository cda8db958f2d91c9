=======================================
Run r06: first whole sign-off run
=======================================

The first whole sign-off run took the routed layout of commit 5cc1f53 through
every check in both modes (25 minutes on 8 threads). 21 checks passed,
among them slack in both modes at all three corners, clocks, electrical
limits but one, routing, LVS, gate simulation, equivalence, coverage and
mutants.

.. code-block:: text

   FAIL  structure    fail unread_input: 11 unread inputs not listed: paddr[0], paddr[1], pwdata[22] ...
   FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   FAIL  crossings    fail unlisted/func: 75 crossings with no [[crossing]] entry
   FAIL  drc          fail rule/M4.S.2: 200 ... fail rule/M7.W.2: 7
   FAIL  ir           fail drop/VDD: 3.3673 % (at most 3) ... drop/VSS: 3.7916 %
   FAIL  rtl          fail registers: 7 of 8928 registers' next states differ from the RTL
   FAIL  goals        fail bench_alloc_fill_pct: 99.99 (at least 100)
   figures: setup_slack_ns=0.11296 hold_slack_ns=0.013458 power_mw=59.787 cell_area_um2=6240.7

The unread inputs are the byte address bits and the reserved map entry bits,
now listed with their reason. The crossings are the two resets, the APB
handshake and the data that it qualifies, now listed with their schemes
(commit cd87d2f). The drop, the DRC markers and the rst_n buffer went back
to the layout flow (run r07). The seven registers that differ all take the
aborted bit of a frame length read from the length memory. The equivalence
tool proves the stitched netlist equal to the RTL, and the sign-off's own
equivalence of the final against the synthesized netlist passed, so the
cause is still open.
