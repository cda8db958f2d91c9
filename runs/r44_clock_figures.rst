===========================================================
Run r44: clock report in both modes, with memories as sinks
===========================================================

The clock report of run r39 held the memories' clock pins in the skew
within each clock, but its skew between trees took register pairs only, so
a memory clocked away from the registers of another clock at its pins went
unseen. It timed the functional mode alone. The insertion and skew of
scan_clk in shift mode were not measured, and the pclk tree had been
matched to the core trees at SS only, although both feed scan_clk in shift.

Change
======

``make clock-report`` now runs one session for each mode and corner, six in
all, on the routed layout with parasitics extracted from its wires, and
draws its tables from the six (commits 1397711 to 0fdb91e, merged in
b6e3855).

* Every register and memory of the netlist must have a clock arrival in
  each session, and the memories count as sinks of their clocks for
  insertion and skew.
* Each memory input is walked back to the registers that launch it, and
  each read output forward to the registers that capture it. The pairs are
  classed by the clocks on both sides and by memory type and pin group
  (address, enable, write data, read data). A class whose clocks differ is
  held to the crossing limit of 80 ps, and a class of one clock to the skew
  limit of 80 ps. A memory whose pins meet no register fails the report.
* In shift mode scan_clk is timed at every register and memory, with its
  skew held to 80 ps, and the trees behind the two root muxes are shown
  apart at each corner. A clock gate whose held test enable would stop the
  edge in the layout tool's timer is released by case analysis in that
  session alone. With every gate treated so, the arrivals at SS, TT and FF
  on run r39's layout were the same.

``make signoff`` runs ``make test-clock-report`` after the report. Each of
its five cases must fail the tables, and for its own fault. They failed on
run r39's layout and again on run r43's:

.. code-block:: text

   PASS test-clock-report: a skew limit of 1 ps failed the report
   PASS test-clock-report: a clock slew limit of 1 ps failed the report
   PASS test-clock-report: u_queue_memory.gen_bank[0].u_ram.u_macro clocked 100 ps off failed its crossings with clk_div2
   PASS test-clock-report: a shift skew limit of 1 ps failed the shift table
   PASS test-clock-report: u_apb_regs.acknowledge$_DFFE_PP_ without a shift arrival failed the count

Figures of both layouts
=======================

The report ran on run r39's layout at commit 0fdb91e and on run r43's
layout at commit 677e560, with the same report scripts. Both end:

.. code-block:: text

   PASS clock report: sinks, insertion, skew, clock slew, memory pins, crossings and east registers within limits at SS, TT, FF, and scan_clk skew in shift

Every one of the 9,731 registers and 9 memories has an arrival in both
modes at every corner. The functional figures are listed below, in ps.
Insertion runs to the latest sink, and skew is taken over the registers and
the memories of each clock.

.. list-table::
   :header-rows: 1
   :widths: 30 9 9 9 9 9 9 8

   * - Figure
     - r43 SS
     - r43 TT
     - r43 FF
     - r39 SS
     - r39 TT
     - r39 FF
     - Limit
   * - clk_core insertion (1,879 registers, 7 memories)
     - 282.2
     - 210.3
     - 171.0
     - 272.1
     - 201.3
     - 161.8
     - 350
   * - clk_div2 insertion (3,891 registers)
     - 273.3
     - 202.6
     - 162.6
     - 267.6
     - 199.7
     - 160.9
     - 420
   * - clk_div4 insertion (3,886 registers, 2 memories)
     - 275.9
     - 203.9
     - 163.0
     - 265.4
     - 197.4
     - 159.4
     - 420
   * - pclk insertion (75 registers)
     - 277.8
     - 192.3
     - 145.1
     - 278.6
     - 192.9
     - 145.7
     - \-
   * - clk_core skew
     - 49.6
     - 38.2
     - 33.0
     - 42.1
     - 30.9
     - 25.0
     - 80
   * - clk_div2 skew
     - 11.7
     - 10.0
     - 10.0
     - 18.0
     - 16.1
     - 14.9
     - 80
   * - clk_div4 skew
     - 12.1
     - 8.4
     - 7.7
     - 15.9
     - 15.3
     - 15.7
     - 80
   * - clk_core / clk_div2 at crossing register pairs
     - 34.8
     - 24.6
     - 18.8
     - 36.0
     - 27.9
     - 22.9
     - 80
   * - clk_div2 / clk_div4 at crossing register pairs
     - 13.2
     - 10.1
     - 7.9
     - 8.6
     - 7.9
     - 8.1
     - 80
   * - clk_core / clk_div4 at crossing register pairs
     - 31.7
     - 23.5
     - 18.5
     - 23.9
     - 16.6
     - 12.3
     - 80
   * - clock slew at the registers, slowest pin
     - 38.9
     - 27.4
     - 22.4
     - 38.4
     - 27.4
     - 22.3
     - 60 at TT
   * - east registers against the mean, latest
     - -25.4
     - -14.8
     - -9.0
     - -14.9
     - -7.9
     - -4.1
     - 0
   * - east registers against the mean, earliest
     - -36.0
     - -26.1
     - -20.7
     - -28.0
     - -21.1
     - -17.2
     - -47

The largest difference between a memory pin and its registers is listed
below for each class, in ps, against the limit of 80 ps. The queue and
length memories run on clk_core, the map pages on clk_div4. The address and
enables of the queue and length memories come from clk_core registers, so
those classes hold one clock.

.. list-table::
   :header-rows: 1
   :widths: 34 7 8 8 8 8 8 8

   * - Registers and memory pins
     - Pairs
     - r43 SS
     - r43 TT
     - r43 FF
     - r39 SS
     - r39 TT
     - r39 FF
   * - clk_core to length memory address
     - 8
     - 11.7
     - 10.4
     - 9.7
     - 6.0
     - 5.8
     - 5.5
   * - clk_core to length memory enable
     - 2
     - 8.0
     - 6.8
     - 6.0
     - 7.8
     - 6.4
     - 5.6
   * - clk_core to queue address
     - 48
     - 10.2
     - 9.0
     - 8.4
     - 8.9
     - 6.0
     - 5.5
   * - clk_core to queue enable
     - 12
     - 9.9
     - 8.7
     - 8.0
     - 8.5
     - 6.0
     - 5.6
   * - length memory read data to clk_div4
     - 11
     - 12.7
     - 10.0
     - 9.3
     - 15.4
     - 13.0
     - 11.6
   * - queue read data to clk_div2
     - 1,152
     - 16.9
     - 16.3
     - 16.1
     - 14.9
     - 10.5
     - 8.9
   * - clk_div2 to length memory write data
     - 15
     - 16.5
     - 14.1
     - 13.2
     - 9.4
     - 9.0
     - 8.9
   * - clk_div2 to queue write data
     - 768
     - 14.8
     - 15.0
     - 15.3
     - 18.4
     - 13.5
     - 11.8
   * - clk_div4 to map page address
     - 36
     - 2.4
     - 2.3
     - 2.2
     - 5.9
     - 5.3
     - 5.2
   * - clk_div4 to map page enable
     - 44
     - 2.4
     - 2.4
     - 2.4
     - 5.9
     - 5.3
     - 5.2
   * - clk_div4 to map page write data
     - 46
     - 2.3
     - 2.0
     - 1.8
     - 3.9
     - 3.2
     - 3.0
   * - map page read data to clk_div4
     - 252
     - 7.1
     - 6.1
     - 5.5
     - 8.1
     - 7.8
     - 7.8

The shift mode figures of scan_clk over the 9,731 registers and 9 memories
are listed below, in ps. The tree behind the pclk root mux holds 75
registers, and the tree behind the core root mux the other 9,656 and the
memories.

.. list-table::
   :header-rows: 1
   :widths: 30 9 9 9 9 9 9 8

   * - Figure
     - r43 SS
     - r43 TT
     - r43 FF
     - r39 SS
     - r39 TT
     - r39 FF
     - Limit
   * - insertion, latest sink
     - 305.0
     - 220.3
     - 176.1
     - 372.4
     - 262.7
     - 201.9
     - \-
   * - insertion, earliest sink
     - 251.4
     - 182.2
     - 143.1
     - 308.3
     - 210.3
     - 155.9
     - \-
   * - mean register arrival
     - 287.2
     - 208.1
     - 163.3
     - 356.7
     - 251.0
     - 191.9
     - \-
   * - skew, registers and memories
     - 53.6
     - 38.2
     - 33.0
     - 64.1
     - 52.5
     - 46.0
     - 80
   * - pclk root mux tree, mean
     - 304.6
     - 207.6
     - 154.0
     - 308.8
     - 210.8
     - 156.4
     - \-
   * - core root mux tree, mean
     - 287.1
     - 208.1
     - 163.4
     - 357.1
     - 251.3
     - 192.2
     - \-
   * - clock slew at the registers, slowest pin
     - 38.9
     - 27.4
     - 22.4
     - 38.4
     - 27.4
     - 22.3
     - 60 at TT

Every figure lies within its limit on both layouts. On run r43's layout
skew within clk_core rose from 42.1 to 49.6 ps at SS and the clk_core /
clk_div4 pairs from 23.9 to 31.7 ps, because the turned banks' clock pins
stand at the south end of their channels, away from the registers (run
r43). The worst memory class, queue read data to clk_div2, is 16.9 ps.

Not checked
===========

The mean arrival of scan_clk behind the core root mux is 70 ps earlier at
SS on run r43's layout than on run r39's, while the pclk tree is almost
unchanged. The cause was not examined. Insertion in shift mode and the
spread between the two root mux trees are reported without a limit. Only
the skew over all sinks is held to 80 ps.
