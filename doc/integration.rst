===========================
ds_mapper Integration Notes
===========================

1 Design
========

ds_mapper is the downstream mapper of one 50G-PON port, built in ASAP7 as one
flat hard block with nine SRAM macros. Client frames enter on a 64-bit
AXI4-Stream port on the west edge, one 64-bit word leaves for the FEC encoder
in every core cycle on the east edge, and software programs the block over APB
on the north edge. These notes give what a chip needs to place, supply,
connect and time the block. The ports and registers are defined in the
ds_mapper Interface, and the design in the ds_mapper Specification.

The figures below come from the routed layout of ``make final`` at commit
5cc1f53, and each names the run or report that gave it.


2 Views
=======

``make handoff`` runs after ``make final`` and writes the views listed below
into build/handoff/.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ds_mapper.gds
     - routed layout with the cells and memories merged
   * - ds_mapper.lef
     - abstract with the signal pins on M4 and M5, the supply pins on M8 and
       M9, and obstructions over the whole die on M1 to M7
   * - ds_mapper_SS.lib
     - timing model of the functional mode at SS (0.63 V, 100 C)
   * - ds_mapper_TT.lib
     - timing model of the functional mode at TT (0.70 V, 25 C)
   * - ds_mapper_FF.lib
     - timing model of the functional mode at FF (0.77 V, 0 C)
   * - ds_mapper.v
     - routed netlist
   * - ds_mapper.spef
     - parasitics extracted from the routed wires, one extraction for all
       corners
   * - ds_mapper_func.sdc, ds_mapper_shift.sdc
     - constraints of the block in each mode (section 6)
   * - east_pins.txt
     - east pin order from north to south, with the centre of each pin in um

Each timing model is written in a session with its corner alone loaded, from
the routed layout and its extracted parasitics. With several corners loaded,
every model would take the slow corner's clock-to-output. The sessions read
the functional constraints without their set_driving_cell command, so that no
input driver is counted into the arcs of the clock ports. The copy is made by
``make handoff`` in build/handoff/work. The memories have a typical timing
view only, which all three models use.

Path exceptions that end at a port are not carried into the models, so
scan_out is timed there as a plain output. It is quiet in functional mode.
Shift mode has no model and is covered by the block's own sign-off.

``make handoff`` fails unless every file is present and not empty and the
abstract reads back in a fresh session. The read-back compares the size of
the abstract with the floorplan's outline, its pins with the ports of the
routed layout and with the pins of each timing model, its pin and obstruction
layers with the table above, and its east pins with east_pins.txt.


3 Outline and pins
==================

The outline is a rectangle with its long sides east and west. Its sizes are
listed below, from the floorplan's outline report, and the DEF of the routed
layout gives the same die.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - die
     - 150.012 um by 196.830 um, origin at the lower left corner
   * - core
     - 145.692 um by 192.510 um
   * - core inset
     - 2.16 um on each side

The signal pins lie on three edges as listed below, with counts from the
routed DEF. Each pin is a shape of 0.084 um by 0.024 um at the die edge. No
pin lies on the south edge, where the queue memories sit.

.. list-table::
   :header-rows: 1
   :widths: 10 8 8 74

   * - Edge
     - Layer
     - Pins
     - Ports
   * - east
     - M4
     - 68
     - fec_data[63:0], fec_word_type[1:0], fec_take, fec_frame_sync
   * - west
     - M4
     - 89
     - s_axis_tdata[63:0], s_axis_tkeep[7:0], s_axis_tdest[5:0],
       s_axis_tlast, s_axis_tvalid, s_axis_tready, credit_valid,
       credit_dest[5:0], credit_frame
   * - north
     - M5
     - 104
     - clk_core, pclk, scan_clk, rst_n, presetn, psel, penable, pwrite,
       paddr[11:0], pwdata[31:0], prdata[31:0], pready, pslverr, scan_mode,
       scan_en, scan_in[7:0], scan_out[7:0]

The east pins face the FEC encoder, and their order is given in
east_pins.txt. They run from fec_data[63] at the north end down to
fec_data[0], followed by fec_word_type[1], fec_word_type[0], fec_take and
fec_frame_sync, 1.488 um apart. The encoder's pins should follow the same
order, so that the bus reaches the block without crossings.


4 Supply
========

The block has one supply net, VDD, and one ground net, VSS. Both come out as
straps on M8 and M9, which are the supply pins of the abstract and the
landing points of the chip grid. The straps are listed below, from the
abstract written by ``make handoff``. Positions are lower left edges.

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 35 35

   * - Layer
     - Direction
     - Width
     - VDD
     - VSS
   * - M9
     - vertical, y 2.151 to 194.679 um
     - 1.6 um
     - 14 straps, x = 8.96 um and every 10 um to 138.96 um
     - 15 straps, x = 6.36 um and every 10 um to 146.36 um
   * - M8
     - horizontal, x 2.16 to 147.852 um
     - 1.6 um
     - 19 straps, y = 8.96 um and every 10 um to 188.96 um
     - 19 straps, y = 6.36 um and every 10 um to 186.36 um

The block's sign-off limits its static IR drop to 3% of the supply on each
rail (ds_mapper Specification, section 7.5). In a hierarchy the drops of the
levels add, so the limit of the chip is shared out between them. The chip
must budget the drop of its own grid to these straps on top of the block's
3%. The block's own drop, fed over all its M9 straps, is 0.89% (run r09).


5 Clocks
========

The chip provides the three clocks listed below. clk_div2 and clk_div4 are
made inside the block from clk_core by clock gates.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 60

   * - Port
     - Frequency
     - Mode
     - Relation
   * - clk_core
     - 1062.5 MHz
     - func
     - source of clk_div2 (531.25 MHz) and clk_div4 (265.625 MHz)
   * - pclk
     - 100 MHz
     - func
     - asynchronous to clk_core
   * - scan_clk
     - 100 MHz
     - shift
     - clocks every register while scan_mode is 1

The block adds about 267 ps of insertion delay at SS from its clock port to
the latest register of the synchronous clocks, and about 254 ps to their mean
register. The figures are listed below, from ``make clock-report`` on the
routed layout of run r14, one corner a session, with parasitics extracted
from the routed wires. Insertion in shift mode is not reported.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Clock
     - Registers
     - SS mean (ps)
     - SS latest (ps)
     - TT mean (ps)
     - TT latest (ps)
     - FF mean (ps)
     - FF latest (ps)
   * - clk_core
     - 1879
     - 256.7
     - 265.7
     - 188.8
     - 196.0
     - 150.4
     - 157.5
   * - clk_div2
     - 3891
     - 251.7
     - 258.7
     - 185.5
     - 192.4
     - 148.0
     - 155.1
   * - clk_div4
     - 3092
     - 254.7
     - 266.9
     - 187.2
     - 197.6
     - 148.8
     - 158.3
   * - pclk
     - 75
     - 278.1
     - 278.7
     - 191.8
     - 192.3
     - 144.4
     - 144.8

The memory clock pins are clocked between 6 ps before and 16 ps after the
mean register of their clock at SS.

The timing models carry the shortest and longest clock tree paths of clk_core
and pclk, so that the chip's tree builder can balance its own registers
against those of the block.


6 Constraints
=============

The block is timed in two modes, each with its own SDC, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 26 12 10 42

   * - Mode
     - SDC
     - scan_mode
     - scan_en
     - Clocks
   * - func
     - ds_mapper_func.sdc
     - 0
     - 0
     - clk_core, clk_div2, clk_div4, pclk
   * - shift
     - ds_mapper_shift.sdc
     - 1
     - 1
     - scan_clk

The port budgets are given in the ds_mapper Specification, section 8.1. They
count from the mean clock arrival at the block's registers, not from the
clock port. The chip's registers that talk to the block must therefore be
clocked at that mean arrival, and the chip's paths to and from the block get
what remains of each period. The block is timed with BUFx2_ASAP7_75t_R
driving each input and 5 fF on each output.

The chip's SDC must keep the following rules for a flat run and for the
block's registers:

* No false path, multicycle path or clock group is set among clk_core,
  clk_div2 and clk_div4. Their crossings are timed in one period of the
  faster clock.
* pclk is asynchronous to the three. Its crossings with clk_div4 run only
  through two-flop synchronizers and are bounded by a maximum delay of one
  clk_div4 period, without clock latency and without a hold check. pclk is
  made asynchronous with these bounds and not with a clock group, which would
  remove them.
* rst_n and presetn are bounded by one period of clk_core and pclk, without
  a hold check (section 7).
* scan_mode and scan_en are held at 0 by case analysis in functional mode and
  at 1 in shift mode.


7 Resets
========

The block has two active-low resets, listed below. Both may be asserted at
any time without a running clock, and their release is synchronized inside.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Reset
     - Domains
     - Release
   * - rst_n
     - clk_core, clk_div2, clk_div4
     - through the reset synchronizers, in the order phase counter,
       clk_div4, clk_div2, clk_core
   * - presetn
     - APB side on pclk
     - through the reset synchronizer on pclk

While scan_mode is 1 the synchronized resets are held inactive, so neither
reset disturbs a shift. What each reset does at the ports is given in the
ds_mapper Interface, section 8.


8 Scan
======

The block has eight scan chains, each from scan_in[k] to scan_out[k] for k
from 0 to 7. They shift on scan_clk with scan_mode and scan_en at 1. Outside
the block, half a scan_clk period is left for each scan port (ds_mapper
Specification, section 8.1). scan_en drives a buffer tree inside the block,
so the chip drives it as one pin, whose load is given in the timing models.

The scan flops have an inverting output only, so every stage inverts the
shifted bit. A chain with an odd number of stages gives at scan_out the
complement of what entered at scan_in, and a chain with an even number gives
the same value. The stitch stage records the length of each chain in
build/scan_stitch/chains.txt. The lengths of ``make final`` at commit 5cc1f53
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Stages
     - scan_out against scan_in
   * - 0, 1, 2, 4, 5, 6
     - 1115
     - inverted
   * - 3, 7
     - 1116
     - same polarity


9 Sign-off status
=================

The block is not signed off. Its status and open items are given in the
ds_mapper README, at its head and in its section Targets and results. The
views of section 2 come from a layout that has not passed sign-off, and are
to be written again from the one that does. No check of the project compares
the timing models with the layout, so the chip should also be timed once
flat, with ds_mapper.v and ds_mapper.spef in place of the models.

The memories are the kit's abstracts and have no drawn layout, so the GDS
holds their outlines and their pins on the pin datatype only. Their abstracts
place some M4 signal pins 24 nm from their own M4 supply straps, below the
40 nm of rule M4.S.2, and draw the pins as 24 nm squares, below the 44 nm
width of rule M4.W.5. The block's wires land on those pins. The chip's
DRC with the real memory layouts must judge these places again.
