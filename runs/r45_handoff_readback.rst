=====================================================================
Run r45: hand-off constraints per corner, gate clocks in shift mode
=====================================================================

The hand-off views of runs r11 to r41 read back within a few ps of sign-off
in the layout tool's timer, but that timer passes scan_clk through a clock
gate whose test enable is held at 1, and OpenSTA 3.1 does not. On run r39's
layout the shift SDC as handed over left 18,895 endpoints unconstrained in
OpenSTA at SS, with a setup slack of +9142.9 ps, while the layout tool left
11, the unread inputs (finding R8-1). A chip timed with these files in such
a timer sees no shift paths. Generated clocks at the gate outputs alone did
not cure it, because OpenSTA gives them no source latency through the gate.
They gave a hold slack of -186.7 ps and 89 unconstrained endpoints, and a
reference pin on a gated register with scan_clk as its clock constrained
nothing.

In functional mode the read-back lay above sign-off, with +99.9 against
+95.9 ps of setup at SS (finding R8-2). Three causes added up. The SDC took one
reference register for all corners, picked with all three loaded. The
handed-over parasitics were the flow's own extraction, not sign-off's, and
OpenSTA on the same SDC gave +98.3 ps with them and +97.0 ps with sign-off's.
The layout tool's timer gave +99.9 ps on the same files where OpenSTA gave
+98.3 ps.

Fix
===

Commits 2a885ef to 9569058 (merged in 29c6566) change the views as below.

* The parasitics are extracted in OpenROAD with the platform's via
  resistances, as sign-off extracts them. For run r39's layout the file
  equals sign-off's SS parasitics line for line below the header.
* Each mode's SDC is written once for each corner, with that corner alone
  loaded, and its reference register is the one that sign-off picks there.
* The shift SDC defines a clock at the output of each clock gate, scan_clk
  divided by 1, with the early and late arrival of scan_clk at the gate in
  that corner as its source latency. The port delays count from the gate
  clock of the reference register. The block's own sign-off keeps scan_clk
  alone.
* Each mode and corner is read back in a fresh OpenSTA session from the
  timing netlist, the parasitics and that session's SDC. An unconstrained
  endpoint or an unclocked register fails the session, and so does a worst
  slack more than 2.0 ps above sign-off's for the same mode and corner.
* Each timing model is written with its corner alone loaded, and the
  session stops if another corner's library is present.

The views of run r39's layout (final DEF 3d21f3b6...) were written with
``make handoff test-handoff``, 4 threads, at commit 2a885ef, whose hand-off
steps commit 29c6566 holds unchanged. The sign-off figures came from
``signoff run ... --only slack -j 4`` on the same layout, which passed in
255 s with the recorded slacks of run r39 (setup 0.095897 ns, hold
0.010322 ns).

.. code-block:: text

   PASS handoff: abstract size, pins, layers and east order, the netlists, and the timing views of SS TT FF
   PASS handoff: 6 read-back sessions none more than 2.0 ps above sign-off
   PASS test-handoff: a missing port, a source line, a missing net, a fill cell, a marked TT view, a negative slack, a missing gate clock and half the capacitance each failed

Read-back against sign-off
==========================

The worst slack of each session is listed below, in ps, beside sign-off's
and beside the read-back before the change (run r41).

.. list-table::
   :header-rows: 1
   :widths: 10 9 12 12 12 12 17 16

   * - Mode
     - Corner
     - Setup, read-back
     - Setup, sign-off
     - Hold, read-back
     - Hold, sign-off
     - Setup before
     - Hold before
   * - func
     - SS
     - +95.9
     - +95.9
     - +40.2
     - +40.2
     - +99.9
     - +41.2
   * - func
     - TT
     - +161.8
     - +161.8
     - +23.9
     - +23.9
     - +164.2
     - +24.2
   * - func
     - FF
     - +196.3
     - +196.3
     - +14.2
     - +14.2
     - +198.0
     - +14.3
   * - shift
     - SS
     - +4131.4
     - +4131.0
     - +22.2
     - +33.5
     - +4122.3
     - +34.0
   * - shift
     - TT
     - +4318.3
     - +4317.5
     - +15.3
     - +18.6
     - +4312.6
     - +18.8
   * - shift
     - FF
     - +4417.0
     - +4416.8
     - +9.6
     - +10.3
     - +4413.5
     - +10.4

The functional mode now equals sign-off. In shift mode the setup slack lies
at most 0.8 ps above sign-off (TT) and the hold slack up to 11.3 ps below it
(SS).

Failing forms
=============

``make test-handoff`` holds two new bad copies besides the five of earlier
runs. Each fails the read-back for its own fault:

.. code-block:: text

   FAIL handoff: 2744 unconstrained endpoints in shift at SS, first credit_dest[0]
   FAIL handoff: func SS read-back setup +121.5 ps is more than 2.0 ps above sign-off's +95.9 ps

The first is the shift SDC at SS without one gate clock (scan_clk_gate_core),
the second the parasitics with every capacitance halved.

Weaknesses and checks not run
=============================

* The shift hold read-back is pessimistic by up to 11.3 ps. A path between
  two gate clocks, or between a gate clock and scan_clk, gets no credit for
  the clock path that both share ahead of the gates, because the source
  latencies stand in for it.
* The gate clocks carry fixed source latencies taken from this layout at
  each corner, so the shift files hold for this layout alone and are
  written again with it.
* The tolerance is one-sided. A read-back more than 2.0 ps above sign-off
  fails, but one below it passes by any amount, as the shift hold does.
* The corner guard of the model step was tried only by its expression in a
  Tcl shell, not by a session with two corners loaded.
* On run r43's layout the read-back first lay 2.1 ps above that layout's
  own sign-off at func SS setup, on a port path whose reference register
  the layout tool's timer chose differently. The functional files are now
  written in OpenROAD, and the read-back equals sign-off there (run r43).
