=====================================================================
Run r51: clock gating of the frozen RTL, trials in synthesis and layout
=====================================================================

Release 2.1 turns register enables into clock gates in synthesis, with the
RTL unchanged (Specification, section 2.4). These trials chose how. They ran
at commit 45f4b80 with the synthesis script and settings in a scratch copy;
what they chose landed in commits 1d00ccc, 358a89b and 3a700f0.

Where synthesis gates
=====================

With the functional constraints and gating switched on alone, synthesis
gated 1,602 of the 7,405 enabled bits with 162 gates and left 1,126 bits "with
a late or untimed enable". The output queue's entries, the write side and
most of the scheduler stayed ungated. Small cases of one module each, with
the block's structures put in one at a time, found four causes:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case (small design)
     - Result
   * - an enable term from a register of another clock, also a divided clock
       of the same source, or the same waveform under another name
     - that term keeps its multiplexer; in the block the queue entries count
       as late or untimed
   * - a synchronous reset on registers whose clock passes the scan clock
       multiplexer (its cells, or a black box of it)
     - no gate at all ("no enable can be taken"); a buffer in its place gates
   * - a synchronous reset from a synchronizer whose asynchronous set comes
       from another synchronizer, as each domain reset does
     - no gate; the same from a port, or a plain register, gates
   * - a reset term with scan_mode, an input under case analysis without an
       input delay
     - no gate; with an input delay it gates

Each remedy is in the synthesis settings and views (commit 1d00ccc and
3a700f0): the divided clocks run as clk_core in the synthesis constraints, the
clock multiplexer is read as a buffer and the synchronizers as black boxes,
and scan_mode and scan_en get input delays. The views' cells go back into the
netlist after synthesis.

Two layouts
===========

Both went to the routed layout with a derived outline and were judged by the
sign-off command's power, slack and clocks checks (``--only``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - release 2.0 (r48)
     - clk_div2 as clk_core
     - both divided clocks as clk_core
   * - gates / gated bits (synthesis)
     - 0 / 0
     - 460 / 4,483
     - 747 / 7,395
   * - power at the workload (mW)
     - 60.63
     - 57.166
     - 56.296
   * - setup, func SS (ps)
     - +111.9
     - +107.1
     - +120.5
   * - hold, worst at FF (ps)
     - +14.2
     - +13.7
     - +12.4 (shift)
   * - clk_core skew, SS (ps, clock report)
     - 49.6
     - 71.6
     - 50.2

The scheduler's enables are gated only when clk_div4 runs as clk_core too,
which saves another 0.87 mW; the scheduler's logic is then built for one core
period, and the netlist still has fewer cells (31,751 against 40,302 of
release 2.0's synthesis) and less area (14,604.9 against 15,195.2 um2 by the
synthesis estimate). Both divided clocks run as clk_core.

Equivalence
===========

With the gated run's stages as hints, the proof of the stitched netlist
against the RTL ended without an answer after 900 s ("no relation between the
registers was found"), and after 1,500 s for the netlist with clk_div2 alone
merged; gating only the queue entries did not end within 240 s either. The
same build without gates, views kept, proved in about 25 s, and that netlist
against the gated one, register by register with the gates read as enables,
in 7 s. The proof therefore goes in these two steps (commit 358a89b); on the
stitched netlist both take about 20 s on 8 threads, and the broken case of
``make test-equiv-check`` fails in the second.
