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

These notes describe release 2.5, the base that the chip tapes out. It keeps
release 2.4's ports, register map, outline, pins, east pin order, spare sites
and supply grid, and mends two faults of the scheduler that were seen at the
ports of release 2.4: an output queue that ran empty inside allocation 0
after a walk cut by fec_frame_sync (ds_mapper Specification, sections 8.3,
10.7 and 10.12), and idle words of the short-state padding where release
2.3 sent data (ds_mapper Specification, section 10.13). ID reads
0x5D4D4040, with the base revision raised from 3 to 4 because every mask
layer is new (ds_mapper Interface, section 6.4). The block is laid out again
from commit 5d0843c with every pin fixed at its release 2.1 position and
every spare group at the site that it has in release 2.2
(flow/spare_sites.tsv). The whole sign-off run r80 judged the routed layout
(final DEF with SHA-256 5d82190c...). ``make signoff`` from a clean checkout
of the release commit 78ce0fa ends SIGNOFF PASS (run r81), and the release
bars on that build end SIGNOFF PASS with the lock judged (run r82).

The figures of release 2.5's layout come from run r80 and from the
project's own checks on that layout, and those of its bench from run r77.
Where a section below names run r74 or an older run, its figure is release
2.4's or older and was not measured again on release 2.5. Section 16 lists
what release 2.5 changes against release 2.4. Sections 11 to 15 keep the
changes of the earlier releases, each against the release before it.


2 Views
=======

``make handoff`` runs after ``make final`` and writes the views listed below
into build/handoff/, each from the routed layout.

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
   * - ds_mapper.v
     - routed netlist with the scan chains stitched, without fill, decap and
       tap cells, for timing, simulation and equivalence
   * - ds_mapper_pg.v
     - the same netlist with the fill, decap and tap cells and the supply
       connections of every cell, for LVS
   * - ds_mapper.spef
     - parasitics extracted from the routed wires, for SS, TT and FF
   * - ds_mapper_MODE_CORNER.sdc
     - constraints of each mode (func, shift) at each corner (SS, TT, FF),
       standalone, six files (section 2.2)
   * - ds_mapper_SS.lib
     - timing model of the functional mode at SS (0.63 V, 100 C), an estimate
   * - ds_mapper_TT.lib
     - timing model of the functional mode at TT (0.70 V, 25 C)
   * - ds_mapper_FF.lib
     - timing model of the functional mode at FF (0.77 V, 0 C), an estimate
   * - east_pins.txt
     - east pin order from north to south, with the centre of each pin in um
       (section 2.4)
   * - readback_slack.txt
     - worst setup and hold slack of each mode and corner in the read-back
       (section 2.3)


2.1 Netlists and models
-----------------------

Both netlists are the one on the layout, with the scan chains stitched. The
block is in functional mode while scan_mode and scan_en are held at 0, and in
shift mode while both are at 1 (section 6). No netlist without scan is handed
over, because none is on the layout. Both netlists hold the 760 clock gates
that synthesis infers (section 5.1). ``make equiv-handoff`` proves
ds_mapper.v equal to the RTL in functional mode. With the gates the proof
goes in two steps, through the same netlist built without gates, and reads
each gate as the enable of its registers.

ds_mapper.spef is extracted in OpenROAD from the routed DEF, with the
platform's via resistances, as sign-off extracts it. On release 2.3's
layout it equals the SS, TT and FF parasitics of sign-off run r69 line for
line below the header. That comparison has not been repeated on the layouts
of releases 2.4 and 2.5. The kit's extraction rules have one corner, so the
one file serves SS, TT and FF.

Each timing model is written in a session with its corner alone loaded, from
the routed layout, ds_mapper.spef and that corner's functional SDC of section
2.2 without its set_driving_cell commands. The session stops if a library of
another corner is loaded. With several corners loaded, the fast model would
take the slow corner's clock-to-output and hide hold misses at the chip, and a
driving cell at a clock port would be counted into every arc. The memories have a typical (TT)
timing view only, which all three models use. The SS and FF models are
therefore estimates, and their library comment says so.

Path exceptions that end at a port are not carried into the models, so
scan_out is timed there as a plain output. It is quiet in functional mode.
Shift mode has no model and is covered by the block's own sign-off.


2.2 Constraints
---------------

Each mode's SDC is written by the timer from the routed layout once for each
corner, in a session with that corner and ds_mapper.spef alone loaded, with
the clock trees built and every clock propagated. The project's own
constraints count each port budget from the mean clock arrival at the block's
registers, which a procedure of the sign-off tool finds when the SDC is read.
In the handed-over SDC every budget is resolved to a number against the clock
arrival at one register of the block, which ``-reference_pin`` names. That
register is the one closest to the mean arrival at that corner, as sign-off
picks it, so the chip reads the file of the corner that it times. The driving
cell is named without its library. The file sources and reads no other file,
and ``make handoff`` fails if it does.

In shift mode scan_mode holds the test enable of each of the three divider
gates at 1. OpenSTA 3.1 passes no rising edge through a gate held so, and
left 17,307 endpoints of that mode unconstrained on the files of run r11. The
shift files therefore define a clock at the output of each divider gate,
scan_clk divided by 1, as listed below. OpenSTA also finds no path through the
gate for such a clock's source latency, so each takes the early and late
arrival of scan_clk at its gate at that corner, from the routed layout. The
port delays count from the clock of the divider gate behind which the
reference register lies. These clocks are in the handed-over files only, and
the block's sign-off keeps scan_clk alone.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Clock
     - Defined at
     - Registers
   * - scan_clk_gate_core
     - u_clock_reset.u_gate_core.u_icg/GCLK
     - those of clk_core
   * - scan_clk_gate_div2
     - u_clock_reset.u_gate_div2.u_icg/GCLK
     - those of clk_div2
   * - scan_clk_gate_div4
     - u_clock_reset.u_gate_div4.u_icg/GCLK
     - those of clk_div4

The clock gates that synthesis infers for register enables take scan_en as
their test enable. The block's shift SDC holds scan_en at 1 at its port, which
would hold these gates open in the same way. The shift files therefore hold
scan_en at 1 at the test enable of each of the 9,886 scan flops instead, one
``set_case_analysis`` for each, and leave the test enables of the 760 inferred
gates free. The clock of the divider gate ahead then passes each inferred
gate, and a path between two registers behind inferred gates gets the credit
for the clock path that both share. With its port free, scan_en takes the
input delays of scan_in[0], so it is timed at the test enable of every
inferred gate by a clock gating check. The block's sign-off makes no such
check, because scan_en is constant there.


2.3 Read-back
-------------

``make handoff`` fails unless every file is present and not empty and the
views read back in fresh sessions. The read-back compares the size of the
abstract with the floorplan's outline, its pins with the ports of the routed
layout and with the pins of each timing model, its pin and obstruction layers
with the table above, and its east pins with east_pins.txt. It checks that
ds_mapper.v holds no fill, decap or tap cell and that ds_mapper_pg.v holds the
same cells besides them, and that only the SS and FF models are marked as
estimates.

Each mode is then timed at each corner in a fresh OpenSTA session, with the
kit's timing views, from ds_mapper.v, ds_mapper.spef and the SDC of that mode
and corner alone. A constraint that matches nothing, a driver with a load and
without parasitics, an unconstrained endpoint or an unclocked register fails
the session. The worst slack of each session goes to readback_slack.txt. The
unconstrained endpoints are counted by where they lie, and those of a
register without a rising clock edge by the inferred gate ahead of it, so
that a gate which passes no clock is named. Note that OpenSTA lists a
register behind such a gate only where a clocked register launches into it,
so the count is lower than the number of registers behind the gate.

``make handoff`` fails on a negative slack, and on a setup or hold slack that
lies more than 2.0 ps above sign-off's for the same mode and corner. The
sign-off slacks are kept in tests/cases/handoff_signoff_slack.txt, written by
``make handoff-signoff-figures`` from a sign-off run's report. Its worst setup
and hold slack must equal the sign-off record in runs/signoff.csv, so the two
are renewed together. ``make test-handoff`` shows each check failing on a bad
copy of its input. Among the copies, shift constraints that hold the test
enable of one inferred gate at 1 must leave unconstrained endpoints behind
that gate and behind no other, and functional constraints without their
clock uncertainty must read more than 2.0 ps above sign-off. On run r80's
layout, shift constraints without one gate clock leave 2,890 endpoints
unconstrained at SS, and shift constraints that hold the test enable of
clockgate$_1 at 1 leave 12, 5 of them behind that gate. Functional
constraints without their clock uncertainty read +128.9 ps of setup slack
at SS, against +98.9 ps, on release 2.1's layout (run r59). That figure was
not printed for releases 2.4 and 2.5.

In shift mode the worst setup slack of the read-back can fall on scan_en at
the test enable of an inferred gate. Sign-off makes no such check, so the
read-back then lies below sign-off's worst shift setup slack, and the
comparison with sign-off bears only on the shift hold slack and on the
functional mode.

The read-back of the views of release 2.5's layout is listed below beside the
sign-off of that layout, in ps (``make handoff`` on run r80's layout, and
run r80). In functional mode it equals the sign-off. In shift mode the hold
slack lies between 1.3 ps below and 0.9 ps above the sign-off, and the setup
slack 114.1 ps to 250.0 ps below it, because the read-back also times
scan_en at the test enables of the inferred gates. A
shift path between two divider gate clocks, or between a divider gate clock
and scan_clk, gets no credit for the clock path that both share ahead of the
gates, because the source latencies stand in for that path.

.. list-table::
   :header-rows: 1
   :widths: 12 12 19 19 19 19

   * - Mode
     - Corner
     - Setup, read-back
     - Setup, sign-off
     - Hold, read-back
     - Hold, sign-off
   * - func
     - SS
     - +87.3
     - +87.3
     - +37.4
     - +37.4
   * - func
     - TT
     - +154.4
     - +154.4
     - +22.7
     - +22.7
   * - func
     - FF
     - +186.2
     - +186.2
     - +13.2
     - +13.2
   * - shift
     - SS
     - +3987.7
     - +4237.7
     - +22.8
     - +22.5
   * - shift
     - TT
     - +4220.8
     - +4372.6
     - +20.7
     - +19.8
   * - shift
     - FF
     - +4333.9
     - +4448.0
     - +11.9
     - +13.2

With tests/cases/handoff_signoff_slack.txt renewed from run r80's report,
``make handoff`` on run r80's layout passes the comparison: no read-back
session is more than 2.0 ps above sign-off.

The abstract read back as 150.012 um by 196.020 um with 263 pins, 68 of them
on the east edge, and ``make pin-check`` finds every pin and the outline equal
to release 2.1's pin table (section 3). ds_mapper.v holds 38,667 cells,
counted as instances of kit cells and macros, and ds_mapper_pg.v 75,890 fill,
decap and tap cells more (run r80's layout).


2.4 East pin order
------------------

The east pins are listed below from north to south, as east_pins.txt gives
them for release 2.5's routed layout (run r80). Every pin has the name,
order and position that release 2.2's file gives (run r59) and releases 2.3
and 2.4 kept (runs r69 and r74). The order is that of releases 1.1 and 2.0,
and neighbouring pins are 1.488 um apart (section 12).

.. list-table::
   :header-rows: 1
   :widths: 8 24 18 8 24 18

   * - No.
     - Pin
     - Centre y (um)
     - No.
     - Pin
     - Centre y (um)
   * - 1
     - fec_data[63]
     - 191.292
     - 35
     - fec_data[29]
     - 140.700
   * - 2
     - fec_data[62]
     - 189.804
     - 36
     - fec_data[28]
     - 139.212
   * - 3
     - fec_data[61]
     - 188.316
     - 37
     - fec_data[27]
     - 137.724
   * - 4
     - fec_data[60]
     - 186.828
     - 38
     - fec_data[26]
     - 136.236
   * - 5
     - fec_data[59]
     - 185.340
     - 39
     - fec_data[25]
     - 134.748
   * - 6
     - fec_data[58]
     - 183.852
     - 40
     - fec_data[24]
     - 133.260
   * - 7
     - fec_data[57]
     - 182.364
     - 41
     - fec_data[23]
     - 131.772
   * - 8
     - fec_data[56]
     - 180.876
     - 42
     - fec_data[22]
     - 130.284
   * - 9
     - fec_data[55]
     - 179.388
     - 43
     - fec_data[21]
     - 128.796
   * - 10
     - fec_data[54]
     - 177.900
     - 44
     - fec_data[20]
     - 127.308
   * - 11
     - fec_data[53]
     - 176.412
     - 45
     - fec_data[19]
     - 125.820
   * - 12
     - fec_data[52]
     - 174.924
     - 46
     - fec_data[18]
     - 124.332
   * - 13
     - fec_data[51]
     - 173.436
     - 47
     - fec_data[17]
     - 122.844
   * - 14
     - fec_data[50]
     - 171.948
     - 48
     - fec_data[16]
     - 121.356
   * - 15
     - fec_data[49]
     - 170.460
     - 49
     - fec_data[15]
     - 119.868
   * - 16
     - fec_data[48]
     - 168.972
     - 50
     - fec_data[14]
     - 118.380
   * - 17
     - fec_data[47]
     - 167.484
     - 51
     - fec_data[13]
     - 116.892
   * - 18
     - fec_data[46]
     - 165.996
     - 52
     - fec_data[12]
     - 115.404
   * - 19
     - fec_data[45]
     - 164.508
     - 53
     - fec_data[11]
     - 113.916
   * - 20
     - fec_data[44]
     - 163.020
     - 54
     - fec_data[10]
     - 112.428
   * - 21
     - fec_data[43]
     - 161.532
     - 55
     - fec_data[9]
     - 110.940
   * - 22
     - fec_data[42]
     - 160.044
     - 56
     - fec_data[8]
     - 109.452
   * - 23
     - fec_data[41]
     - 158.556
     - 57
     - fec_data[7]
     - 107.964
   * - 24
     - fec_data[40]
     - 157.068
     - 58
     - fec_data[6]
     - 106.476
   * - 25
     - fec_data[39]
     - 155.580
     - 59
     - fec_data[5]
     - 104.988
   * - 26
     - fec_data[38]
     - 154.092
     - 60
     - fec_data[4]
     - 103.500
   * - 27
     - fec_data[37]
     - 152.604
     - 61
     - fec_data[3]
     - 102.012
   * - 28
     - fec_data[36]
     - 151.116
     - 62
     - fec_data[2]
     - 100.524
   * - 29
     - fec_data[35]
     - 149.628
     - 63
     - fec_data[1]
     - 99.036
   * - 30
     - fec_data[34]
     - 148.140
     - 64
     - fec_data[0]
     - 97.548
   * - 31
     - fec_data[33]
     - 146.652
     - 65
     - fec_word_type[1]
     - 96.060
   * - 32
     - fec_data[32]
     - 145.164
     - 66
     - fec_word_type[0]
     - 94.572
   * - 33
     - fec_data[31]
     - 143.676
     - 67
     - fec_take
     - 93.084
   * - 34
     - fec_data[30]
     - 142.188
     - 68
     - fec_frame_sync
     - 91.596


3 Outline and pins
==================

The outline is a rectangle with its long sides east and west. Its sizes are
listed below, from the floorplan's outline report. The DEF of the routed
layout gives the same die, and sign-off gives the same die and core areas
(run r80). They are release 2.1's, which the flow's settings keep.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Quantity
     - Value
   * - die
     - 150.012 um by 196.020 um (29,405 um2), origin at the lower left
       corner
   * - core
     - 145.692 um by 191.700 um (27,929 um2)
   * - core inset
     - 2.16 um on each side

The signal pins lie on three edges as listed below, with counts from ``make
pin-check`` on run r80's layout. Each pin is a shape of 0.084 um by 0.024 um
at the die edge. No pin lies on the south edge, where the queue memories
sit. The floorplan places every pin at its layer, shape and position in
release 2.1's routed layout, from a pin table taken from that layout
(flow/pins_release_2_1.tsv). ``make pin-check`` compares the pins and the
outline of the hand-off abstract, and the die and core of the final DEF,
with that table. On run r80's layout all 263 pins and the outline equal
release 2.1's.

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


3.1 Ratio
---------

The core is 1.32 times as tall as it is wide, against the 1.4 that the
ds_mapper Specification, section 7.1, plans. The width is set by the band of
queue memories along the south edge (6 x 16.72 um plus 3 x 14 um, with
margin at least 143 um), which needs 145.680 um against 141.224 um from the
ratio. The height then follows from a starting utilization of 53% of the
gated netlist's 5,318.4 um2 of cells and 9,480.2 um2 of macros (53.0%, from
the floorplan's outline report of run r54's layout). The outline was fixed
in the flow's settings when clock gating was turned on, and is 7.83 um lower
than release 2.0's. Releases 2.2 to 2.5 keep it. Release 2.3's netlist has
5,515.6 um2 of cells and starts at 53.7% (floorplan's outline report of run
r69's layout), within the 53% +- 1% that the floorplan accepts, and release
2.4's has 5,581.2 um2 and starts at 53.9% (commit 8bf3baf, ``make synth
floorplan``, run r72). Release 2.5's netlist also starts at 53.9% (``make
synth floorplan``, run r77), but only with synthesis at high effort, since
at the default effort it filled 54.1% of the core. Release 2.0's outline, which the same rule gave for
its 5,907.6 um2 of cells without gates (52.9%, run r39), would start the
gated netlist at 50.9%, outside that range. The block's sign-off goal of a
die area of at most 29,410 um2 holds this outline, and the die of 29,405 um2
meets it (runs r54, r59, r69, r74 and r80).


3.2 Eight instances
-------------------

A chip with eight PON ports places eight instances of the same abstract, all
in orientation R0, so that every instance has the same pin sides, supply
straps and timing. The rules below follow from the abstract.

* The abstract blocks M1 to M7 over the whole die, and M8 and M9 carry the
  block's supply straps, so no chip signal crosses an instance.
* The south edge has no pins. A neighbour may abut it with its own cells or
  with the north side of a channel.
* The west, east and north edges have pins. Each needs a routing channel
  for its wires to the traffic manager, the FEC encoder and the APB, clock,
  reset and scan nets. The east row takes 68 wires at a 1.488 um pitch,
  the west row 89 wires between y = 90.7 um and y = 109.6 um, and the north
  row 104 wires on M5.
* The supply straps of section 4 repeat every 10 um in x and y from the
  block's origin. An instance origin on the chip's 10 um strap grid lets the
  chip's M8 and M9 straps continue into every instance at the same
  positions.

Placed side by side in one row, the instances stand at an x pitch of a
multiple of 10 um that leaves a channel for the east pins of one instance
and the west pins of the next, for example 170 um for a 20 um channel, and
the traffic manager and FEC encoders sit north or south of the row. Placed
in a column, the north pins of each instance face the pinless south edge of
the next, and one channel above each instance, for example a y pitch of
220 um, takes its north pins. The block's sign-off does not cover the
channel widths, which the chip's global route must confirm.


4 Supply
========

The block has one supply net, VDD, and one ground net, VSS. Both come out as
straps on M8 and M9, which are the supply pins of the abstract and the
landing points of the chip grid. The straps are listed below, from the
abstract that ``make handoff`` writes from run r80's layout. They are
release 2.1's straps, unchanged. Positions are lower left edges.

.. list-table::
   :header-rows: 1
   :widths: 8 12 10 35 35

   * - Layer
     - Direction
     - Width
     - VDD
     - VSS
   * - M9
     - vertical, y 2.151 to 193.869 um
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
3%. The share and the block's own figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Quantity
     - Value
     - Run
   * - IR-drop limit of the block, each rail
     - 3% of VDD
     - limit
   * - block's own static drop, fed over all its M9 straps, worst rail (VDD)
     - 1.04%
     - r80
   * - share of the chip's drop limit left for the chip's grid
     - chip limit less 3%
     - limit
   * - power at the workload, TT
     - 56.18 mW
     - r80

The drop on VSS is 0.99% (run r80). Both rails drop most at the south edge
of the core, VDD at a hold buffer in the channel between queue memory banks
1 and 4 (x = 68.4 um) and VSS at a cell in the channel between banks 0 and
3 (x = 32.9 um).

The power is that of the sign-off command's power check at TT, with the
activity of the bench's workload run on the final netlist, memories at
4 mW for each 256x128 macro and 0.8 mW for each 256x32 macro. Release 2.5
has a sign-off goal of at most 58.0 mW. Because the register clocks are
gated, the flip-flop and clock power follow how often the registers load,
so traffic that loads them more often than the workload draws more than
this figure. The 50 spare flip-flops are clocked at their clocks' full
rate, although their D pins are tied.


5 Clocks
========

The chip provides the three clocks listed below. clk_div2 and clk_div4 are
made inside the block from clk_core by clock gates, and are defined as
generated clocks at the gates' outputs, as listed in the second table with
the gate cells of run r80's layout.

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

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Clock
     - Defined at
     - Edges of clk_core
   * - clk_div2
     - u_clock_reset.u_gate_div2.u_icg/GCLK (ICGx3_ASAP7_75t_L)
     - 1, 2, 5: every second rising edge
   * - clk_div4
     - u_clock_reset.u_gate_div4.u_icg/GCLK (ICGx5_ASAP7_75t_L)
     - 1, 2, 9: every fourth rising edge

The block adds about 293 ps of insertion delay at SS from its clock port to
the latest sink of the synchronous clocks, queue memory bank 4 on clk_core,
and 263.9 ps to 270.8 ps to their mean register. The figures are listed
below, from ``make clock-report`` on release 2.5's routed layout, one mode
and corner a session, with parasitics extracted from the routed wires (run
r80's layout). The latest sink is taken over the registers and the memories of
each clock, and the registers behind the inferred clock gates of section 5.1
are counted with the others.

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
     - 1906
     - 270.8
     - 292.7
     - 198.5
     - 218.3
     - 158.0
     - 176.8
   * - clk_div2
     - 3904
     - 263.9
     - 271.3
     - 193.6
     - 199.3
     - 154.2
     - 158.9
   * - clk_div4
     - 4002
     - 265.9
     - 274.8
     - 196.3
     - 203.6
     - 157.1
     - 164.2
   * - pclk
     - 84
     - 282.4
     - 285.2
     - 195.1
     - 197.3
     - 147.0
     - 148.9

At SS the memory clock pins are clocked between 22.6 ps before and 21.9 ps
after the mean register of their clock. Queue memory banks 0 and 3 are the
two clocked before it. The skew within clk_core is 53.4 ps at SS with the
memories and 49.0 ps without them, and that within clk_div4 17.1 ps with
and without them, against 80 ps. The 67 east port registers are clocked
ahead of the clk_core mean, the latest by 24.0, 15.6 and 10.8 ps and the
earliest by 31.5, 23.6 and 19.3 ps at SS, TT and FF.

In shift mode scan_clk passes both root muxes and the inferred clock gates,
and reaches all 9,896 registers and 9 memories. Its figures are listed
below, from the same report (run r80's layout). Skew is held to 80 ps. The
tree behind the pclk root mux holds 84 registers, and the tree behind the
core root mux holds the others and the memories. The mean arrival behind the
pclk root mux lies 25.7 ps after that behind the core root mux at SS and
5.4 ps before it at FF, and the latest sink at SS lies behind the pclk root
mux.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - scan_clk, shift mode
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - insertion, latest sink
     - 313.3
     - 228.9
     - 182.8
   * - insertion, earliest sink
     - 258.0
     - 185.5
     - 144.8
   * - mean register arrival
     - 285.0
     - 206.2
     - 162.1
   * - skew, registers and memories
     - 55.2
     - 43.4
     - 38.1

The timing models carry the shortest and longest clock tree paths of clk_core
and pclk, so that the chip's tree builder can balance its own registers
against those of the block.


5.1 Register clock gates
------------------------

Synthesis turns the load enables of the registers into 760 integrated clock
gates of the kit, without a change of the RTL (ds_mapper Specification,
section 2.4), and 7,148 registers of the layout lie behind them (``make
gating-table`` on the power table of run r80). A gate
passes its clock only in the cycles in which its registers load. The
synchronous resets are terms of the enables, so the gates open in reset and
the reset sequence of section 7 is unchanged. The divider gates of section 5
are not touched. The inferred gates of the three core clocks lie behind
them, and those of pclk behind the pclk root mux.

The clock tree builder hangs each gate on its tree in place of a leaf
buffer, near the middle of its registers. In release 2.3's layout a gate
clocked up to 12 registers, 10 at the median, and in its hand-off netlist
747 of the 748 gates drove their registers directly, while clockgate$_7
drove its registers through leaf buffers of its own (run r69). These
figures were not measured again on the layouts of releases 2.4 and 2.5.
Synthesis maps every gate to ICGx2 RVT, and the layout resizes them, so the
hand-off netlist of run r80's layout holds the 760 gates as 14 kit cells
from ICGx1 to ICGx8DC, 738 of them LVT and 22 RVT. The gates are listed by clock
below, as measured on release 2.1's layout (run r54). The arrivals at their
clock pins were read in a timing session of the clock report's kind, with
the parasitics of ``make gating-report``, and no make target reports them.
They were not measured again on the layouts of releases 2.2 to 2.5.
Releases 2.2 to 2.5 add the 50 spare flip-flops to the registers without a
gate: 20 on clk_core, 12 on clk_div2, 15 on clk_div4 and 3 on pclk
(flow/spare_sites.tsv).

.. list-table::
   :header-rows: 1
   :widths: 16 12 20 20 32

   * - Clock
     - Gates
     - Registers behind a gate
     - Registers without a gate
     - Arrival at the gates' clock pins, SS (ps)
   * - clk_core
     - 143
     - 1,591
     - 288
     - 186.7 to 238.4
   * - clk_div2
     - 240
     - 1,852
     - 2,039
     - 216.3 to 226.2
   * - clk_div4
     - 361
     - 3,594
     - 292
     - 213.1 to 228.1
   * - pclk
     - 3
     - 34
     - 41
     - 252.6 to 252.7

On release 2.1's layout a gate added 19.6 ps to 40.7 ps at SS between its
clock pin and its registers, and the mean arrival of the gated registers of
each clock lay within 1.7 ps of the mean register arrival at SS (run r54).
The registers behind the gates arrive with the others, and the insertion
and skew figures of section 5 include them.

The test enable of every gate is scan_en, through the scan_en buffer tree,
so in shift mode every gate passes scan_clk (section 8).

The hand-off views already hold the gates. Both netlists and ds_mapper.spef
contain them, the timing models are written from the layout with them, and
the handed-over constraints need no line for them in functional mode. The
shift files leave their test enables free (section 2.2). A chip that times
the block flat in shift mode must do the same, or use a timer that passes a
clock through a gate whose test enable is held at 1 (section 6).

The timer checks the enable pin of every gate against its clock pin, for
setup and hold. ``make gating-report`` times these checks on the routed
layout, one functional session a corner, and fails on a gate without both
checks or on a slack below 0 ps. Every one of the 760 gates has both checks
at SS, TT and FF, and the worst slacks are listed below (``make
gating-report`` on run r80's layout).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Clock gating check
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - setup, worst gate
     - +291.9
     - +493.6
     - +603.9
   * - hold, worst gate
     - +96.3
     - +65.8
     - +46.2

The worst setup check at SS is that of clockgate$_18, enabled from
u_ingress.read_pointer[0]. On run r68's layout, a layout of release 2.3's
work, the worst hold check at SS was that of clockgate$_747, a gate on pclk,
on a path from the psel port. The APB input budget of section 6 therefore
holds at these gates as at the registers.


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

The port budgets are listed below, from the ds_mapper Specification, section
8.1. Each is the share of the period that the block takes inside its edge.
They count from the mean clock arrival at the block's registers, not from
the clock port. The chip's registers that talk to the block must therefore
be clocked at that mean arrival, and the chip's paths to and from the block
get what remains of each period.

.. list-table::
   :header-rows: 1
   :widths: 10 34 14 14 28

   * - Edge
     - Ports
     - Input delay
     - Output delay
     - Clock
   * - east
     - fec_*
     - 612 ps
     - 612 ps
     - clk_core (65% of 941 ps)
   * - west
     - s_axis_*, credit_*
     - 424 ps
     - 424 ps
     - clk_core
   * - north
     - APB
     - 5 ns
     - 5 ns
     - pclk
   * - north
     - scan ports, shift mode
     - 5 ns
     - 5 ns
     - scan_clk

The mean arrivals from which sign-off counts the budgets are listed below
(run r80). The handed-over SDC resolves each budget against the register
closest to them (section 2.2).

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Clock
     - Mode
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - clk_core
     - func
     - 271.6
     - 199.1
     - 158.6
   * - clk_div2
     - func
     - 264.9
     - 194.1
     - 154.6
   * - clk_div4
     - func
     - 267.2
     - 197.1
     - 157.7
   * - pclk
     - func
     - 281.2
     - 194.2
     - 146.4
   * - scan_clk
     - shift
     - 284.5
     - 206.0
     - 162.1

The block is timed with BUFx2_ASAP7_75t_R driving each input and 5 fF on
each output, at every port.

The traffic manager returns beats against the credits on credit_valid. For
one destination with 64-byte frames the block runs at full rate for a
credit-to-beat delay of at most 13 core cycles, from the cycle in which
credit_valid returns a credit to the cycle in which the beat that uses it is
presented (ds_mapper Interface, section 3.2). At 14 cycles it fills 99.32%
of that destination's allocation. Both figures are release 2.3's (run r67,
on release 2.3's RTL) and were not measured again on releases 2.4 and 2.5.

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
  at 1 in shift mode. In shift mode a timer that passes no clock through a
  gate whose test enable is held at 1, as OpenSTA, needs scan_en held at the
  test enables of the scan flops rather than at its port, as the shift files
  do (section 2.2). Held at the port, it stops scan_clk at the 760 inferred
  gates.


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

The release of rst_n is counted in rising clk_core edges from edge 0, the
first at which rst_n is sampled high. Its sequence is listed below, as the
ds_mapper Interface, section 8, states it and the reset_core and rst_window
bench runs check it.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Event
     - Edge
     - Ports
   * - phase counter released, clk_div2 and clk_div4 start
     - 1
     -
   * - clk_div4 domain released
     - 5
     -
   * - clk_div2 domain released
     - 9
     -
   * - clk_core domain released
     - 11
     -
   * - s_axis_tready first high, fec_frame_sync taken from then on
     - 12
     - s_axis_tready, fec_frame_sync
   * - APB accesses performed
     - eighth pclk edge after edge 5, tenth after an rst_n pulse shorter
       than 30 ns or one during which clk_core was stopped
     - pready, pslverr

An access whose first cycle with PENABLE high ends at one of the first five
rising pclk edges after edge 5, or earlier, is refused with PSLVERR. At the
edges between the fifth and the first performed one, the outcome depends on
the phase of pclk against clk_core and, after a short pulse, on its width.
With clk_core stopped during rst_n, the exchange with the clk_div4 side
starts only when clk_core runs again. A release of rst_n close to an edge can resolve one edge later in the first synchronizer,
which moves every row by one edge. presetn releases the APB side two rising
pclk edges after it rises and leaves the other domains running. After
presetn, PREADY stays low until the rejoin exchange with the clk_div4 side
is over (ds_mapper Interface, section 7).

While scan_mode is 1 the synchronized resets are held inactive, so neither
reset disturbs a shift. What each reset does at the ports is given in the
ds_mapper Interface, section 8.


8 Scan
======

The block has eight scan chains, each from scan_in[k] to scan_out[k] for k
from 0 to 7. They shift on scan_clk with scan_mode and scan_en at 1. Outside
the block, half a scan_clk period is left for each scan port (ds_mapper
Specification, section 8.1). scan_en enters through a port buffer of its own
and drives a buffer tree inside the block, so the chip drives it as one pin,
whose load is given in the timing models (1.45 fF at TT, run r80's layout).
It also drives the test enable of each of the 760 clock gates that synthesis
infers, and the shift files time it there with the budget of the scan inputs
(section 2.2).

The scan flops have an inverting output only, so every stage inverts the
shifted bit. A chain with an odd number of stages gives at scan_out the
complement of what entered at scan_in, and a chain with an even number gives
the same value. The stitch stage records the length of each chain in
build/scan_stitch/chains.txt. The lengths in release 2.5's layout are
listed below, as ``make scan-shift`` found them on run r80's layout. The
eight chains hold 9,886 scan flops, the 50 spare flip-flops among them, in
an order that the stitch stage takes from the placement, so the chip's scan
patterns must be generated from release 2.5's netlist (section 16).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Stages
     - scan_out against scan_in
   * - 0, 4
     - 1235
     - inverted
   * - 1, 2, 3, 5, 6, 7
     - 1236
     - same polarity

Against release 2.4, chains 2 and 5 no longer invert and chain 4 now does.
``make scan-shift`` shifts a pattern through every chain of the final
netlist in the simulator and checks each length against chains.txt.


9 Sign-off status
=================

Release 2.5 is the current design. Its sign-off rests on the three runs
below.

* The whole sign-off run on its layout, with ``--record`` on a build of
  commit 5d0843c, ended SIGNOFF PASS with 28 checks passed, and frozen,
  antenna, rebuilt, levels, faults and record not applicable (run r80).
  Its record and the base layout hash of the metal-only stage (final DEF
  with SHA-256 5d82190c...) were committed ahead of the release commit.
* ``make signoff`` from a clean checkout of the release commit rebuilds the
  layout and the hand-off views, reads the views back, proves the hand-off
  netlist equal to the RTL, runs the project's own checks, the metal
  rehearsal and the sign-off command, and judges the record (run r81). It
  ended SIGNOFF PASS, with the rebuilt final DEF at the recorded hash, and
  50 of its 51 own steps passed. The held-entry simulation failed on
  scenarios that the direct restart of a cut walk no longer reaches; its
  only0 scenario stays a listed miss of the project (README).
* ``signoff run --release`` on that build ended SIGNOFF PASS with 29 checks
  passed and the lock judged (run r82).

These notes take no other figure from runs r81 and r82.

The four goals of release 2.5 hold (run r80). They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Goal
     - Limit
     - Release 2.5
     - Release 2.4
   * - die area
     - at most 29,410 um2
     - 29,405 um2
     - 29,405 um2
   * - power at the workload, TT
     - at most 58.0 mW
     - 56.18 mW
     - 56.20 mW
   * - fill of allocated words in the bench (alloc_fill_pct)
     - at least 100%
     - 100%
     - 100%
   * - longest time from fec_frame_sync to the frame-start word in the
       bench
     - at most 40 core cycles
     - 40 core cycles
     - 40 core cycles

The frame-start goal is measured in the runs whose walks end. The
cut_walks and cut_restart runs cut every walk, and the ds_mapper Interface,
section 4.4, gives no bound for those frames (section 16).

Release 2.4 (commit 1f037c4) stays signed off. Its whole sign-off run with
``--record`` at commit 49046e7 ended SIGNOFF PASS with 28 checks passed
(run r74), ``make signoff`` from a clean checkout of its release commit
ended SIGNOFF PASS with 28 checks passed and all 47 own steps passed (run
r75), and the release run on that build ended SIGNOFF PASS with 29 checks
passed (run r76). Its goal figures in the table above are those of run r74.
Section 16 lists what release 2.5 changed against it.

Release 2.3 (commit bbb6bd5) stays signed off. Its whole sign-off run with
``--record`` at commit 7cdd894 ended SIGNOFF PASS with 28 checks passed
(run r69), ``make signoff`` from a clean checkout of its release commit
ended SIGNOFF PASS with 29 checks passed and all 44 own steps passed (run
r70), and the release run on that build ended SIGNOFF PASS with 29 checks
passed (run r71). Section 15 lists what release 2.4 changed against it.

Release 2.2 (commit 98a683a) stays signed off. Its whole sign-off run with
``--record`` ends SIGNOFF PASS (run r59), as do ``make signoff`` from a clean
checkout of its release commit (run r60) and the release run on that build
(run r61). Section 14 lists what release 2.3 changed against it.

Release 2.1 (commit 0871f37) stays signed off. Its whole sign-off run with
``--record`` ends SIGNOFF PASS (run r54), as do ``make signoff`` from a clean
checkout of its release commit (run r56) and the release run on that build
(run r57). Section 13 lists what release 2.2 changed against it.

Release 2.0 (commit 77fe028) stays signed off. Its whole sign-off run with
``--record`` ends SIGNOFF PASS (run r48), as do ``make signoff`` from a clean
checkout of its release commit (run r49) and the release run on that build
(run r50). Section 12 lists what release 2.1 changed against it.

Release 1.1 (commit c6be7c3) stays signed off. Its sign-off run from a clean
checkout ends SIGNOFF PASS (run r26), as does the release run on the same
build (run r27). Release 1.2 was never signed off (section 10). The status
of each release and the project's open items are given in the ds_mapper
README.

No check of the project compares the timing models with the layout, so the
chip should also be timed once flat, with ds_mapper.v and ds_mapper.spef in
place of the models.

The memories are the kit's abstracts and have no drawn layout, so the GDS
holds each as an empty cell with its name and placement. The chip's GDS
merge must put the memories' own layouts into these cells.


10 Release 1.2
==============

Release 1.2 changed the scheduler by an ECO on the routed layout of release
1.1 and kept release 1.1's outline, pins and supply straps. Its sign-off run
ended SIGNOFF OPEN on the mutants bar (run r35), so it was never signed off.
Release 2.0 replaces it. The scheduler rules of the ECO are carried in the
RTL (ds_mapper Specification, sections 10.10 to 10.12), and the block is
synthesized and laid out again in the taller outline of release 2.0
(section 11).

The ECO, its scripts and its sign-off configuration are no longer in the
tree, so release 1.2's views are built from commit 174224a. In a clean
checkout of that commit, ``make eco-handoff`` builds release 1.1's routed
layout, checks that its DEF is the one of run r26 (SHA-256 05446f81...),
lays the ECO on it and writes the views of section 2 into
build/eco/handoff/, read back as in section 2.3. The changes that a chip
sees against release 1.1 are listed below, from run r33.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.2
     - Release 1.1
   * - Outline, pins, pin order, supply straps
     - unchanged (frozen check)
     - 150.012 um by 196.830 um, east pins 1.488 um apart
   * - Netlist
     - 794 registers more in the scheduler, on clock leaves of their own,
       48,857 placed instances without fill
     - 44,714
   * - Scan chains
     - eight chains of 1,215 or 1,216 flops, same ports
     - eight chains of 1,115 or 1,116 flops
   * - clk_div4 latest insertion, SS/TT/FF
     - 281.6 / 207.0 / 164.7 ps
     - 274.7 / 203.6 / 163.0 ps
   * - clk_div4 mean register arrival, SS/TT/FF
     - 272.1 / 200.0 / 159.0 ps
     - 266.5 / 196.3 / 156.1 ps
   * - clk_core and pclk insertion
     - within 0.2 ps of release 1.1
     - 281.6 ps and 280.6 ps, SS
   * - Read-back worst setup and hold
     - 86.8 ps (SS), 14.2 ps (FF)
     - within 4 ps of the sign-off (run r26)
   * - Power at the workload, TT
     - 60.2 mW
     - 59.8 mW
   * - Static IR drop
     - 1.08 %
     - 1.08 %

The credit pins of releases 2.0 and 2.1 behave as in release 1.1, except which
credit carries a frame slot, which the ds_mapper Interface, section 3.2,
leaves open and bounds for a frame that is sent while still open. A traffic
manager that counts slots needs no change.


11 Changes against release 1.1
==============================

Release 2.0 keeps release 1.1's ports, pin edges and layers, east pin order
and supply grid, in an outline 7.02 um taller. The changes that a chip sees
are listed below. Release 1.1's figures come from its layout of run r26
(final DEF with SHA-256 05446f81...), rebuilt at commit 174224a with its
hand-off views, and release 2.0's from the layout of run r48, unless a row
names another run.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 1.1
     - Release 2.0
   * - die
     - 150.012 um by 196.830 um (29,527 um2)
     - 150.012 um by 203.850 um (30,580 um2)
   * - core
     - 145.692 um by 192.510 um (28,047 um2)
     - 145.692 um by 199.530 um (29,070 um2)
   * - east pins, centres
     - y = 92.412 um to 192.108 um, 1.488 um apart
     - y = 92.940 um to 199.068 um, 1.584 um apart
   * - east pin order
     - fec_data[63] at the north end to fec_frame_sync
     - unchanged
   * - west pins, centres
     - y = 90.732 um to 136.620 um
     - y = 90.732 um to 154.572 um, 88 of 89 moved
   * - north pins
     - y = 196.788 um
     - y = 203.808 um, 80 of 104 moved in x
   * - scan chains
     - chain 0 of 1,115 flops, chains 1 to 7 of 1,116
     - chains 0 to 6 of 1,215 flops, chain 7 of 1,216
   * - chains inverting at scan_out
     - chain 0
     - chains 0 to 6
   * - power at the workload, TT
     - 59.8 mW (run r26)
     - 60.63 mW
   * - of it in the memories
     - 49.20 mW, 82% (run r46)
     - 49.28 mW, 81%
   * - static IR drop, worst rail
     - 1.08% (run r26)
     - 0.99%
   * - M8 supply straps
     - 19 VDD, 19 VSS
     - 20 VDD, 20 VSS
   * - M9 supply straps
     - 14 VDD, 15 VSS, y = 2.151 um to 194.679 um
     - 14 VDD, 15 VSS, y = 2.151 um to 201.699 um
   * - abstract
     - 150.012 um by 196.830 um, 263 pins, obstructions on M1 to M7
     - 150.012 um by 203.850 um, 263 pins, obstructions on M1 to M7
   * - hand-off netlist
     - 40,555 cells, 75,849 fill, decap and tap cells more
     - 45,586 cells, 80,098 fill, decap and tap cells more (run r49)
   * - hand-off constraints
     - one SDC for each mode, two files
     - one SDC for each mode and corner, six files, gate clocks in shift
       mode
   * - read-back against sign-off
     - setup up to 3.9 ps below, hold up to 3.3 ps above, in the layout
       tool's timer (run r26)
     - equal in functional mode, shift setup at most 1.1 ps above, in
       OpenSTA (run r49)

The clock figures of both releases at SS are listed below, in ps.
Insertion runs to the latest register or memory of each clock, and skew is
taken over both. Release 1.1's insertion and skew come from ``make
clock-report`` on its rebuilt layout, which gives run r26's figures again,
and release 2.0's from run r44. The port arrival is the mean arrival from
which sign-off counts the port budgets (section 6), for release 1.1 from
the sign-off clocks item on its rebuilt layout and for release 2.0 from run
r48.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Clock
     - Insertion, 1.1
     - Insertion, 2.0
     - Skew, 1.1
     - Skew, 2.0
     - Port arrival, 1.1
     - Port arrival, 2.0
   * - clk_core
     - 281.6
     - 282.2
     - 55.8
     - 49.6
     - 267.5
     - 272.3
   * - clk_div2
     - 274.4
     - 273.3
     - 14.6
     - 11.7
     - 267.4
     - 270.1
   * - clk_div4
     - 274.7
     - 275.9
     - 12.5
     - 12.1
     - 267.7
     - 272.4
   * - pclk
     - 280.6
     - 277.8
     - 1.2
     - 0.8
     - 279.0
     - 277.1
   * - scan_clk, shift
     - not measured
     - 305.0
     - not measured
     - 53.6
     - 277.3
     - 289.7

Outline. The core keeps the width that the band of queue memories sets and
grows by 7.02 um in height for release 2.0's larger netlist (section 3.1).
The die grows by 1,053 um2. In a column of instances at a y pitch of
220 um (section 3.2), the channel above each instance narrows from 23.17 um
to 16.15 um.

Pin positions. Every pin stays on its edge and layer. The east pins are
spread evenly from the queue band to the north corner, so the taller edge
widens their pitch, and fec_data[63] moves 6.960 um north while
fec_frame_sync moves 0.528 um. The west and north pins are placed by the
layout tool's pin placer within their edges, after the netlist, and most of
them moved. On the west edge s_axis_tdata now fills y = 90.732 um to
96.780 um (release 1.1: 90.732 um to 111.564 um). s_axis_tdest,
s_axis_tkeep, s_axis_tlast and s_axis_tvalid follow up to y = 99.180 um,
up to 25.0 um further south than before, and credit_frame and credit_dest
up to 105.036 um. s_axis_tready and credit_valid stand alone at the north
end of the row, at y = 154.476 um and 154.572 um (release 1.1: 136.620 um
and 131.148 um). The north pins rise 7.02 um with the edge. Of the 80 that
also move in x, 79 move by at most 5.6 um, and clk_core moves 12.96 um west
to x = 42.156 um. scan_in, scan_en, scan_out[7:5], paddr[1:0] and ten of the
pwdata pins keep their x. The chip must take every pin position from
release 2.0's abstract.

East pin order. Both east_pins.txt files list the same 68 pins in the same
order, so the FEC encoder's pin order needs no change.

Clocks. The insertion to the latest sink changes by at most 2.8 ps (pclk)
and skew within clk_core falls by 6.2 ps. The port arrivals of the three
core clocks move 2.7 ps to 4.8 ps later, and that of pclk 1.9 ps earlier.
The chip's registers that talk to the block should follow them. The memory
clock pins lie 0.7 ps to 13.2 ps after the register mean of their clock,
against 9.2 ps before to 8.2 ps after it in release 1.1. Release 2.0's
report adds two figures that release 1.1 did not measure: the memory pins
against the registers that drive and capture them (at most 16.9 ps, queue
read data to clk_div2) and scan_clk at every sink in shift mode (section
5). scan_clk reaches the port registers 12.4 ps later than in release 1.1.

Scan chains. The eight chains keep their ports and grow by 99 or 100 flops
each, for the 794 registers that release 2.0 adds (9,731 against 8,937).
Because every stage inverts, the polarity at scan_out changes with the
lengths. In release 1.1 chain 0 inverts, and in release 2.0 chains 0 to 6
invert (section 8). The chip's scan patterns must follow release 2.0's
chain lengths.

Power. The power at the workload rises by 0.8 mW. The memories take about
the same in both releases, so the rise lies in the standard cells, which
draw 11.35 mW against 10.61 mW (run r46). The static drop stays far below
the limit of 3% on both rails.

Supply. The power grid keeps the width, pitch and offset of every layer,
which the flow configuration sets alike at commit 174224a and at release
2.0. The M9 straps stand at the same x positions and grow by 7.02 um in
length, and the taller core adds one VDD and one VSS strap on M8, at
y = 198.96 um and 196.36 um. The chip's grid lands on the same 10 um strap
grid.

Abstract. Both abstracts hold the same 263 pins with the same directions
and layers: 157 signal pins on M4, 104 on M5, and VDD and VSS on M8 and
M9. Both block M1 to M7 over the whole die. Only the size and the pin
positions differ.

Hand-off files. Release 1.1 handed over one SDC for each mode, with every
port budget resolved against one reference register for all corners.
Read in OpenSTA, its shift file left the registers behind the clock gates
unconstrained (17,307 endpoints on the files of run r11). Release 2.0 hands
over one SDC for each mode and corner, with the reference register of that
corner, and defines a clock at the output of each clock gate in shift mode
(section 2.2). Each file is read back in OpenSTA in a session of its own,
and ``make handoff`` fails on a slack more than 2.0 ps above sign-off's
(section 2.3).


12 Changes against release 2.0
==============================

Release 2.1 keeps release 2.0's RTL, ports, pin edges and layers, east pin
order and supply grid. Synthesis gates the register clocks, and the block is
laid out again in an outline 7.83 um lower. The changes that a chip sees are
listed below. Release 2.0's figures come from its layout of run r48 (final
DEF with SHA-256 e7965dac...) and the hand-off views built from it, and
release 2.1's from the layout of run r54 (final DEF with SHA-256
306209b7...) and its hand-off views, unless a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 2.0
     - Release 2.1
   * - die
     - 150.012 um by 203.850 um (30,580 um2)
     - 150.012 um by 196.020 um (29,405 um2)
   * - core
     - 145.692 um by 199.530 um (29,070 um2)
     - 145.692 um by 191.700 um (27,929 um2)
   * - east pins, centres
     - y = 92.940 um to 199.068 um, 1.584 um apart
     - y = 91.596 um to 191.292 um, 1.488 um apart
   * - east pin order
     - fec_data[63] at the north end to fec_frame_sync
     - unchanged
   * - west pins, centres
     - y = 90.732 um to 154.572 um
     - y = 90.732 um to 109.644 um, 63 of 89 moved
   * - north pins
     - y = 203.808 um
     - y = 195.978 um, 82 of 104 moved in x
   * - register clock gates
     - none
     - 747 inferred gates in the clock trees, 7,071 registers behind them
   * - clock-tree buffers
     - 495
     - 264
   * - scan chains
     - chains 0 to 6 of 1,215 flops, chain 7 of 1,216
     - same lengths and polarities, flops in another order
   * - power at the workload, TT
     - 60.63 mW
     - 56.17 mW
   * - of it in the memories
     - 49.28 mW, 81%
     - 49.30 mW, 88%
   * - static IR drop, worst rail
     - 0.99% (VSS)
     - 1.05% (VSS)
   * - M8 supply straps
     - 20 VDD, 20 VSS
     - 19 VDD, 19 VSS
   * - M9 supply straps
     - 14 VDD, 15 VSS, y = 2.151 um to 201.699 um
     - 14 VDD, 15 VSS, y = 2.151 um to 193.869 um
   * - abstract
     - 150.012 um by 203.850 um, 263 pins, obstructions on M1 to M7
     - 150.012 um by 196.020 um, 263 pins, obstructions on M1 to M7
   * - hand-off netlist
     - 45,586 cells, 80,098 fill, decap and tap cells more
     - 36,274 cells, 71,555 fill, decap and tap cells more
   * - hand-off constraints
     - six files, gate clocks in shift mode, scan_en held at its port
     - six files, gate clocks in shift mode, scan_en held at the 9,721
       scan flops, inferred gates free
   * - read-back against sign-off
     - equal in functional mode, shift setup at most 1.1 ps above (run
       r49)
     - equal in functional mode, shift hold at most 0.9 ps above, shift
       setup below sign-off on the gating checks of scan_en

The clock figures of both releases at SS are listed below, in ps.
Insertion runs to the latest register or memory of each clock, and skew is
taken over both. They come from ``make clock-report`` on each routed layout,
for release 2.0 in run r44 and for release 2.1 on run r54's layout. The port
arrival is the mean arrival from which sign-off counts the port budgets
(section 6), from runs r48 and r54.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Clock
     - Insertion, 2.0
     - Insertion, 2.1
     - Skew, 2.0
     - Skew, 2.1
     - Port arrival, 2.0
     - Port arrival, 2.1
   * - clk_core
     - 282.2
     - 276.6
     - 49.6
     - 52.9
     - 272.3
     - 255.6
   * - clk_div2
     - 273.3
     - 262.3
     - 11.7
     - 16.1
     - 270.1
     - 255.4
   * - clk_div4
     - 275.9
     - 266.6
     - 12.1
     - 19.8
     - 272.4
     - 255.8
   * - pclk
     - 277.8
     - 282.6
     - 0.8
     - 4.3
     - 277.1
     - 280.6
   * - scan_clk, shift
     - 305.0
     - 328.9
     - 53.6
     - 64.0
     - 289.7
     - 298.8

Outline. The core keeps the width that the band of queue memories sets and
is 7.83 um lower, because the gated netlist has 5,318.4 um2 of cells against
5,907.6 um2 (section 3.1). The die shrinks by 1,175 um2. In a column of
instances at a y pitch of 220 um (section 3.2), the channel above each
instance widens from 16.15 um to 23.98 um.

Pin positions. Every pin stays on its edge and layer. The east pins are
spread evenly from the queue band to the north corner, so the lower edge
narrows their pitch to 1.488 um, that of release 1.1. fec_data[63] moves
7.776 um south and fec_frame_sync 1.344 um south. The west and north pins
are placed by the layout tool's pin placer within their edges, after the
netlist. On the west edge s_axis_tdata keeps y = 90.732 um to 96.780 um, with
46 of its 64 pins moved by at most 3.84 um, and s_axis_tdest, s_axis_tkeep,
s_axis_tlast and s_axis_tvalid follow up to y = 98.412 um. s_axis_tready and
credit_valid no longer stand alone at the north end of the row.
s_axis_tready moves 56.160 um south to y = 98.316 um, and credit_valid
45.696 um south to y = 108.876 um, among credit_frame and credit_dest, which
move up to 4.9 um north to y = 107.052 um to 109.644 um. The north pins fall
7.83 um with the edge. Of the 82 that also move in x, 73 move by at most
2.4 um. clk_core moves 10.464 um east to x = 52.620 um, next to pclk and
scan_clk, and scan_out[7:0] move 24.4 um to 40.4 um east, to x = 64.620 um
to 65.196 um and scan_out[7] to x = 79.596 um. scan_in, scan_en, psel,
paddr[1:0], prdata[6] and nine of the pwdata pins keep their x. The chip
must take every pin position from release 2.1's abstract.

East pin order. Both east_pins.txt files list the same 68 pins in the same
order, so the FEC encoder's pin order needs no change.

Clocks. The 747 inferred gates stand in the clock trees in place of leaf
buffers (section 5.1), and the trees hold 264 clock buffers against 495
(``make gating-table``, run r54). At SS the three core clocks reach their mean
register 12.3 ps to 16.0 ps earlier, and their port arrivals move 14.7 ps to
16.7 ps earlier, that of pclk 3.5 ps later and that of scan_clk 9.1 ps later.
The chip's registers that talk to the block should follow them. Insertion to
the latest sink falls by 5.6 ps to 11.0 ps on the three core clocks and rises
by 4.8 ps on pclk, and skew within each clock rises by 3.3 ps to 7.7 ps,
within 80 ps. The memory clock pins lie 10.9 ps to 23.5 ps after the register
mean of their clock, against 0.7 ps to 13.2 ps, and the memory pins differ
from the registers that drive and capture them by at most 25.3 ps (queue read
data to clk_div2), against 16.9 ps. In shift mode scan_clk passes the inferred
gates, and its insertion rises by 23.9 ps and its skew by 10.4 ps.

Scan chains. The eight chains keep their ports, lengths and polarities, so
chains 0 to 6 still invert at scan_out (section 8). The stitch stage orders
the flops by their new placement. Of the 9,721 scan flops, 5,973 stay in
the same chain and 35 keep their position in it, as the hand-off netlists
of both layouts show. The chip's scan patterns must be generated again from
release 2.1's netlist.

Power. The power at the workload falls by 4.460 mW. Its classes are listed
below, from ``make gating-table`` with the power table of run r54, beside
the power check on run r48's layout, in mW at TT. The power table holds the
memories' Liberty power, and the sign-off figure adds the power that the
configuration states for them.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - Release 2.0
     - Release 2.1
     - Change
   * - memories, Liberty
     - 22.882
     - 22.900
     - +0.018
   * - memories, stated power
     - 26.400
     - 26.400
     - 0
   * - flip-flops
     - 6.607
     - 3.022
     - -3.584
   * - clock-tree buffers
     - 2.900
     - 1.894
     - -1.006
   * - clock gates, inferred
     - 0
     - 0.350
     - +0.350
   * - clock gates, divider
     - 0.008
     - 0.007
     - -0.001
   * - other logic
     - 1.831
     - 1.594
     - -0.237
   * - total
     - 60.627
     - 56.167
     - -4.460

The flip-flops draw less because their clocks stop while they hold, and the
clock-tree buffers because fewer of them drive the leaves. The other logic
loses the enable multiplexers. The memories take about the same in both
releases, so their share rises from 81% to 88%. The goal of release 2.1, at
most 58.0 mW, holds.

Supply. The power grid keeps the width, pitch and offset of every layer, which
the flow configuration sets alike at commit 77fe028 and at commit 4ed1fd5. The
M9 straps stand at the same x positions and are 7.83 um shorter. The lower
core loses the top strap of each net on M8, at y = 198.96 um (VDD) and 196.36
um (VSS), so 19 of each remain. The straps of both releases are counted in
their abstracts in the same way, one shape a strap. The chip's grid lands on
the same 10 um strap grid. The static drop rises to 1.05% on VSS and 0.97% on
VDD, against 0.99% and 0.89% in release 2.0, far below the limit of 3%.

Abstract. Both abstracts hold the same 263 pins with the same directions
and layers: 157 signal pins on M4, 104 on M5, and VDD and VSS on M8 and M9.
Both block M1 to M7 over the whole die. Only the size and the pin positions
differ.

Hand-off files. ds_mapper.v holds 36,274 instances of kit cells and macros
against 45,586, the 747 inferred gates among them, and ds_mapper_pg.v
71,555 fill, decap and tap cells more against 80,098. The timing models give
scan_en a load of 10.95 fF at TT against 6.50 fF, because it also drives the
gates' test enables. The six constraint files keep their form. In shift mode
they hold scan_en at 1 at the test enables of the 9,721 scan flops instead
of at its port, leave the test enables of the inferred gates free, and give
scan_en the input delays of scan_in[0], so that it is timed at each gate
(section 2.2). Release 2.0's shift files, read with release 2.1's netlist in
OpenSTA, would leave the registers behind the inferred gates without a
clock.

Read-back against sign-off. In functional mode the read-back equals the
sign-off in both releases. In shift mode the hold slack lies between 0.9 ps
above and 4.1 ps below the sign-off, against 0.2 ps above and 3.3 ps below
in release 2.0. The shift setup slack lies 48.5 ps to 112.0 ps below the
sign-off, where release 2.0's lay up to 1.1 ps above it, because the
read-back's worst shift setup check is now the clock gating check of scan_en
at an inferred gate, which sign-off does not make (section 2.3).


13 Changes against release 2.1
==============================

Release 2.2 keeps release 2.1's function, ports, outline, pins, east pin
order and supply grid. It adds the ID register, 25 groups of spare cells and
the metal-revision ties, and is laid out again with every pin fixed at its
release 2.1 position. The changes that a chip sees are listed below.
Release 2.1's figures come from its layout of run r54 (final DEF with
SHA-256 306209b7...) and the hand-off views built from it, and release
2.2's from the layout of run r59 (final DEF with SHA-256 ea7b43a8...) and
its hand-off views, unless a row names another source.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 2.1
     - Release 2.2
   * - die
     - 150.012 um by 196.020 um (29,405 um2)
     - unchanged
   * - core
     - 145.692 um by 191.700 um (27,929 um2)
     - unchanged
   * - pins
     - 263 pins, 157 signal pins on M4, 104 on M5, VDD and VSS on M8 and M9
     - unchanged, every pin at release 2.1's layer, shape and position
       (``make pin-check``)
   * - abstract
     - 150.012 um by 196.020 um, 263 pins, obstructions on M1 to M7
     - the same ds_mapper.lef, byte for byte
   * - east pin order
     - fec_data[63] at the north end to fec_frame_sync, 1.488 um apart
     - unchanged, the same east_pins.txt
   * - register at 0x018
     - none, an access ends with PSLVERR
     - ID, read-only, 0x5D4D4010 in the base (ds_mapper Interface, section
       6.4)
   * - spare cells
     - none
     - 25 groups of 31 kit cells, 775 cells, each group fixed at its site
       from release 2.1's layout (flow/spare_sites.tsv), 73.3 um2 or 1.14%
       of the standard-cell area (``make spare-report``)
   * - metal-revision ties
     - none
     - four TIEHIx1 and TIELOx1 pairs, one for each bit of the metal
       revision, fixed within 0.41 um of their loads (``make
       spare-report``)
   * - placed instances without fill
     - 40,421
     - 41,957 (``make count``)
   * - registers
     - 9,731
     - 9,781, the 50 spare flip-flops on the clock trees
   * - scan chains
     - chains 0 to 6 of 1,215 flops, chain 7 of 1,216
     - chains 0, 1, 3, 4 and 6 of 1,221 flops, chains 2, 5 and 7 of 1,222
   * - chains inverting at scan_out
     - chains 0 to 6
     - chains 0, 1, 3, 4 and 6
   * - clock-tree buffers
     - 264
     - 326 (``make gating-table`` on the power table of run r59)
   * - power at the workload, TT
     - 56.167 mW
     - 56.420 mW
   * - static IR drop, worst rail
     - 1.05% (VSS)
     - 1.15% (VSS)
   * - scan_en load in the timing models, TT
     - 10.95 fF
     - 1.44 fF, behind a port buffer of its own
   * - hand-off netlist
     - 36,274 cells, 71,555 fill, decap and tap cells more
     - 37,810 cells, 74,670 fill, decap and tap cells more
   * - hand-off constraints
     - six files, scan_en held at the 9,721 scan flops
     - six files, scan_en held at the 9,771 scan flops
   * - read-back against sign-off
     - equal in functional mode, shift hold at most 0.9 ps above, shift
       setup 48.5 ps to 112.0 ps below
     - equal in functional mode, shift hold 1.0 ps to 4.4 ps below, shift
       setup 110.2 ps to 265.6 ps below

The clock figures of both releases at SS are listed below, in ps.
Insertion runs to the latest register or memory of each clock, and skew is
taken over both. They come from ``make clock-report`` on the routed layouts
of runs r54 and r59. The port arrival is the mean arrival from which sign-off
counts the port budgets (section 6), from runs r54 and r59.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Clock
     - Insertion, 2.1
     - Insertion, 2.2
     - Skew, 2.1
     - Skew, 2.2
     - Port arrival, 2.1
     - Port arrival, 2.2
   * - clk_core
     - 276.6
     - 302.3
     - 52.9
     - 49.3
     - 255.6
     - 280.9
   * - clk_div2
     - 262.3
     - 285.8
     - 16.1
     - 18.8
     - 255.4
     - 279.8
   * - clk_div4
     - 266.6
     - 290.0
     - 19.8
     - 20.7
     - 255.8
     - 280.2
   * - pclk
     - 282.6
     - 287.4
     - 4.3
     - 4.2
     - 280.6
     - 284.3
   * - scan_clk, shift
     - 328.9
     - 329.7
     - 64.0
     - 49.3
     - 298.8
     - 306.2

Pins and abstract. ``make pin-check`` compares the name, direction, layer,
shape and position of every pin of the hand-off abstract, and its size, with
the pin table of release 2.1's layout, and the die and core of the final
DEF with the table's outline. On run r59's layout it reports all 89 west,
104 north, 68 east and 2 supply pins equal, and the abstract, die and core
the same, and passes. The chip can therefore keep release 2.1's abstract and
pin positions.

Clocks. At SS the three core clocks reach their mean register 24.1 ps to
27.5 ps later than in release 2.1, and their port arrivals move 24.4 ps to
25.3 ps later, that of pclk 3.7 ps later and that of scan_clk 7.4 ps later.
The chip's registers that talk to the block must follow them. Insertion to
the latest sink rises by 23.4 ps to 25.7 ps on the core clocks and by 4.8 ps
on pclk, within the limits of 350 ps and 420 ps. Skew within clk_core falls
to 49.3 ps, and the memory pins differ from the registers that drive and
capture them by at most 23.7 ps (queue read data to clk_div2), against
25.3 ps. In shift mode the insertion of scan_clk stays within 1 ps, and its
skew falls from 64.0 ps to 49.3 ps.

Power. The power at the workload rises by 0.253 mW. Its classes are listed
below in mW at TT, from ``make gating-table`` with the power tables of runs
r54 and r59. The rise lies in the clock-tree buffers, whose trees now also
reach the 50 spare flip-flops. The goal of at most 58.0 mW holds.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - Release 2.1
     - Release 2.2
     - Change
   * - memories, Liberty
     - 22.900
     - 22.889
     - -0.011
   * - memories, stated power
     - 26.400
     - 26.400
     - 0
   * - flip-flops
     - 3.022
     - 2.969
     - -0.053
   * - clock-tree buffers
     - 1.894
     - 2.140
     - +0.246
   * - clock gates, inferred
     - 0.350
     - 0.357
     - +0.007
   * - clock gates, divider
     - 0.007
     - 0.015
     - +0.008
   * - other logic
     - 1.594
     - 1.651
     - +0.057
   * - total
     - 56.167
     - 56.420
     - +0.253

Base layout. Release 2.2 recorded the SHA-256 of its final DEF,
ea7b43a886b042de6e6deaa48a6c373e36450b1d8ab6e76dbd54d4d43c92ea9b, as the
base of the metal-only stage, the layout that run r59 judged. Release 2.3
records its own layout in its place (section 14).

Metal-only change. A fix after tape-out moves pins of the spare cells and
the revision ties in the metal layers alone (ds_mapper Specification,
section 12.4). It is written as a change list of net, connect, disconnect
and tie changes, which ``make metal-change`` applies to the base layout in
a folder of its own. Only the touched nets are routed again, and the stage
stops on any cell or fill that differs from the base. The fix also goes into
a patched copy of the sources, with the new metal revision, and the changed
layout is signed off against the synthesis of that copy, with the base
layers, pins, pin order and outline of the final DEF frozen. The metal
rehearsal takes a tie change and a logic change with a spare flip-flop
through these steps (ds_mapper Specification, section 12.5). The abstract,
the pins and the place of every cell stay as they are, and software reads
the new metal revision in ID (ds_mapper Interface, section 6.4).

Scan patterns. The 50 spare flip-flops are scan flops in the chains, which
grow by six or seven stages each. Chains 2 and 5 now have an even number of
stages and no longer invert at scan_out, and the stitch stage orders every
chain by the new placement. The chip's scan patterns must be generated from
release 2.2's netlist.


14 Changes against release 2.2
==============================

Release 2.3 keeps release 2.2's function, ports, register map, outline, pins,
east pin order, spare sites and supply grid. It mends the APB handshake at
short resets and the frame start after a late change of the map plan, raises
the base revision in ID from 1 to 2, and is laid out again with every pin
fixed at its release 2.1 position. The changes
that a chip sees are listed below. Release 2.2's figures come from its layout
of run r59 (final DEF with SHA-256 ea7b43a8...) and the hand-off views built
from it, and release 2.3's from the layout of run r69 (final DEF with SHA-256
c92cdbe8...) and its hand-off views, unless a row names another source.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 2.2
     - Release 2.3
   * - die
     - 150.012 um by 196.020 um (29,405 um2)
     - unchanged
   * - core
     - 145.692 um by 191.700 um (27,929 um2)
     - unchanged
   * - pins
     - 263 pins, every pin at release 2.1's layer, shape and position
       (``make pin-check``)
     - unchanged, all 89 west, 104 north, 68 east and 2 supply pins equal
       to release 2.1's (``make pin-check``)
   * - abstract
     - 150.012 um by 196.020 um, 263 pins, obstructions on M1 to M7, the
       same ds_mapper.lef as release 2.1's
     - 150.012 um by 196.020 um, 263 pins, obstructions on M1 to M7, not
       compared with release 2.2's file
   * - east pin order
     - fec_data[63] at the north end to fec_frame_sync, 1.488 um apart
     - unchanged, the same pins at the same positions in east_pins.txt
   * - APB refusal after rst_n
     - refused up to the second rising pclk edge after edge 5 and performed
       from the third, and after an rst_n pulse shorter than about one pclk
       period a refused write could still take effect (run r66)
     - refused up to the fifth rising pclk edge after edge 5, performed from
       the eighth, or the tenth after an rst_n pulse shorter than 30 ns
       (ds_mapper Interface, section 8)
   * - PREADY after presetn
     - the APB side released two rising pclk edges after presetn rises,
       and after a presetn pulse without a pclk edge the next access could
       end with the data of the access before it (run r66)
     - low until the rejoin exchange with the clk_div4 side is over, and
       every access gets its own answer (ds_mapper Interface, section 7)
   * - frame-start word after fec_frame_sync
     - 24 to 41 core cycles, 41 after a CTRL.swap or FRAME_WORDS write
       just before the frame start (run r63)
     - exactly 40 core cycles at every phase (runs r63, r67 and r69)
   * - fill_long, seed 1
     - 963 idle of 6,032 allocated words at NUM_DEST 64, 90 of 6,032 at
       NUM_DEST 48 (run r62)
     - 600 idle of 6,552 allocated words at NUM_DEST 64 (runs r67 and
       r69), none at NUM_DEST 48 (run r67), on another map
   * - register map
     - registers at 0x000 to 0x018, MAP at 0x400 to 0x7FC, ID
       0x5D4D4010
     - registers at the same addresses, ID 0x5D4D4020 with base revision 2
       (ds_mapper Interface, section 6.4)
   * - registers on the clock trees
     - 9,781
     - 9,812 (``make clock-report``)
   * - inferred clock gates
     - 747, 7,071 registers behind them
     - 748, 7,078 registers behind them (``make gating-table`` on the power
       table of run r69)
   * - scan chains
     - chains 0, 1, 3, 4 and 6 of 1,221 flops, chains 2, 5 and 7 of 1,222
     - chains 0, 1, 2, 4, 5 and 6 of 1,225 flops, chains 3 and 7 of 1,226
   * - chains inverting at scan_out
     - chains 0, 1, 3, 4 and 6
     - chains 0, 1, 2, 4, 5 and 6
   * - placed instances without fill
     - 41,957
     - 43,267 (``make count``)
   * - clock-tree buffers
     - 326 (``make gating-table`` on the power table of run r59)
     - 313 (``make gating-table`` on the power table of run r69)
   * - power at the workload, TT
     - 56.420 mW
     - 56.302 mW
   * - static IR drop, worst rail
     - 1.15% (VSS)
     - 1.10% (VSS)
   * - scan_en load in the timing models, TT
     - 1.44 fF
     - 1.43 fF
   * - hand-off netlist
     - 37,810 cells, 74,670 fill, decap and tap cells more
     - 39,120 cells, 75,410 fill, decap and tap cells more
   * - hand-off constraints
     - six files, scan_en held at the 9,771 scan flops
     - six files, scan_en held at the 9,802 scan flops
   * - read-back against sign-off
     - equal in functional mode, shift hold 1.0 ps to 4.4 ps below, shift
       setup 110.2 ps to 265.6 ps below
     - equal in functional mode, shift hold 3.0 ps to 7.2 ps below, shift
       setup 174.1 ps to 413.4 ps below
   * - base of the metal-only stage
     - final DEF of run r59, SHA-256 ea7b43a8...
     - final DEF of run r69, SHA-256 c92cdbe8...

The clock figures of both releases at SS are listed below, in ps.
Insertion runs to the latest register or memory of each clock, and skew is
taken over both. They come from ``make clock-report`` on the routed layouts
of runs r59 and r69. The port arrival is the mean arrival from which sign-off
counts the port budgets (section 6), from runs r59 and r69.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Clock
     - Insertion, 2.2
     - Insertion, 2.3
     - Skew, 2.2
     - Skew, 2.3
     - Port arrival, 2.2
     - Port arrival, 2.3
   * - clk_core
     - 302.3
     - 281.4
     - 49.3
     - 43.7
     - 280.9
     - 267.6
   * - clk_div2
     - 285.8
     - 268.7
     - 18.8
     - 16.5
     - 279.8
     - 263.7
   * - clk_div4
     - 290.0
     - 268.5
     - 20.7
     - 37.3
     - 280.2
     - 262.4
   * - pclk
     - 287.4
     - 295.1
     - 4.2
     - 5.6
     - 284.3
     - 292.1
   * - scan_clk, shift
     - 329.7
     - 346.6
     - 49.3
     - 67.8
     - 306.2
     - 307.2

Pins and abstract. ``make pin-check`` compares the name, direction, layer,
shape and position of every pin of the hand-off abstract, and its size, with
the pin table of release 2.1's layout, and the die and core of the final DEF
with the table's outline. On run r69's layout it reports all 263 pins, the
abstract, the die and the core equal, and passes. Release 2.2's abstract was
not rebuilt, so ds_mapper.lef was not compared with it byte for byte. Both
abstracts hold every pin at release 2.1's position, so the chip's pin
connections and routing channels planned for release 2.2 hold.

APB after resets. After an rst_n release, accesses are performed from the
eighth rising pclk edge after edge 5 on, 70 to 80 ns after it at 100 MHz,
or from the tenth after an rst_n pulse shorter than 30 ns or one during
which clk_core was stopped, where release
2.2 performed them from the third (ds_mapper Interface, section 8).
Software that starts right after rst_n must allow for the longer refusal.
An access right after presetn also takes the wait states of the rejoin
exchange. A short rst_n or presetn pulse no longer lets a refused write take
effect, or an access end with the data of another (run r66).

Frame start. The frame-start word leaves exactly 40 core cycles after
fec_frame_sync, at every clk_div4 phase and also after a CTRL.swap or
FRAME_WORDS write performed just before the frame start, where release 2.2
took up to 41 core cycles (run r63). The output stage holds the word until
then, so the FEC encoder sees one fixed latency. A traffic manager with a
credit-to-beat delay of up to 13 core cycles gets full rate, against 9 in
release 2.2 (runs r40 and r67).

Clocks. At SS the port arrivals of the three core clocks move 13.3 ps to
17.8 ps earlier than in release 2.2, that of pclk 7.8 ps later and that of
scan_clk 1.0 ps later. The chip's registers that talk to the block must
follow them. The change of the mean register arrivals against release 2.2
was last measured on run r68's layout (4.0 ps to 7.1 ps later). Insertion to
the latest sink falls by 17.1 ps to 21.5 ps on the core clocks and rises by
7.7 ps on pclk, within the limits of 350 ps and 420 ps, and the latest sinks
of clk_core are queue memory banks 2 and 5, at 281.4 ps. Skew within
clk_core falls to 43.7 ps with its memories. Skew within clk_div4 rises to
37.3 ps, within 80 ps, because map page 1 is clocked 29.5 ps ahead of the
mean register of that clock. The memory pins differ from the registers that
drive and capture them by at most 35.8 ps (map page read data to clk_div4),
against 23.7 ps. In shift mode the insertion of scan_clk rises by 16.9 ps and
its skew by 18.5 ps, within 80 ps.

Power. The power at the workload falls by 0.118 mW to 56.30 mW. Its classes
are listed below in mW at TT, from ``make gating-table`` with the power tables
of runs r59 and r69. The other logic draws 0.066 mW less and the memories
0.027 mW less. The clock trees hold 13 buffers fewer and draw 0.012 mW less.
The goal of at most 58.0 mW holds.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - Release 2.2
     - Release 2.3
     - Change
   * - memories, Liberty
     - 22.889
     - 22.862
     - -0.027
   * - memories, stated power
     - 26.400
     - 26.400
     - 0
   * - flip-flops
     - 2.969
     - 2.980
     - +0.011
   * - clock-tree buffers
     - 2.140
     - 2.128
     - -0.012
   * - clock gates, inferred
     - 0.357
     - 0.340
     - -0.017
   * - clock gates, divider
     - 0.015
     - 0.007
     - -0.008
   * - other logic
     - 1.651
     - 1.585
     - -0.066
   * - total
     - 56.420
     - 56.302
     - -0.118

Supply. The strap layers, widths and positions are release 2.2's, as the
abstract shows. The static drop falls to 1.03% on VDD and 1.10% on VSS,
against 1.07% and 1.15% in release 2.2, within the limit of 3%. Both rails
drop most at one buffer in the channel between queue memory banks 1 and 4
(run r69).

Base layout. The final DEF of release 2.3's layout has the SHA-256
c92cdbe8bf73755d31090b5e197436084cfa758df8b0a4fc94f71eec847541fe, and that
hash is recorded as the base of the metal-only stage in place of release
2.2's. The stage checks the final DEF against it before it changes anything,
and stops on any other layout, so a metal-only change starts from exactly
the layout that run r69 judged and that the hand-off views were made from.
The metal-only change itself works as section 13 describes.

Scan patterns. The chains grow by three to five stages each. Chains 2 and
5 have an odd number of stages again and invert at scan_out, chain 3 has an
even number and no longer inverts, and the stitch stage orders every chain
by the new placement. The chip's scan patterns must be generated from
release 2.3's netlist.


15 Changes against release 2.3
==============================

Release 2.4 kept release 2.3's ports, register map, outline, pins, east pin
order, spare sites and supply grid, raised the base revision in ID from 2
to 3 (0x5D4D4030), and was laid out again (run r74, final DEF with SHA-256
a7fd5a1c...). Its layout figures stand beside release 2.5's in section 16.
The changes below still hold in release 2.5.

* Frame slots. After a swap to a one-entry map, one frame slot of a
  destination could return twice in release 2.3. Each frame's slot now
  returns once (ds_mapper Interface, section 3.2), and swap_one_entry passes
  at seeds 1 to 40 at NUM_DEST 64 and 48 (run r72). A traffic manager that
  uses every frame slot no longer overruns a destination after a swap to a
  short map. The credit protocol is unchanged. The ds_mapper Interface,
  section 3.3, states that the slot of a frame ending in an empty aborted
  fragment leaves with the next credit of its destination that carries no
  slot, so a frame after it may get its own slot back only with a later
  credit than its own first word credit.
* Output in runs of short descriptors. The output queue could run empty
  inside an allocation after a frame start or in runs of short descriptors,
  and words could leave their allocations. While few words are in flight,
  the block now pads a short fragment with idle words inside its
  allocation, at the padding positions of the ds_mapper Interface, section
  4.4, mainly in the first words of a PON frame and in runs of short or
  aborted frames. Release 2.5 narrows the padding at an allocation's end
  (section 16). The fill guarantee of that section holds for frames that
  keep the protocol, and a run of frames closed by a violation can leave
  fill words while a length is awaited.


16 Changes against release 2.4
==============================

Release 2.5 keeps release 2.4's ports, register map, outline, pins, east
pin order, spare sites and supply grid. It mends two faults of the
scheduler seen at the ports, an output queue that ran empty after a cut
walk and idle words of the short-state padding, raises the base revision in
ID from 3 to 4, and is laid out again with every pin fixed at its release
2.1 position. The changes that a chip sees are listed below. Release 2.4's
figures come from its layout of run r74 (final DEF with SHA-256
a7fd5a1c...) and the hand-off views built from it, and its bench figures
from run r72. Release 2.5's come from its layout of run r80 (final DEF with
SHA-256 5d82190c..., built from commit 5d0843c), the project's own checks
and ``make handoff`` on that layout, and the bench runs of run r77, unless a
row names another source.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 2.4
     - Release 2.5
   * - output after a walk cut by fec_frame_sync
     - the output queue could run empty inside allocation 0, and cut_walks
       failed at 30 of 32 seed runs
     - no empty queue, cut_walks passes at seeds 1 to 40 at NUM_DEST 64
       and 48
   * - frame-start word after fec_frame_sync
     - exactly 40 core cycles at every phase in every frame whose walk
       ended (run r72)
     - exactly 40 core cycles at every phase in every frame whose walk
       ended, after a cut walk up to 77 core cycles in cut_walks, with no
       bound (ds_mapper Interface, section 4.4)
   * - padding at an allocation's end
     - every end with fewer than 8 words left, in the short state
     - only while the cover and the words left come to at most SHORT_MARK
       (29 words)
   * - fill_long, idle words at bench seeds 1 to 24 (``make
       fill-long-seeds``)
     - 14,903 at NUM_DEST 64, 14 at NUM_DEST 48
     - 14,499 at NUM_DEST 64, release 2.3's at every seed, none at NUM_DEST
       48
   * - fill_long, seed 1
     - 600 idle of 6,552 allocated words at NUM_DEST 64, 4 at NUM_DEST 48
     - 600 idle of 6,552 at NUM_DEST 64, none at NUM_DEST 48
   * - workload fill, bench seeds 1 to 20
     - 100% but seed 7 (99.99%, one word of padding)
     - 100% at every seed, no padding word
   * - ID
     - 0x5D4D4030, base revision 3
     - 0x5D4D4040, base revision 4 (ds_mapper Interface, section 6.4)
   * - die, core, pins, abstract and east pin order
     - 150.012 um by 196.020 um, 263 pins at release 2.1's positions
     - unchanged, all 263 pins and the outline equal to release 2.1's
       (``make pin-check``), east_pins.txt equal
   * - synthesis
     - 34,024 cells, 9,885 registers
     - 33,940 cells, 9,886 registers, at high effort
   * - starting utilization of the outline
     - 53.9% (run r72)
     - 53.9% (``make synth floorplan``, run r77)
   * - setup slack, func SS
     - +87.8 ps
     - +87.3 ps
   * - hold slack, func FF and shift FF
     - +13.1 ps
     - +13.2 ps
   * - clock gating checks, worst setup at SS and hold at FF
     - +218.4 ps, +51.5 ps
     - +291.9 ps, +46.2 ps (``make gating-report``)
   * - clock slew at the registers, TT
     - 25.7 ps
     - 29.6 ps
   * - port skew of clk_core, SS
     - 42.5 ps
     - 30.5 ps, earliest port register fec_data[7]
   * - east registers ahead of the clk_core mean, latest, SS/TT/FF
     - 15.4 / 7.9 / 3.4 ps
     - 24.0 / 15.6 / 10.8 ps (``make clock-report``)
   * - divider gates of clk_div2 and clk_div4
     - ICGx5_ASAP7_75t_L and ICGx3_ASAP7_75t_L
     - ICGx3_ASAP7_75t_L and ICGx5_ASAP7_75t_L
   * - registers on the clock trees
     - 9,895
     - 9,896 (``make clock-report``)
   * - inferred clock gates
     - 760, 7,148 registers behind them
     - unchanged (``make gating-table`` on the power table of run r80)
   * - scan chains
     - chains 0, 2 and 5 of 1,235 flops, chains 1, 3, 4, 6 and 7 of 1,236
     - chains 0 and 4 of 1,235 flops, chains 1, 2, 3, 5, 6 and 7 of 1,236
       (``make scan-shift``)
   * - chains inverting at scan_out
     - chains 0, 2 and 5
     - chains 0 and 4
   * - placed instances without fill
     - 43,494
     - 42,814, 16,170.5 um2 (``make count``)
   * - clock-tree buffers
     - 317
     - 302 (``make gating-table`` on the power table of run r80)
   * - spare cells
     - 25 groups of 31 cells, 73.3 um2, 1.11%
     - 25 groups of 31 cells, 73.3 um2, 1.12% (``make spare-report``)
   * - power at the workload, TT
     - 56.200 mW
     - 56.184 mW
   * - static IR drop
     - 1.01% (VDD), 1.09% (VSS)
     - 1.04% (VDD), 0.99% (VSS)
   * - scan_en load in the timing models, TT
     - 1.48 fF
     - 1.45 fF
   * - hand-off netlist
     - 39,347 cells, 76,160 fill, decap and tap cells more
     - 38,667 cells, 75,890 fill, decap and tap cells more
   * - hand-off constraints
     - six files, scan_en held at the 9,885 scan flops
     - six files, scan_en held at the 9,886 scan flops
   * - read-back against sign-off
     - equal in functional mode, shift hold 1.2 ps to 4.1 ps below, shift
       setup 149.5 ps to 346.0 ps below
     - equal in functional mode, shift hold 1.3 ps below to 0.9 ps above,
       shift setup 114.1 ps to 250.0 ps below
   * - metal-only change, rehearsal
     - 69 changes, 36 nets rerouted, 1 of 40,879 untouched nets with other
       wires, no cell or fill changed
     - 69 changes, 36 nets rerouted, 0 of 40,143 untouched nets with other
       wires, cells and fill as in the base (``make rehearsal``)
   * - base of the metal-only stage
     - final DEF of run r74, SHA-256 a7fd5a1c...
     - final DEF of run r80, SHA-256 5d82190c...

The clock figures of both releases at SS are listed below, in ps.
Insertion runs to the latest register or memory of each clock, and skew is
taken over both. They come from ``make clock-report`` on the routed layouts
of runs r74 and r80. The port arrival is the mean arrival from which sign-off
counts the port budgets (section 6), from runs r74 and r80.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Clock
     - Insertion, 2.4
     - Insertion, 2.5
     - Skew, 2.4
     - Skew, 2.5
     - Port arrival, 2.4
     - Port arrival, 2.5
   * - clk_core
     - 280.4
     - 292.7
     - 45.7
     - 53.4
     - 267.4
     - 271.6
   * - clk_div2
     - 267.9
     - 271.3
     - 14.5
     - 15.0
     - 261.6
     - 264.9
   * - clk_div4
     - 271.0
     - 274.8
     - 18.7
     - 17.1
     - 263.3
     - 267.2
   * - pclk
     - 288.0
     - 285.2
     - 4.4
     - 5.0
     - 284.8
     - 281.2
   * - scan_clk, shift
     - 319.4
     - 313.3
     - 61.0
     - 55.2
     - 284.4
     - 284.5

Clocks. At SS the port arrivals of the three core clocks move 3.3 ps to
4.2 ps later than in release 2.4, that of pclk 3.6 ps earlier and that of
scan_clk 0.1 ps later. The chip's registers that talk to the block must
follow them. The latest sink of clk_core is now queue memory bank 4, at
292.7 ps against the limit of 350 ps, and the skew within clk_core rises to
53.4 ps with its memories, within 80 ps. The largest differences at
crossing register pairs are 29.7 ps (clk_core and clk_div2), 12.8 ps
(clk_div2 and clk_div4) and 28.4 ps (clk_core and clk_div4), and the memory
pins differ from the registers that drive and capture them by at most
36.3 ps (queue read data to clk_div2), against 20.4 ps. The clock tree stage
now moves a late east leaf up while its earliest east register stays within
37 ps of the core mean, where the guard was 35 ps (run r79), so the east
registers stand further ahead of the mean. In shift mode the insertion of
scan_clk falls by 6.1 ps and its skew by 5.8 ps.

Power. The power at the workload falls by 0.016 mW to 56.184 mW. Its classes
are listed below in mW at TT, from ``make gating-table`` with the power tables
of runs r74 and r80. The goal of at most 58.0 mW holds.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - Release 2.4
     - Release 2.5
     - Change
   * - memories, Liberty
     - 22.847
     - 22.840
     - -0.007
   * - memories, stated power
     - 26.400
     - 26.400
     - 0
   * - flip-flops
     - 2.918
     - 2.925
     - +0.007
   * - clock-tree buffers
     - 2.129
     - 2.098
     - -0.031
   * - clock gates, inferred
     - 0.355
     - 0.359
     - +0.004
   * - clock gates, divider
     - 0.007
     - 0.007
     - 0
   * - other logic
     - 1.544
     - 1.555
     - +0.011
   * - total
     - 56.200
     - 56.184
     - -0.016

Supply. The strap layers, widths and positions are release 2.4's, as the
abstract shows. The static drop is 1.04% on VDD and 0.99% on VSS, against
1.01% and 1.09% in release 2.4, within the limit of 3%, so VDD is now the
worst rail (run r80). Section 4 gives where each rail drops most.

Base layout. The final DEF of release 2.5's layout has the SHA-256
5d82190ce7197429baeee65246dd780a4e32423af4877e00853b1148ccedbfa4, and that
hash is recorded as the base of the metal-only stage in place of release
2.4's, so a metal-only change starts from exactly the layout that run r80
judged. The metal-only change itself works as section 13 describes. On run
r80's layout the stage of ``make rehearsal`` applies its 69 changes as the
table gives, and the rehearsal's 14 sign-off checks pass on the changed
layout (SIGNOFF PARTIAL, every selected check PASS).

Hand-off views. The views of release 2.5 are those that ``make handoff``
writes from run r80's layout. Their read-back is given in section 2.3, and
``make handoff`` passes its comparison with run r80's slacks.

Scan patterns. The scheduler has one register more, so chains 2 and 5 grow
by one stage and chain 4 loses one, 9,886 flops in all. Chains 2 and 5 now
have an even number of stages and no longer invert at scan_out, chain 4 has
an odd number and inverts, and the stitch stage orders every chain by the
new placement. The chip's scan patterns must be generated from release
2.5's netlist.

FEC encoder. The frame-start word still leaves exactly 40 core cycles after
fec_frame_sync in every frame whose walk ended. When FRAME_WORDS is larger
than the words that the encoder takes in a frame, fec_frame_sync cuts the
walk and sets STATUS.overrun. The frame-start word of the next frame then
leaves once the old frame's words in flight have left, up to 77 core cycles
after the pulse in cut_walks (run r77), and the ds_mapper Interface, section
4.4, gives no bound for that frame. In release 2.4 the output queue could
then run empty inside allocation 0. Fewer idle words appear at the ends of
allocations, because an end is padded only when its last words could not
follow in two more descriptors with the output still covered (ds_mapper
Interface, section 4.4).

Traffic manager. The credit protocol and the credit pins are unchanged.

Software. ID reads 0x5D4D4040. The APB window after rst_n is unchanged in
the RTL, and the ds_mapper Interface, section 8, now states that accesses
are performed from the tenth rising pclk edge after edge 5 also after an
rst_n during which clk_core was stopped, as section 7 gives.
