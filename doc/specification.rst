=======================
ds_mapper Specification
=======================

1 Design
========

ds_mapper is the downstream rate-adjustment mapper of one 50G-PON port of an
optical line terminal. It is built in ASAP7 for 1062.5 MHz at the slow corner
(SS, 0.63 V, 100 C), and the chip carries eight of them, one for each port.

Client frames for up to 64 destinations enter on the west edge as a 64-bit
AXI4-Stream with TKEEP and a 6-bit TDEST, and word credits return to the
traffic manager on the same edge. The frames are queued per destination in
six 256x128 SRAM macros. The scheduler walks the active page of the allocation
map and cuts each destination's frames into fragments that fill its
allocations. Each fragment leaves on the east edge behind an 8-byte header
with a header check, and idle words fill what no fragment uses. One 64-bit word
leaves in every core cycle in which the FEC encoder asserts take. Software
writes the shadow page of the map over APB on the north edge, and the pages
swap at a superframe boundary without losing or repeating a byte.

The block is implemented flat, as one level named ds_mapper, with about 37,000
synthesized cells, about 43,500 placed instances before the clock tree and
hold buffers, and nine SRAM macros. A flat block lets the three synchronous
clock trees be built and balanced together, which the 128-bit crossings
between clk_core and clk_div2 need. What is seen at the ports and registers is
defined in the ds_mapper Interface.


2 Clocking
==========

2.1 Clocks
----------

The five clocks are listed below under the names that the constraints use.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 14 16 30

   * - Clock
     - Source
     - Frequency
     - Period
     - Setup / hold uncertainty
     - Logic
   * - clk_core
     - pin
     - 1062.5 MHz
     - 941.176 ps
     - 30 / 8 ps
     - ingress, queue and length macros, output stage, credit port
   * - clk_div2
     - gate_div2
     - 531.25 MHz
     - 1882.353 ps
     - 50 / 8 ps
     - write side, dequeue, realigner, header check
   * - clk_div4
     - gate_div4
     - 265.625 MHz
     - 3764.706 ps
     - 90 / 8 ps
     - scheduler, map pages, control registers
   * - pclk
     - pin
     - 100 MHz
     - 10 ns
     - 300 / 8 ps
     - APB slave
   * - scan_clk
     - pin
     - 100 MHz
     - 10 ns
     - 300 / 8 ps
     - every flop in scan shift

2.2 Divider gates
-----------------

The divided clocks are made by clock gating, not by toggle flops. A two-bit
phase counter on clk_core enables gate_div2 in every second core cycle and
gate_div4 in every fourth, so the rising edges of clk_div2 and clk_div4 are
rising edges of clk_core. The constraints declare the two as generated clocks
on the gate outputs, with edges {1 2 5} and {1 2 9} of clk_core.

A third gate, gate_core, drives the clk_core tree. All three trees therefore
start from one point behind equal gate delays and are balanced as one tree.
The enable of gate_core comes from a register that is set once the phase
counter runs, because a gate with a constant enable hides its clock from the
timer.

The phase counter starts on the first core edge after rst_n is released, so
its phase against fec_frame_sync is arbitrary. The budgets in section 8 hold
at all four phases.

clock_reset gives the clk_core logic two registered phase flags.
div2_edge_next is high in the core cycle that ends with a clk_div2 rising
edge, and div4_edge_next is the same for clk_div4. A clk_core register that
feeds clk_div2 or clk_div4 logic either holds its value across the whole
slower cycle or is loaded on the matching edge by these flags. A slower signal
seen by clk_core logic is counted once per slower cycle in the same way. The
crossings between the three clocks are thus timed in one period of the faster
clock, and no multicycle path, false path or clock group is used among them.

2.3 Root muxes and modes
------------------------

A clock mux at each root selects scan_clk while scan_mode is 1. clk_root feeds
the three gates, and pclk_root feeds the APB slave. The test enables of the
divider gates are tied to scan_mode, so in shift the dividers are bypassed and all
flops are clocked by scan_clk. Clock gates, clock muxes and synchronizers are
instantiated only through the wrappers in rtl/cells.

pclk is asynchronous to the other clocks and meets clk_div4 only in the
two-flop synchronizers of the APB handshake. Each of these paths is bounded
by a maximum delay of at most one clk_div4 period, and its hold check is
removed. No top-level port is timed on a divided clock.

The two modes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 12 10 38 30

   * - Mode
     - scan_mode
     - scan_en
     - Clocks
     - Use
   * - func
     - 0
     - 0
     - clk_core, clk_div2, clk_div4, pclk
     - operation
   * - shift
     - 1
     - 1
     - scan_clk
     - shift through the eight scan chains


2.4 Register clock gates
------------------------

From release 2.1 synthesis turns the enables of the registers into integrated
clock gates of the kit (ICGx2, RVT). As with the divider gates, the layout's
repair then sizes them: run r54's layout holds 12 gate cells, 710 of the
gates LVT and 37 RVT. The RTL does not change: a register that
loads under a condition keeps that condition as the gate's enable, and the
gate passes the clock only in cycles in which the register loads. Synthesis
gives each enable its own gates, of up to about 12 registers each, and the
synchronous resets are terms of the enables, so the gates open in reset and
the reset acts as before. The divider gates of section 2.2 are not touched.

Three settings of synthesis make this possible, each for a case in which the
synthesis tool would otherwise keep the multiplexer:

- Its constraints declare no divided clocks, so clk_div2 and clk_div4 run as
  clk_core there. An enable term launched by another clock, as the output
  queue's write enable from the clk_div2 check register, is not gated
  otherwise. The divided-clock logic is then built for one core period, which
  only makes it faster; layout and sign-off keep the constraints of
  section 2.1.
- The scan clock multiplexer is read as a buffer and each reset synchronizer
  as a black box with its clock-to-output timing. Their cells are written back
  into the netlist after synthesis, under the same names.
- scan_mode and scan_en get input delays beside their case analysis.

The registers below keep their enable multiplexers.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Registers
     - Reason
   * - output stage fec_data, fec_word_type
     - They load on every registered take, high in every cycle of the
       workload, so a gate saves nothing. A gate would also put the east
       registers one clock level behind the other core registers, against the
       east port budget (section 8.1).
   * - output stage take_registered, sync_registered, sync_held,
       frame_sync_div4
     - The take and frame-sync registers: no enable, or one that is high
       most of the time; they feed the east timing.
   * - output stage queue_read_ptr, half_select, taken_words, open_fill
     - The take counters and the open-fill flag load on the take, as the east
       registers do.
   * - output stage queue_write_ptr
     - Loads on every write of the queue, every second core cycle at the
       workload.
   * - write side frame_bad (64 bits) and length_index (128), one or two
       bits per destination, and close_valid (2)
     - Each enable loads one or two bits, too few to pay for a gate, which
       synthesis leaves out (small sets).
   * - scheduler frame_open, cur_valid, cur_waiting, next_valid,
       expect_first, fetch_reading, fetch_last_seen, preload_issued,
       active_page_q, map_valid_q and lookahead_valid (6)
     - Single flags with an enable of their own (small sets).
   * - APB registers prdata (32), pslverr and the flags acknowledge,
       request, command_valid, map_reading, overrun and swap_pending
     - Flags with enables of their own, and a read word whose bits load under
       conditions of their own (small sets).
   * - ingress unit_valid, pending_valid, orphan; dequeue lane_index
     - Single flags (small sets).

Of the 7,405 enabled register bits, 349 keep their multiplexers as listed
above, and 7,056 are gated, with 15 bits whose load synthesis found to be an
enable of the same kind (7,071 bits behind 747 gates, run r54's netlist).
That netlist predates the reset notice and rejoin flags of the APB
handshake (section 4.8). It does not show how they are gated, and its 349
bits include request_dropped, a flag that the handshake no longer has.
The ingress registers load in about half of the core cycles at the workload
and are gated all the same: their gates add no skew that the clock report
shows (section 12.2), and they save power.

Each gate's test enable is scan_en, connected by the scan stitching stage,
which stops on a gate whose test enable is tied or open; in shift every gate
passes scan_clk. The clock tree builder hangs each gate on the tree in place
of a leaf buffer, near the middle of its registers, so that gated and free
registers of a clock arrive alike.

3 Resets
========

rst_n resets the clk_core, clk_div2 and clk_div4 domains together. By the
definition of the interface it also resets the traffic manager's credit state
for this port. It is asserted asynchronously through the reset synchronizers,
and it is released in the order below.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Step
     - Released
     - Effect
   * - 1
     - phase counter
     - gate_div2 and gate_div4 start, and gate_core is enabled
   * - 2
     - clk_div4 domain (rst_div4)
     - scheduler, map pages and registers run
   * - 3
     - clk_div2 domain (rst_div2)
     - write side, dequeue and realigner run
   * - 4
     - clk_core domain (rst_core)
     - ingress, output stage and credit port run, and s_axis_tready may rise

The clk_core ports open only when all logic behind them runs. Until then
s_axis_tready and credit_valid are low, the east pins show idle, and
fec_frame_sync may be ignored. A pulse after s_axis_tready has first risen is
always taken. From rst_n until the APB handshake has opened again, an APB
access ends with PSLVERR and has no effect (section 4.8).

presetn resets the APB side alone (rst_apb on pclk_root). The control and
status registers live on the clk_div4 side, so presetn does not change them.

Scan flops in ASAP7 have no asynchronous reset. All registers outside the
synchronizer wrappers therefore take a synchronous active-high reset from the
synchronizer of their domain (rst_core, rst_div2, rst_div4 or rst_apb). All
control state is reset, and datapath registers that are qualified by a valid
bit may go without a reset. While scan_mode is 1 the synchronized resets are
held inactive. What each reset does at the ports is given in the ds_mapper
Interface, section 8.


4 Units
=======

4.1 Unit list
-------------

Each unit is one module in its own file. The units are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 14 44 28

   * - Unit
     - Clock
     - Function
     - Main state
   * - clock_reset
     - clk_core
     - phase counter, clock gates and muxes, reset synchronizers, phase flags
     - 2-bit phase, synchronizer flops
   * - ingress
     - clk_core
     - AXI4-Stream slave, pairs two beats of one destination into a 128-bit
       unit, finds violations 2, 3 and 5
     - 2-entry skid buffer, 2-entry word buffer
   * - write_side
     - clk_div2
     - per-destination write state, violations 1, 4, 6 and 7, one queue write
       and at most one length write per cycle
     - NUM_DEST x about 30 bits
   * - queue_memory
     - clk_core
     - six 256x128 macros as one 1536-word memory, a write slot and a read
       slot in each clk_div2 cycle
     - request and read-data registers
   * - length_memory
     - clk_core
     - one 256x32 macro of frame lengths, same slot plan
     - request and read-data registers
   * - scheduler
     - clk_div4
     - walks the active map page, holds the read context of each destination,
       pushes fragment and fill descriptors
     - NUM_DEST x about 40 bits, 64:1 context mux
   * - map_pages
     - clk_div4
     - two 256x32 macros, active and shadow
     - entries 0 and 1 of both pages in registers
   * - dequeue
     - clk_div2
     - reads the word pairs of each descriptor, returns word credits and drop
       credits
     - descriptor queue of 8 with a pad count in each entry, credit queue
   * - realigner
     - clk_div2
     - packs payload lanes behind the header slot into 128-bit words of two
       halves
     - two stages over a read pair and the held lane
   * - output_stage
     - clk_div2 to clk_core
     - header check, output queue, narrowing to 64 bits, registered take,
       frame sync flag
     - output queue of 8 entries of two halves
   * - apb_regs
     - pclk to clk_div4
     - APB3 slave, four-phase handshake, control, status and ID registers,
       shadow page access
     - held address and data, handshake flops, registers

4.2 Ingress
-----------

The ingress drives s_axis_tready from a register and catches the beats still
in flight in a two-entry skid buffer. It pairs the two beats of a unit into
128 bits, with the first beat in bits 63:0, and offers at most one unit per
clk_div2 cycle to the write side. The unit is held stable for the whole
clk_div2 cycle with its destination, its byte count (1 to 16), TLAST and an
error flag. The ingress finds violations 2 and 5 of the ds_mapper Interface,
section 3.3, and drops the beats of violation 3 itself.

4.3 Write side
--------------

The write side holds in flops, for each destination, the write pointer, the
byte count of the open frame, the bad-frame flag, the occupancy (written minus
freed words) and the frame slots in use. It writes one queue word and at most
one frame length per clk_div2 cycle. It publishes two counts to the scheduler
for each destination: the words written (modulo 256) and the length entries
written (modulo 16). A frame's last word and its close are counted at the same
edge. At that edge the write side also publishes the closed frame's
destination, closed count and length (close_valid, close_dest, close_frame,
close_length) for one clk_div4 cycle, so that the scheduler can commit the
frame without a length read. The newest word of an open frame is published
like any other.

The write side finds violations 1, 4, 6 and 7, closes a bad frame as an
aborted frame of the bytes already written, returns the credits of dropped
units through the credit queue of the dequeue, and counts dropped beats and
bad frames. A word's place in the ring is freed when the dequeue reports its
last read.

4.4 Scheduler and map pages
---------------------------

The scheduler compares the published counts with the counts that it has
scheduled to find the data available for each destination. When the
destination of a close published by the write side is being served, the
scheduler takes the length from the close and commits the frame without
waiting for a length read. The length memory still stores every length. A
length that was not caught at close is read from it ahead of need and kept in
a lookahead of six entries, so that the first fragment of a destination's next
frame costs no bubble. Lengths are read in the order in which the walk needs
them (section 10.11). It pushes at most one descriptor per
clk_div4 cycle into the descriptor queue, successive fragments of one
destination included, under the rules of section 10. The descriptor fields are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Field
     - Bits
     - Meaning
   * - fill
     - 1
     - the descriptor is a fill piece of fill_words idle words
   * - dest
     - 6
     - destination
   * - start_word
     - 11
     - global queue word of the first payload lane
   * - start_lane
     - 1
     - the payload starts at byte 0 (0) or byte 8 (1) of start_word
   * - bytes
     - 14
     - payload bytes of the fragment, 0 for an empty aborted fragment
   * - last, aborted
     - 2
     - header flags
   * - finish_last
     - 1
     - the last queue word touched is finished by this fragment
   * - fill_words
     - 4
     - 1 to 9 for a fill piece, 0 to 6 idle words that follow a fragment
       (section 10.13)
   * - frame_start
     - 1
     - the first word of this descriptor is the frame-start word
   * - open_after
     - 1
     - the output may idle after this descriptor until the next frame start

A fragment descriptor gives 1 + ceil(bytes / 8) + fill_words output words,
and a fill descriptor gives fill_words words. A fragment's fill_words is 0
except in the short state of section 10.13. All earlier queue words touched
by a fragment are finished by it, so finish_last alone says whether the last
one is.

map_pages holds the two 256x32 map pages. Entries 0 and 1 of each page are
also kept in registers, so a restart of the walk takes both without an SRAM
read and the reads go on from entry 2 (section 10.7). The scheduler requests
entry n of the active page and gets it in the next clk_div4 cycle. The APB
side writes and reads only the shadow page.

4.5 Dequeue
-----------

The dequeue takes descriptors from its queue of 8, which is written on
clk_div4 and read on clk_div2. It returns the number of entries in use,
which reaches the scheduler two clk_div4 cycles late. The scheduler adds the
descriptors that it pushed in those two cycles and pushes only while the sum
is below 8. Reads only lower the count, so the sum is never below the true
occupancy. The same sum decides the short-fragment rule of section 10.6. The
dequeue requests one read pair per clk_div2 cycle and passes data and control to the realigner.
It keeps no read state per destination, so a queue word split over two
fragments is simply read twice.

The idle words that follow a fragment (fill_words of a fragment descriptor,
section 10.13) are kept in the fragment's own queue entry as a 3-bit pad
count. The dequeue plans them as idle halves after the fragment's last lane,
and the halves of the next entry follow them as they follow any entry. A
fragment's open_after takes effect after its idle halves. The queue therefore
stays at 8 entries. A trial that pushed the idle words as a fill entry of
their own needed 16 entries, 491 registers more, and its netlist filled
54.7% of the frozen core (run r65).

The dequeue returns one word credit for each finished word, which waits in a
queue of finished words, and merges the drop credits of the write side. A word
credit leaves at the middle core edge of a clk_div2 cycle and a drop credit at
its end, so the credit pins carry at most one credit per core cycle. It also
keeps a count of pending frame slots for each destination, which section 10.10
describes. A finished word is reported to the write side as freed once its
read slot has passed.

4.6 Realigner
-------------

The realigner packs each fragment's header slot and payload lanes into
128-bit words of two 64-bit halves, each half with a valid bit and a word
type. A payload starts at byte 0 or byte 8 of a queue word and may land in
either half of an output word, and all four combinations run at full rate.
The last lane is padded with zero bytes to 8 bytes. Fill pieces become idle
halves, and halves of consecutive descriptors share an output word. A word
with one valid half is sent when nothing follows it, so the last half of a
fragment never waits behind fill.

4.7 Output stage
----------------

The output stage inserts the header check into header halves and writes the
words into an output queue on clk_core, 8 entries of two halves. Flow control
is exact credit counting rather than a ready signal. The output stage returns
a count of released entries (queue_pops), and the dequeue launches a word
toward the queue only while fewer than 8 of its launched words are not yet
released. The queue is narrowed to 64 bits. fec_take is registered at the pin,
and the registered take advances the output register on the next edge. The
registered take drives about 70 flops and is buffered from one flop. fec_data
and fec_word_type come straight from flops.

A half that carries open_after sets the open-fill state, and a frame-start
half clears it. The output shows idle whenever the queue is empty. The
frame-start half waits at the head of the queue until 38 core cycles after
the registered fec_frame_sync, which puts the frame-start word on fec_data
40 core cycles after the pulse, and the output shows idle meanwhile, still
in open fill. The words that arrive behind it carry the output over the
first clk_div4 cycles of the frame (section 8.3). An empty
queue outside open fill is a design error, which an RTL assertion reports.
The stage counts the descriptor words taken at the pins (taken_words, modulo
256) for the in-flight count of the scheduler. It also registers
fec_frame_sync and holds it in a flag until the core edge that coincides with
the next clk_div4 edge, so the scheduler sees it for one clk_div4 cycle at any
phase.

4.8 APB registers
-----------------

apb_regs is an APB3 slave on pclk_root. It holds the address and data of an
access and raises a request that crosses to clk_div4 through two-flop
synchronizers. The clk_div4 side performs the access and returns an
acknowledge the same way, and both sides return to idle in a four-phase
handshake. The registers live on the clk_div4 side and are reset by rst_n,
except ID, which is a constant. Each reset starts an exchange of its own
before requests flow again, so that neither side acts on a state of the
other side from before the reset. The drop counters add the increments of
the ingress (clk_core) and of the write side (clk_div2). The reset rules of
the handshake are part of the ds_mapper Interface, section 7.

The handshake flags are listed below. Each crosses to the other clock
through a two-flop synchronizer, and the other side reads only the
synchronized copy.

.. list-table::
   :header-rows: 1
   :widths: 22 12 33 33

   * - Flag
     - Clock
     - Set
     - Cleared
   * - request
     - pclk
     - for an access while requests are open, the rejoin is over and
       acknowledge is low
     - by the acknowledge, by presetn, and while requests are closed
   * - acknowledge
     - clk_div4
     - when the command is done
     - when request is low, and by rst_n
   * - reset_notice
     - clk_div4
     - by rst_n
     - when notice_seen is high
   * - notice_seen
     - pclk
     - one edge after reset_notice is seen high
     - one edge after reset_notice is seen low
   * - requests_open
     - clk_div4
     - when reset_notice and notice_seen are both low
     - by rst_n
   * - rejoin_request
     - pclk
     - by presetn
     - when rejoin_acknowledge is high
   * - rejoin_acknowledge
     - clk_div4
     - while rejoin_request is high, no command is held and request is low
     - when rejoin_request is low

The APB side refuses every access with PSLVERR and drops a raised request
while it sees requests_open low, and the clk_div4 side takes a command only
while requests_open is high. An rst_n pulse of any width clears
requests_open and sets reset_notice, and reset_notice stays set until
notice_seen returns, so the APB side samples it even when no pclk edge falls
inside the pulse. requests_open rises only after notice_seen has been seen
high and then low, which takes two more crossings of the notice. It is
therefore low for at least two pclk edges, the APB side sees it low and
drops every request raised before, and each dropped request has fallen at
the clk_div4 side before requests_open rises. An access whose request is
taken after that rise was raised after the APB side saw requests_open high,
so its setup phase started after the reset. An access in flight at the reset
was therefore refused, or was performed before the reset cleared its effect.

A second rst_n before requests_open has risen may find the previous echo
still high and clear reset_notice at once. requests_open still waits for
that echo to fall, and the APB side has refused accesses since the first
pulse, because it has not seen requests_open high in between. A second rst_n
after requests_open has risen finds notice_seen low, so it waits for an echo
of its own. No step depends on the width of a pulse or on its phase against
either clock.

presetn drops request and sets rejoin_request at the first pclk edge that it
holds, and rst_apb holds at least that edge, since its synchronizer asserts
asynchronously. rejoin_acknowledge rises only when no command is held and
request is seen low, and no request is raised again until
rejoin_acknowledge has fallen. A command taken before presetn is therefore
performed once, and its acknowledge is low before the next request, so the
next access gets its own answer. The request has been high for at least one
pclk period when presetn drops it, while rejoin_request rises at that edge.
With a pclk period longer than two clk_div4 periods (10 ns against 7.53 ns)
the rise of request has reached request_sync before rejoin_request_sync
rises, so the clk_div4 side cannot answer the rejoin while the old request
is still on its way to a take.

The clk_div4 side decodes the word address of the held access, paddr[11:2],
as listed below. Any other word ends with PSLVERR (ds_mapper Interface,
section 6.3).

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Word
     - Byte address
     - Register
   * - 0x000
     - 0x000
     - CTRL
   * - 0x001
     - 0x004
     - FRAME_WORDS
   * - 0x002
     - 0x008
     - SUPERFRAME
   * - 0x003
     - 0x00C
     - STATUS
   * - 0x004
     - 0x010
     - DROP_BEATS
   * - 0x005
     - 0x014
     - DROP_FRAMES
   * - 0x006
     - 0x018
     - ID
   * - 0x100 to 0x1FF
     - 0x400 to 0x7FC
     - MAP window, paddr[11:10] = 01, entry paddr[9:2] of the shadow page

apb_regs builds ID from the block code 0x5D4D, NUM_DEST, the
base revision (BASE_REVISION, 3) and four metal-revision nets,
metal_revision[3:0]. Each of these nets is driven by its own tie wrapper,
u_apb_regs.gen_metal_revision[i].u_tie, whose VALUE is bit i of
METAL_REVISION (0 in the base). The read multiplexer selects ID like any
other register, and the answer reaches PRDATA through the response register
and the handshake. A write to ID sets the command error, so it ends with
PSLVERR, and no register takes its data.

The block code, NUM_DEST and the base revision are plain constants, and
synthesis may fold them into the read multiplexer. The metal-revision bits
must not fold. Each is marked keep in apb_regs and inside its wrapper, so
that synthesis leaves the tie cell, its net and the multiplexer input that
it drives, and the layout keeps them. A metal-only change can then move a
bit to the other tie of its pair by rewiring that one net. A folded
constant would be spread over the gates of the multiplexer and the response
register, and changing it would need new cells in the base layers.

4.9 RTL conventions
-------------------

The RTL keeps to these rules.

* Each unit is one module in its own file (section 4.1).
* Clock gates, clock muxes, synchronizers, memories, tie cells and spare
  cells are instantiated only through the wrappers in rtl/cells (sections
  2.3, 4.8, 4.10 and 5.1).
* A constant that a metal-only change may alter is taken from cell_tie_bit,
  one instance a bit, and the net of each bit is marked keep. The wrapper
  holds a TIEHIx1 and a TIELOx1 side by side, both kept with their nets, and
  drives its output from the one that its parameter VALUE picks. The other
  tie stays in the layout for the change (section 4.8).
* Spare cells come only in groups of cell_spare_group (section 4.10). Every
  cell of the group and both of its tie nets are marked keep, every input
  is held by the group's own tie, and every output is left open.
* A one-bit flag array that a function takes whole is declared as a packed
  vector, ``logic [N-1:0]``, and the function's argument likewise, so that
  element i is bit i for every tool that reads the RTL. Readers differ on
  the bit order of a one-bit unpacked array passed whole: one of them holds
  element i at bit N-1-i while synthesis names the register of element i by
  i, which left the rtl check of the sign-off command unable to pair seven
  registers of release 1.0 (run r19, and finding R4-1 of the design
  review). In the scheduler this covers lookahead_valid, lookahead_aborted,
  bypass_valid and view_ok. Release 1.1 changed them from unpacked arrays,
  with no change of logic; the scheduler is proved equal to release 1.0's
  with each element paired to its bit (run r23).
  Arrays of multi-bit elements, and one-bit arrays that are only indexed,
  keep the unpacked form.

4.10 Spare cells
----------------

The block carries 25 groups of spare cells for metal-only fixes. They are
instantiated in the RTL at the top, as cell_spare_group instances, so that
every check reads them: the bench, synthesis, the equivalence proof, the
layout and the sign-off command all see the same cells. Each group holds the
cells listed below (rtl/cells/cell_spare_group.sv), whose areas are taken
from the kit's cell sizes.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use
   * - TIEHIx1, TIELOx1
     - 1 each
     - the group's own ties
   * - DFFHQNx1
     - 2
     - flip-flops on the two clocks of the site
   * - INVxp33
     - 3
     - inverters
   * - BUFx2, HB1xp67
     - 2 each
     - buffers and hold buffers
   * - NAND2xp33, NOR2xp33
     - 3 each
     - two-input gates
   * - AND2x2, OR2x2
     - 2 each
     - two-input gates
   * - XOR2xp5
     - 1
     - two-input gate
   * - AOI22xp33, OAI22xp33, AO21x1
     - 2 each
     - complex gates
   * - AO32x1, OA21x2, OA22x2
     - 1 each
     - complex gates
   * - one group
     - 31
     - 2.785 um2
   * - all 25 groups
     - 775
     - 69.6 um2

Every input of a spare cell, the flip-flops' D pins included, is held by the
group's own TIELOx1, and the TIEHIx1 is there for a fix that needs a 1. A
fix thus moves one pin off a tie without touching a supply rail. Every
output is left open. The flip-flops' clock pins are connected, so that the
clock trees are built to them and a fix needs no new clock wiring.

One group stands in each tile of the standard-cell area: five columns by
three rows above the macro band (spare_u00 to spare_u24, row then column),
each tile 29.1 um by 35.7 um, and two tiles in each of the three channels
between the macro pairs (spare_c00 to spare_c21, channel then row), each
14.3 um by 42.3 um. Four more stand at the centroid of the registers of the
APB registers (spare_apb), the output stage (spare_output), the east take
and frame-sync registers (spare_east) and the ingress (spare_ingress). A
group's two flip-flops take the two clocks that clock the most registers of
its tile or unit. A tile with one clock gives both flip-flops that clock,
and a tile without registers takes the clocks of its nearest neighbour,
which is the case for spare_c20.

The sites and clocks are taken from release 2.1's routed layout (final DEF
306209b7...) and its clock report at TT in function. scripts/spare_sites.py
derives them and writes flow/spare_sites.tsv, and the clock connections in
the RTL follow that table.


5 Memories
==========

5.1 Macros
----------

The nine macros are the kit's fakeram views, which have typical-only timing
(clock to output 218 ps, setup and hold 50 ps, before the 10% derate). Figures
that rest on these views are estimates. The macros are instantiated through
the wrappers cell_sram_256x128 and cell_sram_256x32 and are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 18 14 10 28

   * - Instance
     - Macro
     - Size (um)
     - Clock
     - Contents
   * - u_queue_memory.gen_bank[0..5].u_ram
     - fakeram_256x128
     - 16.72 x 84.0
     - clk_core
     - queue words (section 5.2)
   * - u_length_memory.u_ram
     - fakeram7_256x32
     - 8.36 x 42.0
     - clk_core
     - frame length at slot d x SLOTS + index, bytes in bits 13:0, aborted in
       bit 14
   * - u_map_pages, pages 0 and 1
     - fakeram7_256x32
     - 8.36 x 42.0
     - clk_div4
     - map entry n at row n

The kit's simulation model of these macros ORs a write into the old contents
and returns unknown data when the chip enable is low. Simulation therefore
uses the project models in tb/models, which write correctly. Read data
is valid only in the cycle after the read edge, so it is always registered.

5.2 Bank mapping and read pair
------------------------------

Destination d owns the queue words d x DEPTH to d x DEPTH + DEPTH - 1 as a
ring. Queue word g (0 to 1535) is stored as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - Rule
     - Range
   * - bank
     - 3 x (g mod 2) + floor(g / 512)
     - 0 to 2 for even words, 3 to 5 for odd words
   * - row
     - floor(g / 2) mod 256
     - 0 to 255

DEPTH is even, so two consecutive words of one ring, across its wrap as well,
are always one even and one odd word. Each read slot reads such a pair from
two banks at once and gives 16 bytes from any 8-byte boundary. A fragment that
starts at byte 8 of a word needs this to keep full rate. Each bank still makes
at most one write and one read per clk_div2 cycle.

5.3 Slot plan
-------------

The queue macros run on clk_core and serve one write and one read in each
clk_div2 cycle. The timing of one request, sampled at clk_div2 edge n, is
given below.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Event
     - Edge
   * - request sampled
     - clk_div2 edge n
   * - write slot
     - the core edge that coincides with clk_div2 edge n + 1
   * - read slot
     - the next core edge, in the middle of clk_div2 cycle n + 1
   * - read data registered
     - clk_div2 edge n + 2, valid through clk_div2 cycle n + 2

The write slot comes first, so a read of a word in the cycle of its write
returns the new data. The written count of a word moves at the clk_div2 edge
that samples its write request, and the write slot follows at the next
clk_div2 edge, long before any read that the scheduler can derive from the
count. A word's credit returns only after its last read slot has passed. The
length memory is written in the same way. The scheduler samples a length read
at clk_div4 edge m and has the data in clk_div4 cycle m + 1.


6 Data flow and pipeline
========================

Data flows from west to east. The ingress pairs beats into 16-byte units,
one per clk_div2 cycle, and the write side writes them to the queue ring of
their destination. When a frame ends, its length goes to the length memory,
and its closed count is published together with the length.

Frames start at a queue word boundary. A fragment that ends inside a frame
carries whole 8-byte lanes, so the next fragment of that frame starts at byte
0 or byte 8 of a queue word. The scheduler turns allocations into fragment
and fill descriptors. The dequeue reads the word pairs of each fragment, and
the realigner places the payload behind its header slot at full rate. The
output stage adds the header check and hands one word to the pins for each
take.

Credits flow back to the west. A word credit returns when the last read slot
of its word has passed, and a frame slot returns with the first word credit or
drop credit of its destination after the scheduler has committed the frame's
length (section 10.10). Drop credits from the write side share the credit
pins.

The pipeline from the scheduler to the pins is listed below. The cycles of
each stage are those of the frame-sync budget in section 8.3.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - Stage
     - Clock
     - Registers
   * - scheduler
     - clk_div4
     - context select, context, descriptor
   * - descriptor queue
     - clk_div4 to clk_div2
     - 8 entries
   * - queue read
     - clk_div2 and clk_core
     - request, macro output, read pair
   * - realigner
     - clk_div2
     - two stages
   * - header check
     - clk_div2
     - one stage
   * - output queue and narrowing
     - clk_core
     - 8 entries, output register


7 Floorplan
===========

7.1 Outline
-----------

The outline is a rectangle with its long sides east and west. Its core width
is the larger of two figures: the width of the macro band plus margin, at
least 143 um, and the width from a ratio of 1.4:1. The height then follows
from a utilization of 53% of cells and macros. The planned figures are given
below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - cell area (planned)
     - 6,000 um2
   * - macro area (6 x 16.72 x 84.0 + 3 x 8.36 x 42.0)
     - 9,480 um2
   * - utilization at start
     - 53%
   * - core area
     - 29,208 um2
   * - width from 1.4:1
     - 144.4 um
   * - macro band (6 x 16.72 + 3 x 14)
     - 142.3 um
   * - core width
     - 144.4 um
   * - core height
     - 202.2 um
   * - ratio
     - 1.40

A lighter synthesis moves the balance. At 4,980 um2 of cells the ratio of
1.4:1 gives only 139.6 um, so the band sets the width to 143 um and the ratio
falls to 1.33. The floorplan script reads the cell area of the synthesized
netlist and records the outline it derives. For the netlist of section 9.3 it
derived a core of 145.692 um by 192.510 um (die 150.012 um by 196.830 um), a
ratio of 1.32, at 52.9% utilization. At RTL freeze this outline was fixed
in the flow's settings: a core of 145.692 um by 192.510 um (28,047 um2) in a
die of 150.012 um by 196.830 um (29,527 um2), ratio 1.32. This is release
1.1's outline.

Release 2.0's scheduler adds 794 registers, and its netlist has 5,907.6 um2
of cells. The same rule gives a core of 145.692 um by 199.530 um (29,070 um2)
in a die of 150.012 um by 203.850 um (30,580 um2), ratio 1.37, at 52.9%, with
the width still set by the macro band. This outline is fixed in the flow's
settings at release 2.0's RTL freeze. The floorplan reports the outline that
the derivation gives beside the fixed one, and stops when the netlist fills
the fixed core outside 53% +- 1%, or when the core is narrower than the
band. Release 1.1's outline would start release 2.0's netlist at 54.8%.

Release 2.1 gates the register clocks (section 2.4). About 7,400 enable
multiplexers go, and the gated netlist has 5,318.4 um2 of cells; release 2.0's
outline would start it at 50.9%, outside the band that the floorplan allows.
The same rule gives a core of 145.692 um by 191.700 um (27,929 um2) in a die of
150.012 um by 196.020 um (29,405 um2), ratio 1.32, at 53.0%, with the width set
by the macro band. This outline is fixed in the flow's settings in the commit
that turns gating on, and is the die-area goal of release 2.1 (29,410 um2).

Releases 2.2 to 2.4 keep this outline. Release 2.4 adds entry 1 of each map
page in registers and the short-state padding of section 10.13, and its
netlist still fills the core within 53% +- 1% (section 9.3).

7.2 Macros
----------

The macro placement is listed below. The pins of all macros are on their left
edges, on M4.

.. list-table::
   :header-rows: 1
   :widths: 26 44 14 16

   * - Macros
     - Place
     - Orientation
     - Pins face
   * - queue banks 0, 1, 2
     - south edge, west macro of pairs 0, 1, 2
     - R180
     - east
   * - queue banks 3, 4, 5
     - south edge, east macro of pairs 0, 1, 2
     - MX
     - west
   * - map page 0
     - north edge, left of centre, west macro of the pair
     - MY
     - east
   * - map page 1
     - north edge, east macro of the pair
     - R0
     - west
   * - length memory
     - north edge, west of the map pages
     - set by the flow
     - set by the flow

Pair k holds banks k and k + 3, so both words of a read pair leave through one
channel. Both orientations put the read outputs (rd_out) at the north end of
the pin edge, next to the logic above the band, and the address, enable and
clock pins at the south end. With the read outputs at the south end, the read
select of all six banks gathered low in the middle channel, and global routing
left 44 tracks of overflow at bank 4's pins (run r39). The channel inside each
pair is at least 14 um wide and holds the request registers of both macros and
the hold buffers of their inputs. The backs of the pairs abut each other and
the west and east core edges, and any width above 142.3 um goes to the three
channels. A row narrower than 14 um beside a macro would get no tap cells, so
none is left. The band is 84 um tall, and signals cross it on M5 to M7.

The 256 read outputs of a pair leave at the north end of its channel, into
the dequeue's read multiplexers, and the placer packs those multiplexers into
the channel's mouth. Global placement therefore sees a partial blockage of
40% over each mouth, from 10 um below the bank tops to 12 um above them, and
the blockages are removed before legal placement. Without them, the netlist
of release 2.3 left 17 tracks of first global-route overflow at the middle
channel's mouth, where 416 AO221 and AO32 cells stood at 51 to 57% cell
density in 22 um by 12 um; with them it left 4 (run r64).

7.3 Logic
---------

The logic follows the data flow above the macro band. The ingress sits at the
west pins with the write side east of it. The scheduler and registers sit in
the north centre under the map pages. The dequeue, realigner and output stage
lie toward the east pins, with the output, take and frame sync registers
within a few microns of the east edge, each beside its pin. The clock
generator sits at the centre of the logic region.

7.4 Pins
--------

The pins are placed by edge as listed below. The east-edge pin order is
written by the floorplan script and is part of the hand-off.

.. list-table::
   :header-rows: 1
   :widths: 10 70 20

   * - Edge
     - Ports
     - Clock
   * - east
     - fec_data[63:0], fec_word_type[1:0], fec_take, fec_frame_sync
     - clk_core
   * - west
     - s_axis_tdata[63:0], s_axis_tkeep[7:0], s_axis_tdest[5:0],
       s_axis_tlast, s_axis_tvalid, s_axis_tready, credit_valid,
       credit_dest[5:0], credit_frame
     - clk_core
   * - north
     - pclk, presetn, psel, penable, pwrite, paddr[11:0], pwdata[31:0],
       prdata[31:0], pready, pslverr
     - pclk
   * - north
     - clk_core, rst_n, scan_clk, scan_mode, scan_en, scan_in[7:0],
       scan_out[7:0]
     - none, scan_clk in shift

7.5 Power grid and layers
-------------------------

The power grid is built from the layers listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Layer
     - Use
   * - M1, M2
     - standard cell rails
   * - M4
     - macro rails, joined to M5
   * - M5, M6
     - straps over the whole core and over the macros
   * - M7
     - vertical straps, 0.544 um wide at a 10.8 um pitch, that join the
       horizontal M6 straps to M8 at every crossing
   * - M8, M9
     - straps at a 10 um pitch that form the supply pins of the block for the
       chip grid

Static IR drop is at most 3% on each rail, with 4 mW for each 256x128 macro
and 0.8 mW for each 256x32 macro. Signals are routed on M2 to M7.


8 Budgets
=========

8.1 Ports
---------

The port budgets are listed below. Each input is driven by
BUFx2_ASAP7_75t_R, and each output drives 5 fF.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Edge
     - Ports
     - Input delay
     - Output delay
   * - east
     - fec_*
     - 612 ps (65%)
     - 612 ps (65%)
   * - west
     - s_axis_*, credit_*
     - 424 ps
     - 424 ps
   * - north
     - APB
     - 5 ns
     - 5 ns
   * - north
     - scan ports, shift mode
     - 50% of scan_clk
     - 50% of scan_clk

The port budgets count from the mean clock arrival at the registers, because
the chip's tree balances the insertion delay of the block. On the east edge
941 - 612 - 30 = 299 ps remain for the flop, a buffer and the wire. The east
registers therefore sit at the pins with no logic between, and their clock
arrival must be at or below the mean.

The clock tree stage moves an east leaf whose latest register comes within
east_lead (15 ps) of the core mean at SS one level up the tree, so that it
arrives earlier. The move is left out when the level it skips would take
the leaf's earliest east register more than east_early (35 ps) ahead of the
mean, to keep the port registers within the port skew limit of 47.1 ps. On
release 2.4's first layout the level above the nine late east leaves was
the root net, and the moved registers came 55 ps ahead (port skew 54.8 ps at
SS, run r73). With those leaves left in place the port skew is 42.5, 30.9
and 24.6 ps at SS, TT and FF (commit 2929ff4).

8.2 Crossings and internal paths
--------------------------------

The budgets of the paths that shape the design are listed below. Each is to
be confirmed by the first placement.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Path
     - Time
     - Plan
   * - clk_div2 to queue macro inputs, macro outputs to clk_div2
     - 941 ps
     - request registers in the channels, 128-bit buses of at most 220 um
   * - read pair from macro to clk_div2
     - 941 ps
     - 941 - 240 - 80 - 50 - 35 = 536 ps for the bank mux and the wire,
       after the derated macro output (240 ps), skew (80 ps), clk_div2
       uncertainty (50 ps) and setup (35 ps)
   * - context reads in the write side and the scheduler
     - 1882 ps
     - registered select, 64:1 mux, registered result
   * - east outputs and fec_take
     - 299 ps
     - section 8.1
   * - registered take
     - 941 ps
     - next edge, fanout of about 70 buffered from one flop
   * - clk_core to clk_div2 and clk_div4, and back
     - 941 ps
     - one period of the faster clock, skew between trees at most 80 ps at
       crossing register pairs

A mismatch of insertion delay between two trees lands on setup at one end of
a crossing and on hold at the other, so the skew limit applies between trees
as well as within each.

The setup slack after detailed placement of the netlist of section 9.3, at the
slow corner with ideal clocks, is listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 30

   * - Clock
     - Setup slack
   * - clk_core
     - +139.9 ps
   * - clk_div2
     - +349.3 ps
   * - clk_div4
     - +573.2 ps
   * - pclk
     - +4311.5 ps

8.3 Frame-sync budget
---------------------

The frame-start word must be on fec_data at most 40 core cycles after the
cycle in which fec_frame_sync is high, at any phase of clk_div4. The output
stage holds the frame-start word at the head of its queue and releases it
exactly 40 core cycles after that cycle (section 4.7), so the bound holds
whenever the word reaches the output queue no later. The phase is the number
of core cycles from the last clk_div4 edge to the edge at which the input
register takes the pulse. Only the wait for the clk_div4 edge depends on it.

A swap request, a change of map validity or a FRAME_WORDS write performed in
the clk_div4 cycle in which the frame start reaches the scheduler restarts
the walk in that cycle (section 10.7). The restart loads entry 0 into the
current allocation at the next edge, and entry 1 into the entry queue, both
from registers, so the frame-start descriptor follows one clk_div4 cycle
later. The arrival of the frame-start word in the output queue is planned
below in core cycles for each phase.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Stage
     - Phase 0
     - Phase 1
     - Phase 2
     - Phase 3
   * - input register
     - 1
     - 1
     - 1
     - 1
   * - wait for the clk_div4 edge
     - 4
     - 3
     - 2
     - 1
   * - scheduler, two clk_div4 cycles (entry 0 from registers)
     - 8
     - 8
     - 8
     - 8
   * - descriptor queue, one clk_div2 cycle
     - 2
     - 2
     - 2
     - 2
   * - queue read, two clk_div2 cycles
     - 4
     - 4
     - 4
     - 4
   * - realigner, two clk_div2 cycles
     - 4
     - 4
     - 4
     - 4
   * - header check, one clk_div2 cycle
     - 2
     - 2
     - 2
     - 2
   * - output queue, narrowing and output register
     - 3
     - 3
     - 3
     - 3
   * - arrival
     - 28
     - 27
     - 26
     - 25
   * - restart in the frame-start cycle, one clk_div4 cycle
     - 4
     - 4
     - 4
     - 4
   * - arrival after such a restart
     - 32
     - 31
     - 30
     - 29
   * - hold to the release at 40, after such a restart
     - 8
     - 9
     - 10
     - 11

Each clk_div4 edge is also a clk_div2 edge, so no later stage waits for a
phase. The budget assumes that the descriptor queue and the output queue
hold nothing ahead of the frame-start word. The clip of the map 40 words
before the frame's end (section 10.7) ensures this whenever FRAME_WORDS fits
the frame.

A frame start that finds the walk in progress cuts it (section 10.7). The
cut is known from registers, so entry 0 loads straight into the current
allocation at that edge, and the frame-start descriptor follows one clk_div4
cycle later, as after a restart in the frame-start cycle. When the closing
piece of the old frame has no room in the frame-start cycle, it is pushed
first and the frame-start descriptor one cycle after it. The old frame's
words still in flight lie ahead of the frame-start word and leave the pins
first, against the assumption of the budget, so no 40-cycle bound is given
for the frame after a cut walk (ds_mapper Interface, section 4.4). In the
cut_walks test the frame-start word left up to 77 core cycles after
fec_frame_sync (FIGURE cut_walks_sync_latency_max, run r77).

The measured arrival is one core cycle below the plan, 27, 26, 25 and 24
core cycles at phases 0 to 3 without a restart. With CTRL.swap and
FRAME_WORDS writes swept across the frame start, the latest arrivals were
35, 34, 33 and 32 core cycles, one clk_div4 cycle more than planned for a
restart. That extra cycle was seen in 1 to 3 of about 50 frames at each
phase and has not been traced. The frame-start word left exactly 40 core
cycles after fec_frame_sync in every frame of these sweeps (run r63).
After a walk that has ended, the frame-start descriptor is pushed in the
same cycle as in release 2.3, and the arrivals have not been measured
again.

While the frame-start word is held, the words of the descriptors pushed
behind it arrive in the output queue. Descriptor k, pushed k clk_div4 cycles
after the frame-start descriptor, arrives 4k core cycles after it, and its
first word is taken after the words of descriptors 0 to k - 1. With a hold
of H core cycles between arrival and release, the output queue stays filled
as long as these words add up to at least 4k - H for every k. A clk_div4
cycle in which nothing is pushed counts as 0 words. The credit count of
the dequeue keeps the output queue from overflowing meanwhile. The hold is
13, 14, 15 and 16 core cycles at phases 0 to 3 without a restart, at least
8 after a restart in the frame-start cycle by the plan, and 5 in the latest
arrival measured. After a cut walk the old frame's words in flight leave the
pins during the hold, and only the part of the hold beyond them covers the
new frame. The scheduler counts the hold in that way (section 10.12).

After a restart, entry 1 enters the next allocation at the end of the
frame-start descriptor's cycle and the current allocation one cycle later,
when allocation 0 has left in that descriptor. At most one clk_div4 cycle
without a push therefore follows the frame-start descriptor. The length of
entry 1's first frame is read in the cycle after the restart, through the
views, and is there when entry 1 becomes current. After a cut walk's
restart the views are made one cycle later, from the entry queue, so that
read can come a cycle later and a wait for its length covered by the words
in flight can follow (section 10.12). Release 2.3 read entry 1
from the map SRAM in the restart cycle, so it became current four cycles
after the frame-start descriptor, and an 8-word allocation 0 pushed in one
descriptor fell 8 words behind.

Later in the frame, and in steady state, a descriptor of fewer than 4 words
brings less than the pins take in its cycle, because they take 4 words in each
clk_div4 cycle and at most one descriptor is pushed in it. Such descriptors
are a one-lane rest of a frame, fill of at most 4 words while a length is
awaited, and the aborted fragments of violation 4 (ds_mapper Interface,
section 3.3). The scheduler counts the words in flight and the rest of the
hold as the cover of the output. Below SHORT_MARK core cycles of cover it is
in the short state of section 10.13. There, while 8 or more words of the
allocation are left, every descriptor brings at least 4 words or ends a
frame whose next fragment is known to bring 7 words or more.

With fewer than 8 words left, the end of the allocation is padded while the
cover and the words left together come to at most SHORT_MARK. The
descriptor then covers all of the last words, so together with the
descriptor before it, which had at least 8 words left, it brings at least 4
words a cycle. With a larger sum the last words can take two descriptors
and still leave at least 22 core cycles of cover, 30 less the 8 core cycles
that the pins take in two clk_div4 cycles. That covers the next descriptor,
which needs 18 core cycles from its push to the pins and one clk_div4
cycle, so these words are sent as outside the short state.

The rules leave two kinds of cycle without a push in the short state: the
one after a restart's allocation 0, and the waits for a length, which the
words in flight must cover (section 10.12). A run of short descriptors
therefore lowers the cover only down to the short state, and in it the words
pushed keep up with the pins over each allocation or leave the cover that
the next descriptor needs.

The output queue cannot run empty inside an allocation while the conditions
below hold. They are argued from the rules and checked by the runs of section
11, not proven.

* The frame-start word reaches the output queue by the arrivals planned
  above, on which the hold that the scheduler counts (HOLD_COVER, section
  9.1) rests. After a cut walk it reaches the queue behind the old frame's
  words in flight, and the count takes in only the hold beyond those words
  (section 10.12). In a frame that takes the untraced extra clk_div4 cycle
  the real hold is 4 core cycles shorter than that count.
* fec_take is high from the frame start on. A low take only lengthens the
  cover.
* The path from the descriptor queue to the output queue keeps its rate of
  one read pair in each clk_div2 cycle (section 4.5).
* A descriptor is pushed in each remaining clk_div4 cycle of the short state. A
  full descriptor queue, or a fragment of 4 words that waits while the queue
  is half full (section 10.6), would leave a cycle without a push. Neither
  case has been examined for the short state.

The frame-start run of section 11, cut_walks included, passes at bench
seeds 1 to 40 at NUM_DEST 64 and 48 in the cycle-based simulator and at
seeds 1 to 8 in the event-driven simulator, with the output stage's
assertion on and the frame-start word at 40 core cycles at every phase in
every frame whose walk was not cut (run r77).


9 Sizes
=======

9.1 Parameters
--------------

The sizing parameter is NUM_DEST, the destination count. The parameters and
the scheduler's constants are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Name
     - Value at 64
     - Rule
   * - NUM_DEST
     - 64
     - destinations, accepted 48 to 64
   * - DEPTH
     - 24 words
     - 2 x floor(768 / NUM_DEST) queue words of 16 bytes (384 bytes at 64)
   * - SLOTS
     - 4
     - floor(256 / NUM_DEST) frame slots per destination
   * - queue words
     - 1536
     - six macros of 256 words
   * - MIN_ALLOC
     - 8 words
     - smallest map allocation
   * - FILL_MAX
     - 8 words
     - longest fill piece
   * - IN_FLIGHT_LIMIT
     - 48 words
     - a descriptor is pushed only while fewer words are pushed and not yet
       taken
   * - IN_FLIGHT_LOW
     - 32 words
     - words in flight needed for a short fragment, and below which fill is
       pushed
   * - HOLD_COVER
     - 35 core cycles
     - frame-start hold left at the clk_div4 edge that brings the frame
       start to the scheduler, counted beyond the old frame's words in
       flight as cover in the length wait and the short state (section
       10.12)
   * - MAX_FRAME
     - 16383 bytes
     - longest client frame

DEPTH is even so that a ring alternates between even and odd banks across its
wrap. TDEST and credit_dest stay 6 bits for all values of NUM_DEST. NUM_DEST
stays 64, the largest count that a 6-bit TDEST allows. Each destination moves
about 260 cells.

9.2 Planned size
----------------

The first estimate of synthesized cells at NUM_DEST = 64 is listed below by
part.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Cells
   * - write side
     - 6,000
   * - scheduler
     - 10,000
   * - realigner and dequeue
     - 4,500
   * - memory request and read-pair registers
     - 3,000
   * - the rest
     - 7,500
   * - total synthesized
     - 31,000

The estimate of 48,000 placed instances, with taps, clock tree and repair
buffers, is not reached at 64 destinations, and the block is not padded to
reach it. The planned size is therefore corrected to about 37,000 synthesized
cells and, before the clock tree and hold buffers, about 43,500 placed
instances.

9.3 Measured sizes
------------------

The measured sizes are listed below at NUM_DEST = 64. Release 2.1's column
is the gated synthesis of the same RTL and the detailed placement of run
r54's layout (section 2.4). Release 2.0's
synthesis is that of the RTL of commit 7d1662a, which rtl/ still holds (run
r38), and its placement is the detailed placement of run r39's layout,
before the clock tree and hold buffers. Release 1.1's column is make synth at
commit 6bc2cc0 and the detailed placement of that netlist. Cell counts are
those of the synthesis report, which counts the nine macros as cells.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Quantity
     - Release 2.1
     - Release 2.0
     - Release 1.1
   * - synthesized cells
     - 31,749
     - 40,302
     - 36,631
   * - registers
     - 9,731
     - 9,731
     - 8,932
   * - synthesized area
     - 14,605 um2
     - 15,195 um2
     - 14,652 um2
   * - of which macros
     - 9,480 um2
     - 9,480 um2
     - 9,480 um2
   * - placed instances
     - 37,518
     - 47,597
     - 43,495
   * - of which tap and end cells
     - 4,147
     - 4,276
     - 4,159
   * - utilization after placement
     - 0.560
     - 0.563
     - 0.561

After the clock tree, hold repair and routing, release 2.0 has 49,862
placed instances without fill (16,526.3 um2, utilization 0.569), above the
planned 48,000 (run r49; run r39 before the banks were turned: 49,692).
Release 2.1 has 40,421 (15,893.2 um2, utilization 0.569 of its smaller core;
run r54's layout): the gates take some 7,400 enable multiplexers out.

The synthesis of release 2.4 is compared with release 2.3 below, for the
block and for the scheduler alone. Release 2.4's figures are those of commit
8bf3baf (make synth floorplan and make unit-scheduler), and the release run
replaces them (run r74: 34,024 synthesized cells, 9,895 registers). Release
2.3's block figures are those of run r69, and its scheduler figures are make
unit-scheduler at its RTL.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Quantity
     - Release 2.4
     - Release 2.3
   * - synthesized cells
     - 34,272
     - 33,729
   * - registers
     - 9,885
     - not recorded
   * - cell area without macros
     - 5,581.2 um2
     - 5,515.6 um2
   * - utilization of the frozen core at floorplan
     - 0.539
     - 0.537
   * - scheduler cells
     - 15,696
     - 15,281
   * - scheduler registers
     - 3,183
     - 3,171
   * - scheduler area
     - 2,198.4 um2
     - 2,149.2 um2
   * - scheduler worst slack, unit synthesis
     - -13.8 ps
     - +2.2 ps

map_pages adds 46 registers for the copies of entry 1, and the scheduler 12.
The dequeue's pad count adds 3 bits to each of its 8 queue entries. The
scheduler synthesized alone ends 13.8 ps short of its clock, and the slacks
of the block after layout are +87.8 ps setup at func SS and +13.1 ps hold
at FF (run r74).


10 Scheduler rules
==================

10.1 Walk
---------

At each frame start the scheduler walks the active map page from entry 0.
Allocation n occupies the word positions that follow allocation n - 1, and
every word in it is a header or payload word of the destination of entry n,
or idle. The
walk ends after the entry marked last, or after entry 255. The outcome at the
pins is defined in the ds_mapper Interface, section 4.4.

10.2 Descriptor rate and minimum allocation
-------------------------------------------

The scheduler pushes one descriptor in every clk_div4 cycle while the rules
below allow it, successive fragments of one destination included. A clk_div4
cycle is 4 core cycles and the pins take a word in each core cycle, so
descriptors must average at least 4 words.

An allocation in which one frame ends and the next begins needs two
descriptors. At 4-word allocations, 64 destinations and 64-byte frames, every
third round needs two descriptors in 4 words, one per 2 core cycles, and the
output runs empty inside an allocation. The minimum allocation is therefore 8
words, at which two descriptors average 4 words each. A shadow write of a
smaller size is refused with PSLVERR.

10.3 In-flight limit
--------------------

A descriptor is pushed only while fewer than 48 words are pushed and not yet
taken at the pins. The scheduler counts the words that it pushes and compares
them with taken_words from the output stage. The limit keeps the scheduler
close to the pins, so that it decides about fill late and sends data that
arrives during a long fragment in the same allocation. It still covers the
loop of about 27 core cycles from the push decision to the pins, with room
for the next descriptor. The low mark of 32 words in flight governs fill and
short fragments (sections 10.4 and 10.6).

10.4 Fill pieces
----------------

Words of an allocation that its destination cannot fill become fill pieces of
at most 8 words. While the length of a closed frame of the destination is
still awaited, a fill piece is at most 4 words, so that the fragment behind it
follows soon. A fill piece never leaves exactly one word of the allocation
when this can be avoided. The short pieces let data that arrives during a
fill be taken at the next descriptor. The last 9 words of an allocation are
one piece of 9 words, because a split into 7 and 2 would give an 11-word
allocation that ends a frame with one lane three descriptors of fewer than 4
words each (section 10.2), and a map of such allocations would drain the
output queue (run r38). In the short state of section 10.13 a fill piece with
fewer than 8 words of its allocation left covers the whole rest.

When nothing can be sent, a fill piece waits while at least 32 words are in
flight and is pushed once fewer are. Data that arrives meanwhile then leaves
as a fragment instead of queueing behind fill that was pushed early. The last
single word of an allocation can only be fill and is pushed at once.

10.5 One-word remainder
-----------------------

A fragment needs a header and at least one payload word, so a single word left
at the end of an allocation can only be idle. A fragment therefore does not
leave exactly one word of its allocation when it can avoid it. If a header and
k lanes would leave exactly one word and k is at least 2, the fragment carries
k - 1 lanes. The next fragment, a header with the held lane or more, then
fills the last two words.

One lane of a frame against 3 words of the allocation cannot be filled
either way, because the lane's fragment leaves one word and a fragment of
the next frame needs two. The split of a frame whose length is known never
leads to this case, because the rule above applies to its rest. A fragment
of a frame that is still open can, because the frame may end with one more
lane. If a header and k lanes of an open frame would leave exactly 3 words
and k is at least 2, the fragment therefore carries k - 1 lanes. The 4 words
left then face at least 2 lanes of the frame, which fill them under the
rules of this section.

A fragment that holds back a lane under either rule is never replaced by a
fill piece under section 10.6, because the fill would take the words that
the held lane is to fill. Neither rule holds back a lane when idle words
follow the fragment to the allocation's end (section 10.13), because the
words kept for that lane would go idle in any case.

With every destination backlogged, an allocation is filled with header and
payload words for as long as the frames that its destination had in the
block at its start last (ds_mapper Interface, section 4.4). Idle words can
follow them in a longer allocation, because a freed frame slot returns only
with a credit of its own destination. One case is left open within those
words. An open frame with a single lane available against 5 words cannot
hold back a lane, and if that lane's
fragment is pushed and the frame then ends with one more lane, one idle word
follows. An empty aborted fragment (section 10.9) is a header without
payload, so it counts as idle, not as fill.

10.6 Short fragments
--------------------

The rules below apply to a fragment that ends neither its frame nor its
allocation. Sizes are in output words, the header included.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Fragment
     - Rule
   * - shorter than 4 words
     - pushed only while at least 32 words are in flight, otherwise a fill
       piece is pushed instead
   * - 8 words or fewer
     - waits while 40 or more words are in flight
   * - shorter than 5 words
     - also waits while the descriptor queue is at least half full (4 of 8
       entries)

Without these rules a destination whose data arrives slowly would be sent as a
string of short fragments, each taking a descriptor cycle for few words, and a
descriptor queue full of them would stop the scheduler while the output
drains. While a fragment waits, its data grows.

10.7 Frame start, clip and open fill
------------------------------------

The first descriptor of each frame carries frame_start. It is the first
fragment of allocation 0, or a fill piece when the destination of entry 0 has
nothing to send, in which case the frame-start word is idle.

Entry 0 of the next frame is preloaded when the walk loads its last
allocation, under the plan of that frame: the page that the swap decision
gives, the map's validity and the clip limit from FRAME_WORDS. A change of
any of them before the frame start restarts the walk at entry 0. When the
current allocation is free or holds the entry 0 of the old plan, the
restart loads entry 0 from its registers straight into it (a direct
restart). Unless entry 0 is marked last or the map is invalid, entry 1 joins
the entry queue from its registers at the same edge, behind entry 0 when
entry 0 does not load straight in, and the SRAM reads go on from entry 2.
The clip by FRAME_WORDS and STATUS.overrun are still taken for entry 1 in
the next allocation. A restart in the clk_div4 cycle in which the frame
start reaches the scheduler delays the frame-start descriptor by one cycle
(section 8.3).

A direct restart loads the current allocation's length register from the
context read and from the lengths in the lookahead and the closes of the
write side, in the same way as a load from the next allocation. When the
first frame's length is in none of them and the frame is closed, its read
is issued in the restart cycle, ahead of every rank of section 10.11. A
frame-start piece whose length arrives in the next cycle is the frame-start
word alone, so that the data follows it at once. Release 2.3 cleared the
length at a direct restart, and the frame-start descriptor was a 4-word fill
even with the length in the lookahead.

The scheduler clips the map so that the last word of the last allocation is at
position FRAME_WORDS - 41 or earlier. The allocation that would cross that
position is shortened to end at position FRAME_WORDS - 41, later entries are
skipped, and STATUS.overrun is set.
The last descriptor of the map carries open_after, and idle words follow until
the next frame start. Only these idle words are ever cut by a frame start, so
no fragment crosses into the next frame.

If fec_frame_sync arrives before the walk has finished, the frame start cuts
the walk. The walk stops after the descriptor in progress, the rest of the
map is skipped for that frame, and STATUS.overrun is set. The cut is known
from registers, so the walk restarts at that clk_div4 edge as a direct
restart, and the frame-start descriptor follows one cycle later. The old
frame ends with a closing piece, one idle word that carries open_after. It
is pushed in the frame-start cycle when the in-flight limit and the
descriptor queue leave room, and is otherwise owed and pushed ahead of the
frame-start descriptor as soon as there is room.

10.8 Map validity and swap
--------------------------

After rst_n page 0 is active, page 1 is the shadow page, and the map is
invalid. While it is invalid, each frame is one frame-start idle word
followed by idle. A swap request is pending until the next superframe
boundary, where the pages exchange and the map becomes valid. A swap touches
no byte state of any destination, so a fragment in progress continues in the
next allocation of its destination under the new map.

The map pages are not cleared by rst_n. The SRAM keeps what it held and the
registers of entries 0 and 1 are reset, so the contents of both pages are
undefined after rst_n. Software writes the shadow page in full before it
requests a swap.

10.9 Aborted frames
-------------------

A protocol violation never withdraws a published word. The words of a bad
frame that were written before the violation stay in the queue and are sent.
The write side closes the frame as aborted with the bytes written, and the
last fragment of the frame carries aborted = 1. When all written bytes have
already been sent, that last fragment is empty, a header with length 0. The
newest word of an open frame is not held back from the scheduler, so empty
aborted fragments do occur in operation. A frame with no written word
produces nothing at the pins. Credits for published
words come only from the dequeue, and credits for units that were never
written come only from the write side, so no credit returns twice.

10.10 Frame slots
-----------------

Each frame length that the scheduler takes frees one frame slot. The slot is
released when the frame is committed, or earlier when a length read ahead is
kept for a later frame. Slots are released in frame order, because the write
side reuses the length entries in order. The scheduler pulses slot_freed to
the write side and to the dequeue.

Once its slot is released, a frame's length entry may be rewritten by a later
frame of the destination, so the kept length is the only copy. It is kept
under these rules, which release 1.2 added as an ECO and release 2.0 carries
in the RTL.

* A kept length is never dropped and never read again from the length
  memory. It stays until its frame is committed, and its slot is not
  released a second time at the commit.
* Only the first uncommitted frame of a destination can have released its
  slot early, when its own length read returns. A length read for a later
  frame of the destination is kept without releasing its slot.
* While its destination is in one of the walk's stages (the first three
  positions of the entry queue, the two views, the next or the current
  allocation), a kept length is held in a lookahead entry. At most two
  lookahead entries are held at a time.
* A held entry whose destination is in none of these stages is parked in
  the destination's context, one entry a clk_div4 cycle, and its lookahead
  entry is freed. The parked length is used for the frame's commit when the
  destination is served again, and no length read is issued for that frame.
* The parked store is one length a destination (valid, aborted, tail and
  lanes, 12 bits), 768 bits for 64 destinations. It cannot overflow,
  because a destination has at most one early-released length.

A held entry is parked by the end of the second clk_div4 cycle in which its
destination is in none of the stages, because one entry is parked a cycle
and at most two are held. An assertion in the scheduler fails a simulation
in which an entry stays ready to park for three cycles.

The context array is written at the clk_div4 edge, so a length parked at an
edge is in the array only after that edge. A restart that loads entry 0
straight into the current allocation (section 10.7) can meet such a park,
because entry 0 is in none of the stages before that edge. The restart takes
the parked length into the context that it loads, in the same way as it
takes the current allocation's write-back. The next allocation loads only
the destination at the head of the entry queue, which is never parked, and
the current allocation takes the next allocation's context from its
register, so these loads need no forwarding. A view can be made for an entry
that joins the front at the same edge, from the map memory or, at a restart,
from the registers of entries 0 and 1. No view is made for a destination
whose length is parked at that edge, because its read misses the park.
Release 2.3 loaded the restart's context from the array alone, and a frame
slot of the restarted destination was returned twice (swap_one_entry,
section 11).

A destination that a swap removes from the active page is out of the walk's
stages once the old page's walk has ended and the new page is active. Either
restart of the walk, by the swap request's preload or at a walk that
fec_frame_sync cuts (section 10.7), loads only the new page's first entry
and clears the next allocation, the views and the current allocation. No
held entry of an old destination is added after that, because a length is
kept only for a destination in one of the stages when its read returns.
The held entry of a removed destination is therefore parked within the
first two clk_div4 cycles in which the new page is active and the old
page's walk has ended. A cut walk ends at the frame start, because its
restart does not wait for the closing piece. After any sequence of swaps,
held entries of destinations outside the active page keep no destination in
the map from early release or from the lookahead entries. Release 1.1 kept
such an entry held until the destination was served again, and while two
were held no other length was released early.

The dequeue keeps a count of pending slots for each destination. A pending
slot leaves with the next word credit or drop credit that the block returns for
that destination, which then carries credit_frame = 1. When both fall in one
cycle, the word credit leaves first and takes the slot.

With 64-byte frames, the four frame slots of one destination cover 36 output
words. In steady state the slot loop takes about 24 + N core cycles for a
credit-to-beat delay of N, which the 36 words cover up to about N = 12. At the
start of each PON frame the destination has had no word credits during the
open-ended fill, so its released slots cannot return until its data flows
again. The hold of the frame-start word (section 4.7) lets that first credit
leave 10 to 19 core cycles before the frame-start word is on fec_data, and
in the single run the head of the map lost no word at delays of 1 and 2. For one destination with 64-byte
frames, full rate is measured to hold up to a delay of 13 core cycles, and
the fill falls to 99.32 % at 14 (run r67). The figures are given in the
ds_mapper Interface, section 3.2.

Release 1.1 kept such an entry held until the destination was served again.
With two removed destinations holding lengths, one remaining destination of
64-byte frames filled 99.16 % of its allocated words at a credit-to-beat
delay of 9 core cycles, against 100.00 % for a control of the same pages and
traffic with nothing kept, and 99.68 % at a delay of 1 (run r29). Release 1.2
fills 100.00 % in the same case.

The last position of the entry queue is not a stage. No stage reads the
context of a destination there, so a parking at that position loses nothing,
and a held destination stands there only while it is also the current
allocation, because it leaves its last stage only when the current
allocation changes, after which the queue holds at most three entries. In
release 1.2 the comparison at that position could never decide a parking
(run r34, mutant 24), so release 2.0 leaves it out.

Release 1.2 also released a second frame early together with the first
frame's commit. That release changed no fill and no credit in any run. In
the single run, 3,224 slots were released at a commit and 22 when a length
read ahead was kept, because a frame's length mostly arrives with its close
while the destination is served. A trial copy of the scheduler without that
release filled exactly as release 1.2 at credit-to-beat delays of 10, 11 and
12 core cycles (24,616, 24,616 and 24,528 of 24,720 words), and at 13, 14,
16 and 20, and in the removed-destination case at delays of 1 to 16 its
credits matched release 1.2's cycle for cycle (run r34). Release 2.0 leaves
it out. Without it the parked store is bounded by the first rule alone,
since only the read of a destination's first uncommitted frame releases a
slot, and the logic has no term whose outcome no run can see.


10.11 Length reads and the lookahead
------------------------------------

A length is needed when the walk reaches a closed frame whose length was not
taken at its close. One length read can be issued in each clk_div4 cycle, and
its length can be used two cycles later. A destination of 64-byte frames can
need a new length in every clk_div4 cycle, since each frame is one descriptor
of 9 words. The reads must therefore stay two cycles ahead of the walk. They
are issued in the walk's order of need, listed below, and a candidate is
skipped while its length is in the lookahead or on its way.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rank
     - Length
   * - 1
     - the current destination's first uncommitted frame
   * - 2, 3
     - its second and third uncommitted frames, while the allocation reaches
       the second (the first frame's known length leaves room) or while the
       first frame's length is on its way
   * - 4, 5
     - the next allocation's first two frames
   * - 6 to 9
     - the first two frames of each of the two waiting allocations (views)
   * - 10
     - the current destination's second and third frames when the
       allocation does not reach them

The read of a direct restart's first frame (section 10.7) goes before all
ranks. The views are formed from the entries that hold the front of the
entry queue after the edge, the entry arriving from the map memory at that
edge included, and after a restart from the registers of entries 0 and 1.
At a cut walk's restart no view is made in that cycle, and the views are
formed from the entry queue at the next edge. An entry that loads into the next allocation from view 0 takes the view's
count of closed frames for its reads in its first cycle there, so its reads
do not wait a cycle for its own count.

The six lookahead entries hold the lengths of the lowest ranks. A returned
length replaces the entry of the highest rank if that rank is higher than
its own, and is dropped otherwise. A held entry is never replaced. Each rank
is taken afresh in every cycle as the stages move.

10.12 Awaited lengths and underflow
-----------------------------------

While the length of a closed frame is awaited, the scheduler waits for it
rather than push fill, as long as the words in flight cover the wait. The
read of the current destination's first frame has the first rank, so it is
issued in the first cycle of the wait, if it is not already on its way, and
its length can be used two cycles later. A descriptor pushed then is
registered at the next clk_div4 edge and reaches fec_data 14 core cycles
later (ds_mapper Interface, section 3.2). The words in flight must cover
4 core cycles for each cycle of the wait and 18 more, so the scheduler waits
while at least 26 words are in flight, or 22 when the length arrives in the
next cycle. Below that it pushes a fill piece of at most 4 words (section
10.4). The low mark of 32 words still governs fill while the destination
has no data (section 10.4).

Until the frame-start word is released, the pins take only the old frame's
words still in flight, so the part of the hold beyond those words counts as
words in flight. The hold is 35 core cycles (HOLD_COVER) at the clk_div4
edge that brings the frame start to the scheduler and 31 at the next edge.
The count loaded at that next edge is 31 less the old frame's words pushed
and not yet taken, the closing piece of a cut walk included when it is
pushed in the frame-start cycle, and not below 0. It falls by 4 at each
later edge, and by 5 at the edge after an owed closing piece is pushed.
While old words remain, the pins take them during the hold, so
the part of the hold beyond them stays the same while the count falls. The
count therefore undercounts the cover and never overcounts it. After a walk
that has ended no old word is in flight when FRAME_WORDS fits the frame,
because the clip ends the map 40 words before the frame's end (section
10.7), and the count is the whole hold. The same count serves the short
state (section 10.13).

In the short state of section 10.13 two rules change the wait. Once the hold
is over, the lower count for a length that arrives in the next cycle does
not apply, because no other descriptor refills the output queue
meanwhile. With fewer than 8 words of the allocation left, there is no wait
while the end of the allocation is padded, and a fill piece covers the
rest. With a larger sum of cover and words left the scheduler waits as
above, and a fill piece pushed when it does not wait still covers the rest
of the allocation.

Release 1.1 pushed fill for an awaited length below 32 words in flight, and
read lengths in a fixed order: the first frames of the next and the waiting
allocations came before the current allocation's second and third frames,
the next allocation's second frame only one cycle after it had loaded, and
the waiting allocations' second frames not at all. At the frame start the
words in flight rise from zero, so an allocation reached within a few cycles
of the start needed lengths that had not been read. Three cases were read
cycle by cycle (run r38).

* Two 8-word allocations at the front of the map were each the current
  allocation for one cycle. The allocation behind them, with 64-byte frames,
  became current two cycles after the frame start with its first frame's
  length in the lookahead but not its second, because it had been a waiting
  allocation until the cycle before. The second frame's read was issued
  then and arrived two cycles later, with 25 words in flight, and a 4-word
  fill piece was pushed in front of data that had waited for over 200
  cycles.
* In the middle of a frame, the current allocation's second and third
  frames ranked behind a waiting allocation's first frame and the next
  allocation's second frame, and their reads came too late with 29 words in
  flight.
* At the frame start the six entries held a held length, the next
  allocation's two frames, two waiting allocations' first frames and the
  current allocation's second frame. The current allocation's third frame,
  needed two cycles after the start, was dropped on return and read again
  in every second cycle, and the fill came with 21 words in flight.

Release 2.0 reads in the order of the table in section 10.11, keeps the
lengths of the lowest ranks, and waits for an awaited length as stated
above. In trial maps of 64 backlogged destinations with runs of 8-word and
24- to 64-word allocations at the frame start, and with frames of 64 bytes
or of 64 to 128 or 1500 bytes, release 1.2 left 983 underflow words in 48
runs, and release 2.0 none in 360 runs (run r38).

10.13 Short-state padding
-------------------------

While the output has little cover, the scheduler follows short fragments
with idle words in the fragment's own descriptor, so that each descriptor
brings the 4 words that the pins take in a clk_div4 cycle (section 8.3). The
constants are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Name
     - Value
     - Use
   * - SHORT_MARK
     - 29
     - the short state holds while the words in flight and the counted rest
       of the frame-start hold (section 10.12) are below this count, and an
       allocation's end is padded while they and the words left come to at
       most this count
   * - PAD_END
     - 8
     - words of the allocation left below which its end can be padded
   * - PAD_FRAME
     - 4
     - words from its header up to which a short frame-ending fragment is
       followed by idle words
   * - LENGTH_WAIT
     - 26
     - words in flight that a wait for a length needs in the short state
       once the hold is over (section 10.12)

The count for the short state is registered one cycle ahead from the words
taken at the pins, in the same way as the count for the length wait, and
the short state does not hold until the frame-start descriptor is pushed,
because in the frame-start cycle the count does not take in the hold yet.
In the short state a fragment is followed by idle words in two cases only.

* Its header is placed with fewer than 8 words of its allocation left, the
  cover and the words left come to at most SHORT_MARK, and it does not fill
  the allocation. Idle words follow it to the allocation's end, and no lane
  is held back under section 10.5.
* Its header is placed with 8 or more words of its allocation left, it ends
  its frame, aborted or not, and it is shorter than 4 words with its header.
  Idle words follow it up to 4 words from its header. This case does not
  apply when the next frame's known length gives the next fragment 7 words
  or more, which make up for the short one, so that a long allocation keeps
  its data.

With fewer than 8 words left and a larger sum, the last words can take two
descriptors with cover to spare (section 8.3). They are sent as outside the
short state, without idle words, and lanes are held back under section
10.5.

A fill piece pushed in the short state with fewer than 8 words left covers
the rest of the allocation, also when a length is awaited, and the
scheduler does not wait for a length while the end is padded (section
10.12). The idle words of a fragment are 0 to 6 and travel in its fill_words
field (section 4.4). The dequeue sends them as idle halves after the last
lane (section 4.5). The ds_mapper Interface, section 4.4, gives the
positions at which these idle words can appear.

The short state is reached mainly in the first clk_div4 cycles of a frame,
when few descriptors lie ahead of the frame-start word, and in runs of short
frames or aborted fragments. Outside the short state no idle word follows a
fragment.


11 Verification plan
====================

The self-checking testbench drives only the top ports and compares them with a
SystemVerilog transaction model of the ds_mapper Interface. It reassembles the
byte stream of each destination from the fragments at the east pins and
checks that no byte is lost, repeated or misplaced. It also checks frame
structure and positions, the header check, the frame-sync latency, the credits
after traffic drains, and the registers. It is written from the documents, not
from the RTL. Frames and superframes are shortened through fec_frame_sync, with
FRAME_WORDS programmed to match, so that each run fits about 40,000 core
cycles. Each run ends with BENCH PASS or BENCH FAIL and runs in the simulator
and in Verilator.

A run can hold several tests, named in order in ``+test`` and separated by
commas. Every test after the first starts with the frame syncs and traffic
stopped, the bench and model knobs at their defaults, the model's counters
cleared and the seed drawn again, and then resets the block as a run of its
own does. The cycle count, the longest frame-sync latency and the error
count are kept over the whole run, and each test prints its own summary line.

In every test the model holds the frame slots returned for each destination
to the frames of that destination that have ended at s_axis. A frame ends at
its TLAST beat, or at the first dropped beat of a bad frame, which is its
violating beat. A bad frame with no written word counts only if its first
unit held a word credit, because only then is its slot returned (ds_mapper
Interface, section 3.3). After a second beat of another TDEST (violation 2)
one more slot may come back for the destination of that beat. Each credit
with credit_frame = 1 must leave the slots returned at or below this count, so a
slot returned twice for one frame, or ahead of its frame's end, fails the run
at the credit that carries it.

At the end of a run every slot must be back, except one slot of a
destination whose frame ended with an empty aborted fragment. That slot
leaves with the next credit of the destination that carries no slot
(ds_mapper Interface, section 3.3). It may stay in the block when every
later credit of the destination already carried a slot, as in a chain of
one-credit frames. The end check fails when a credit without a slot came in
or after the 11th core cycle before the empty header, because that credit
must have taken the slot.

The tests are listed below with the review findings that they cover
(ds_mapper Design Review).

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Run
     - Covers
     - Findings
   * - workload
     - all 64 destinations backlogged, allocations of 8 to several hundred
       words with odd sizes, frames of 64 to about 1500 bytes, take always
       high, with both figures printed and the activity for power, in two
       maps drawn from the seed, the second swapped in under load, and ID
       read under load
     - DR-10, R2-1, R2-5
   * - swap
     - map swaps under sustained load at all four fec_frame_sync phases
       against clk_div4, byte exact
     - DR-4, R2-3
   * - reset_core
     - rst_n alone in mid-traffic, then an AXI beat, fec_frame_sync and
       fec_take in the first cycle in which s_axis_tready is high, an APB
       access right after release, credits reset, s_axis_tready first high
       after edge 12 of each of the three releases
     - DR-6, R2-3
   * - reset_apb
     - presetn alone during a write and a read, an access in the first pclk
       cycle after it, and rst_n alone during an access, then accesses and
       frame syncs swept across the rst_n release and a swap pending at
       rst_n
     - DR-7
   * - errors
     - each protocol violation, with counters, credits and aborted fragments,
       the empty one included, and a violation on a destination under read
       with its word and drop credits counted apart and DROP_BEATS read and
       cleared while it counts
     - DR-9, R2-4
   * - min_alloc ``+front_runs=1``
     - seven destinations in 12- and 16-word allocations from an invalid map,
       then 8-word allocations, 64 destinations, 64-byte frames, take always
       high, then runs of 8-word and of 24- to 64-word allocations of
       64-byte frames at the frame start, without an underflow word
       (section 10.12, run r40)
     - DR-5, R2-2
   * - sparse
     - partly empty and empty destinations, an empty entry 0, long
       allocations with data that arrives at the output rate
     - DR-1, R2-1
   * - overrun
     - a map longer than FRAME_WORDS - 40, the clip, STATUS.overrun and the
       40-cycle bound
     - DR-8
   * - single ``+removed=1 +slot_loop=1 +held_pair=1 +held_restart=1``
     - one destination with 64-byte frames in one allocation of 1500 words,
       then in allocations of 40, 24 and 16 words, take always high, at a
       credit-to-beat delay of 1 core cycle, with the fill recorded at 12
       cycles, each frame slot returned by the word credit of its frame's
       first queue word. The traffic manager's slot loop at the frame start
       with the destination at the head, in the middle and at the end of
       the map, at delays of 1 and 2 core cycles, against the bound of the
       ds_mapper Interface, section 3.2. Four destinations with kept lengths
       removed by swaps, one of them at a walk that fec_frame_sync cuts,
       with every frame slot held to the same bound and the fill of the
       remaining destination compared with the case's control. Two
       destinations that keep lengths after a swap has removed a
       destination with a held length (held pair), and a held length in
       the last lookahead entry at a swap request's preload (held
       restart), each with its frame slots counted (section 10.10, runs
       r29, r40 and r47)
     - DR-2, F-1
   * - swap_one_entry
     - destination 46 backlogged with frames of 64 to 300 bytes in a map of
       twelve allocations (134, 86, 40, 99, 164, 100, 171, 103, 40, 57,
       177 and 23 words), FRAME_WORDS 1251, fec_frame_sync every 1254 core
       cycles, SUPERFRAME 1. In the map's second frame the pages swap to one
       12-word entry of 46, whose allocation leaves in the frame-start
       descriptor, so the walk restarts at entry 0 while a held length of 46
       can be parked (section 10.10). The pages then swap back and forth
       at credit-to-beat delays of 0 to 4 core cycles, with frame sizes and
       write times drawn from the seed. A second part shares the long map
       with destination 20 under a FRAME_WORDS of 800 to 1000 that clips
       it, the one-entry page holding either destination.
     - F-2
   * - odd_sizes
     - odd allocation sizes, fragments that end in either half, last entries
       with odd word counts
     - DR-3, DR-10, R2-5
   * - take_gaps
     - a random take pattern (about 84% high) with random frames, byte exact
     - none
   * - sync_meet
     - CTRL.swap writes and FRAME_WORDS writes (1100 and 1090) with the
       pulse 2 to 50 core cycles after their setup phase, one lead a frame,
       and CTRL.swap writes at the first frame start after each of 49 rst_n
       releases at the same leads, both pages alike. The pulse's phase
       against clk_div4 steps by one at each lead and by one more at every
       fourth, so that each four leads meet all four phases and all 16
       pairs of pulse and write phase recur in each sweep. The frame-start
       latency is counted by phase and printed as FIGURE lines.
     - none
   * - short_heads
     - a swap meeting every frame start, allocation 0 of 8 to 12 words
       followed by the rest of its destination's 20 words, byte exact with
       word positions checked
     - R2-2
   * - short_aborted
     - 16 destinations in allocations of 8 to 13 words, one frame in three
       of 16, 24 or 40 bytes that ends in violation 4, byte exact with word
       positions checked
     - section 8.3
   * - short_aborted_all
     - as short_aborted, with every frame short and ending in violation 4
       (also short_aborted with ``+short_all=1``), so that runs of frames
       closed by a violation each wait for a length read of their own
     - section 8.3
   * - swap_short_maps
     - 16 destinations spread over the codes (0, 4 ... 60 at NUM_DEST 64,
       0, 3 ... 45 at 48),
       frames of 72, 88 or 104 bytes with idle cycles between and inside
       units, a credit-to-beat delay of 0, take always high, fec_frame_sync
       every 401 to 407 core cycles and FRAME_WORDS 20 below. Every ten
       frames a new map holds each destination once in random order, in
       allocations of 8 or 9 words, 25 maps in about 250 frames. Each
       CTRL.swap write is aimed at the clk_div4 cycle in which the frame
       start reaches the scheduler, which restarts the walk. The lead of
       each fec_frame_sync phase moves one core cycle later after a swap
       taken at that boundary and two earlier after one deferred to the
       next, so most writes land just before that cycle, and every phase
       must meet both outcomes. The model takes the page of such a swap
       from the frame's first header. Byte exact with word positions
       checked.
     - R2-2
   * - swap_aborted_maps
     - as swap_short_maps, with allocations of 8 to 13 words and a quarter
       of the frames 16, 24 or 40 bytes long, ending in violation 4
     - R2-2
   * - cut_walks
     - FRAME_WORDS 200 to 800 words above a frame of 1,000 to 3,000 core
       cycles and maps of 8- to 40-word allocations that total more than
       FRAME_WORDS, so that fec_frame_sync cuts every walk. Four or eight
       destinations spread over the codes (0, 16, 32 and 48 or 0, 8 ... 56
       at NUM_DEST 64, 0, 12, 24 and 36 or 0, 6 ... 42 at 48) send frames
       of 64 to 200 bytes with tvalid low at one unit boundary in five and
       a gap inside one unit in eight, at a credit-to-beat delay of 0 to 14
       core cycles drawn for each map, take always high. A new map is
       swapped in as soon as it is written, every five to seven frames,
       over 200 frames. Every frame must end with its walk cut and
       STATUS.overrun must be set again under each map. The frame-start
       latency and the fill are not held to their bounds (ds_mapper
       Interface, section 4.4), and the longest latency is printed. Byte
       exact with word positions checked.
     - section 10.7
   * - cut_restart
     - the walks of cut_walks at bench seed 3 whatever the run's seed, over
       100 frames. After every cut walk whose allocation 0 goes to a
       destination with a frame closed 4 core cycles before fec_frame_sync
       and no frame partly sent, the word after an idle frame-start word
       must not be idle, because that frame's length is read in the
       restart cycle.
     - section 10.7
   * - apb
     - register access rules, reset values, all PSLVERR cases, repeated
       writes, MAP accesses swept across the preload and the swap, CTRL.swap
       swept across the frame sync of a boundary, SUPERFRAME written inside
       a superframe, presetn while a MAP read waits for the swap preload
       with a FRAME_WORDS write on the bus, in ten PON frames. ID read
       after each rst_n and during traffic, ID writes at several byte
       offsets and back to back, each refused with its value kept, and ID
       accesses during rst_n
     - DR-5, DR-7
   * - fill_long
     - 16 destinations of 64-byte frames, backlogged, once each in a map of
       40- to 60-word allocations, take always high, every idle word held to
       the words filled at the start of its allocation (ds_mapper Interface,
       section 4.4), with the idle words, their offsets and the most in one
       allocation printed (run r62)
     - none
   * - rst_pulse, rst_pulse_swap
     - an rst_n pulse of 2 to 8 core cycles under a FRAME_WORDS write, or a
       CTRL.swap write, starting from its setup phase to 2.5 pclk cycles
       after it in steps of 0.5 ns, 357 pulses each. The write ends with
       PSLVERR, or normally only if it was performed before the reset,
       within the wait states of the ds_mapper Interface, section 9, and has
       no effect after the pulse.
     - DR-7
   * - presetn_pulse
     - 700 presetn pulses of 1 to 15 ns, started 0.2 ns apart over two pclk
       cycles, while a FRAME_WORDS write or read has its request up, from
       pulses with no pclk edge inside to pulses that hold two. The access in flight is performed at most once, and
       once if it ended before presetn, and the SUPERFRAME read that starts
       right after the pulse gets its own answer.
     - DR-7
   * - rst_window
     - a FRAME_WORDS write at each pclk edge from 3 to 12 after edge 5 of
       the rst_n release, at 20 phases of pclk and after rst_n low for 1, 4,
       12 and 32 core cycles. Each write is held to the refusal window of
       the ds_mapper Interface, section 8, refused with no effect up to its
       last refused edge and performed from its first performed edge on. The
       share performed at each edge is printed.
     - DR-7

The sign-off list of the bench groups the tests into the twelve runs below.
The seconds are those of Verilator at seed 1 in the bench check of run r74,
which ran beside the other checks, 29.6 s in all.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Run
     - Verilator
   * - ``+test=workload``
     - 0.7 s
   * - ``+test=swap +seed=10``
     - 0.4 s
   * - ``+test=reset_core``
     - 0.7 s
   * - ``+test=reset_apb,rst_pulse,rst_pulse_swap,presetn_pulse,rst_window``
     - 9.0 s
   * - ``+test=errors``
     - 0.6 s
   * - ``+test=min_alloc +front_runs=1``
     - 1.7 s
   * - ``+test=fill_long,sparse,take_gaps``
     - 0.7 s
   * - ``+test=overrun``
     - 0.4 s
   * - ``+test=single,swap_one_entry +removed=1 +slot_loop=1 +held_pair=1 +held_restart=1``
     - 3.4 s
   * - ``+test=odd_sizes +seed=17``
     - 0.4 s
   * - ``+test=sync_meet,short_heads,short_aborted,short_aborted_all,swap_short_maps,swap_aborted_maps,cut_walks,cut_restart``
     - 10.9 s
   * - ``+test=apb +seed=3``
     - 0.8 s

fill_long runs first in its run, so that its figures come from the same
start as a run of its own. cut_walks and cut_restart joined the frame-start
run after run r74, so its seconds include neither test.

The workload prints two figures, whose goals are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Figure
     - Meaning
     - Goal
   * - alloc_fill_pct
     - header and payload words as a share of allocated words, floor of the
       percentage, over whole frames after warm-up with every destination
       backlogged. The header of an empty aborted fragment counts as idle.
     - at least 100
   * - sync_latency_cycles
     - the longest time from fec_frame_sync to the frame-start word in the
       run, in core cycles
     - at most 40

The sync_meet run prints one more figure for each sweep and phase, such as
sync_meet_swap_phase0_max, the longest latency, and a line with the frames
measured and the count of each latency seen. Its goal is also at most 40.

An idle word of the case left open in section 10.5 counts against
alloc_fill_pct, as does the header of an empty aborted fragment. The
workload has no aborted frames, so only the first can lower its figure. In
the RTL, an assertion reports an empty output queue inside an allocation.

An allocation whose only idle word lies in its last 3 positions fails the
run in every test, unless that word is the last of the allocation and
follows one of the two cases below. Each accepted word is printed, and the
count of each case is given at the end of the run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Words before the idle word
   * - open frame, one lane against 5 words (section 10.5)
     - a header and one lane of a frame, then a header and one lane that end
       the same frame
   * - empty aborted fragment (section 10.9)
     - the header of the empty fragment, one word before the end, after
       which a single word can only be idle

The model also accepts, by position, exactly the idle words of the padding
rule of section 10.13, listed below. It does not know the short state, so it
accepts them wherever they occur. Accepted words are counted apart, and the
figure padding_words gives those whose destination had data waiting. Every
other idle word is judged as before.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Idle words accepted
   * - header near the end
     - after a fragment whose header had fewer than 8 words of its
       allocation left, up to the allocation's end
   * - short frame end
     - otherwise, after a fragment that ends its frame and is shorter than 4
       words, up to 4 words from its header
   * - fill of the rest
     - a run of at least 2 idle words in the last 7 positions that reaches
       the allocation's end

The model also accepts the idle words of a fill piece, in its underflow and
held-data checks, exactly when the next frame to be sent for the
allocation's destination is a frame closed by a violation. Such a frame
needs a length read of its own, at most one per clk_div4 cycle, for as few
as one or two words, so a run of them can leave fill while a length is
awaited (ds_mapper Interface, section 4.4). These words are counted apart
and printed as FIGURE violation_fill_words. The same idle words in front of
a frame that keeps the protocol still fail.

Every ID read is compared with the whole expected value, whose metal
revision is one line of the model (METAL_REVISION). A metal-only change that
alters the revision changes that line alone.

Every run of the design list must pass at every bench seed, and no seed of
any run is listed as allowed to fail. make bench-seeds runs the list at seeds
1 to 20 in Verilator (BENCH_SEEDS sets another count), in CI, and make
bench-dest48 runs it once, at its own seeds, in both simulators at NUM_DEST
48. The frame-start run has no seed of its own in the sign-off list. Release
2.3 kept that run's failing seeds in a list of misses and signed off at a
seed at which it passed. The swap, odd_sizes and apb runs of the sign-off
bench use the seeds 10, 17 and 3, at which faults of the scheduler were found
and fixed. In CI at commit f22e9fa, make bench-seeds passed all 240
runs of the design list at seeds 1 to 20.

The runs added in release 2.4 fail on release 2.3's RTL. swap_one_entry
fails at every seed tried, 40 of 40 in Verilator and 10 of 10 in both
simulators at NUM_DEST 64 and at 48, each time on a slot of destination 46
that came back 23 to 33 core cycles after fec_frame_sync with one slot more
returned than frames ended. swap_short_maps and swap_aborted_maps fail at
seeds 1 to 16 at NUM_DEST 64 and 48, on underflow at the swapped frame
starts, on the output stage's assertion and on words outside their
allocations. make test-bench-slot-twice keeps the first failure as a check
(below), and no target repeats the other two.

cut_walks fails on release 2.4's RTL at 30 of 32 runs of bench seeds 1 to
8, in both simulators at NUM_DEST 64 and 48, on the output stage's
assertion of an empty output queue inside an allocation (run r77). make
test-bench-cut-walk keeps seed 7 as a check (below).

The results of run r77 on release 2.5's RTL are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Runs
     - Result
   * - design list
     - passes in both simulators at NUM_DEST 64 and 48, 24 of 24 runs at
       each count
   * - frame-start run (sync_meet, short_heads, short_aborted,
       short_aborted_all, swap_short_maps, swap_aborted_maps, cut_walks)
     - passes at bench seeds 1 to 40 in the cycle-based simulator and 1 to
       8 in the event-driven simulator, at NUM_DEST 64 and 48. The
       frame-start word left 40 core cycles after fec_frame_sync in every
       frame whose walk was not cut, and up to 77 core cycles after it in
       frames after a cut walk (FIGURE cut_walks_sync_latency_max).
   * - fill_long, 9 measured frames, bench seeds 1 to 24 (make
       fill-long-seeds)
     - no idle word inside an allocation at NUM_DEST 48. At NUM_DEST 64,
       14,499 idle words of 174,078 allocated (91.67 % filled), equal to
       release 2.3 at every seed. Release 2.4's RTL leaves 14 idle words in
       9 of the 24 runs at 48, and 14,903 at 64 (91.44 %).

The held lookahead entries of section 10.10 are checked by a simulation of
the block on rtl/ in both simulators, apart from the bench, and by the bench
control of the removed-destination case. The targets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Target
     - Runs
     - Passes when
   * - held-swap
     - 22 scenarios of removals (at a swap, at a cut walk by the stage that
       holds the destination, by lookahead entry and queue position, and
       timed from the pins alone) at the four phases of fec_frame_sync
       against clk_div4
     - no held entry of an absent destination stays past the bound of
       section 10.10
   * - held-swap-front
     - the cascade scenario without its spacer allocation, two destinations
       holding lengths in 8-word allocations at the front of the map, at
       each phase
     - no underflow word
   * - test-held-swap
     - held-swap on release 1.1's RTL, taken from commit c6be7c3
     - every run fails on held entries of absent destinations
   * - test-held-assert
     - one scenario on a copy of rtl/ with parking turned off
     - the scheduler's assertion fails the run in both simulators
   * - held-swap-alone, test-held-swap-alone
     - the cascade scenario with ``+alone_fill``: one destination of
       64-byte frames alone in a 1,500-word allocation at a credit-to-beat
       delay of 13 after two removals, on rtl/ and on a copy without parking
     - full fill on rtl/; every run of the copy fails on that fill
   * - bench-control
     - the single run with ``+removed=control``, the same pages and traffic
       with no length kept
     - the run passes and prints its fill

The single run's checks of the held pair, the held restart and the slot
loop, the slot check of swap_one_entry, and the ID checks of the workload
and apb runs, are each seen to fail on a bad input. make signoff runs the
targets listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Target
     - Runs
     - Passes when
   * - test-bench-parking
     - the single run on a copy of rtl/ in which lookahead entry 0 never
       parks, in both simulators
     - both runs fail on the held pair's frame slots
   * - test-bench-restart
     - the single run on a copy of rtl/ in which the parking test of
       lookahead entry 5 reads destination bit 2 of queue position 0 as 1,
       in both simulators
     - both runs fail on the held restart's frame slots
   * - test-slot-loop
     - the single run with the model's slot-loop bound lowered to 0, in
       the cycle-based simulator
     - the slot loop fails at the middle and end placements at both delays
   * - test-bench-id
     - the workload and apb runs with the model's metal revision set to
       0xF, and the apb run on a copy of rtl/ whose ID writes end without
       PSLVERR, in both simulators
     - every run fails on its ID read or ID write
   * - test-bench-slot-twice
     - the swap_one_entry run on release 2.3's RTL, taken from commit
       bbb6bd5, in both simulators
     - both runs fail on a frame slot of destination 46 returned twice
   * - test-bench-cut-walk
     - the cut_walks run at bench seed 7 on release 2.4's RTL, taken from
       commit 1f037c4, in both simulators
     - both runs fail on the output stage's assertion of an
       empty output queue inside an allocation
   * - test-bench-mutant-23
     - the cut_restart run on a copy of rtl/ whose restart skips its length
       read whenever the last request's destination and slot match entry
       0, valid or not, in Verilator. The event-driven simulator draws other
       maps at the same seed and met no such restart at bench seeds 1 to 60.
     - the run fails on an idle word after the frame-start word
   * - fill-long-seeds, test-fill-long-seeds
     - fill_long with 9 measured frames at bench seeds 1 to 24, in
       Verilator at NUM_DEST 48 and 64, on rtl/ and on release 2.3's RTL,
       taken from commit bbb6bd5. The failing form takes release 2.4's RTL
       from commit 1f037c4 in place of rtl/.
     - no idle word inside an allocation at 48, and at 64 no more idle
       words than release 2.3 at each seed. Release 2.4's RTL fails.
   * - padding-rule
     - the model alone on twelve written word streams, six that it accepts
       and six that it does not, every destination with data waiting. Two
       of them put 4 words of fill in front of a 40-byte aborted frame
       (accepted as violation fill words) and in front of a legal frame
       (rejected)
     - each stream gives its expected outcome, padding count and violation
       fill count
   * - test-padding-rule
     - the same streams with one more idle word after each accepted
       padding
     - exactly the six accepted streams fail (6 of 12)

The held-pair and held-restart checks follow the read order of section
10.11 and are therefore tighter than the ds_mapper Interface, which leaves
open the credit that carries a slot (section 3.2). The held pair counts
destination 18's frame slots while 18 is held back with a committed frame,
and its slot leaves early only because the scheduler reads 18's next length
in that window. A scheduler that read the length later would fail the check
without breaking the Interface. Both cases also rely on each returned length
taking the lowest free lookahead entry, which puts the removed destination's
length in entry 0 and destination 24's in entry 5. That placement was seen
only in a trace of the scheduler's internal signals, which the bench does
not read.

The recorded run r80 of release 2.5 catches 28 of 30 mutants over all
modules and 19 of 20 in control logic, above the bars of 26 and 14, and
the command finds one more equivalent. Its survivor 25 of the run before
(run r78), the destination bit of an entry-queue position in the parking
test, is caught by the single run's held restart, which now reaches queue
position 0 through a page whose entry 1 is the cut allocation's
destination (make test-bench-restart). Three survive, listed below with
the rule that each breaks, if any.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Reason and case
   * - 23, scheduler: the restart read's request match taken with the
       request's valid bit held at 1
       (tests/mutants/m23_restart_request.sed)
     - The restart read of allocation 0's length (section 10.7) is left
       out whenever the last request's destination and slot match that
       length, whether or not that request was issued. cut_restart catches
       it in Verilator at NUM_DEST 64 (make test-bench-mutant-23), where
       the frame-start piece becomes a 4-word fill in front of a closed
       frame. The sign-off command's bench does not meet that restart, and
       the event-driven simulator draws other maps at the same seed.
   * - 7, scheduler context: a context write wins over the reset of entry
       37
     - Not proved since release 2.4. make mutant-proofs finds the
       mutant different from the RTL (ABC, 208 s), and the difference has
       not been traced. Run r47 proved it on an earlier RTL, on the
       reasoning that a context write can fall only at the first clk_div4
       edge of a reset and rst_div4 is held for at least two edges, so the
       next edge clears the entry. Run r20 proved the same fault on another
       entry of release 1.1's context array.
   * - 92, APB registers: the command address is reloaded from the held
       access in every cycle without a take
     - Only the address is reloaded. The held access changes only when a
       request is raised, and after presetn no request is raised until the
       register side holds no command (section 4.8), so the reloaded address
       is that of the command in progress. The remaining pclk phase window of about
       0.1 ns (run r14) was not swept. The apb and reset_apb runs pass on
       the mutant. The equivalence checker finds a difference on the APB
       registers alone, but its trace needs one-cycle reset pulses, map_busy
       without a swap request and all four clocks in phase, which the block
       cannot produce. A search with the clock and reset unit and a pclk
       period of 10 to 11 core cycles reached 77 of the about 150 steps
       that a presetn during a read needs, without a difference (run r47).

The proofs compare the unit that holds the mutant with its mutated copy,
every output in every cycle, with every input but the reset free. The scheduler
reaches the block's outputs only through its own ports, and the rest of the
block is the same on both sides, so equal scheduler outputs give equal block
outputs. Both copies stand in a wrapper that holds every reset pulse for at
least two clk_div4 cycles, which gives exactly the reset sequences of the
block's two-stage reset synchronizer. Yosys writes both from a start of
zeros, and ABC's sequential equivalence (dsec) proves them equal in about 5
minutes each. The proofs do not cover power-up values other than zero in
registers without reset, x values (set to 0 on both sides) or scan mode. The
equivalence checker gave no answer on scheduler mutants of earlier draws
within 900 s, although it proves an unchanged copy of the scheduler in 10 s.

make mutant-proofs holds mutant 7. It fails while mutant 7 is not proved,
and stays in as a listed miss. It runs outside make signoff and CI. Its
failing form, make
test-mutant-proofs, requires that the caught mutants 90 (with ABC) and 107
(with the equivalence checker) are found different.

The fill goal is met in the bench. The workload run, seed 1, fills 16,470 of
16,470 allocated words, so alloc_fill_pct is 100.00, and the workload gives
100.00 at every bench seed from 1 to 20 (run r12). Finding R3-5 of the
ds_mapper Design Review named the one idle word left before, a 1-lane frame
end against a 3-word rest of an allocation. The three attempts made on it
are listed below with the workload's fill at seed 1.

.. list-table::
   :header-rows: 1
   :widths: 8 52 16 24

   * - Attempt
     - Change
     - Filled words
     - Outcome
   * - 1
     - a fragment does not leave exactly one word of its allocation (first
       rule of section 10.5)
     - 16,469 of 16,470
     - kept, one idle word left
   * - 2
     - a fragment of an open frame holds back a lane rather than leave
       exactly 3 words (second rule of section 10.5)
     - 16,470 of 16,470
     - kept
   * - 3
     - that fragment waits for the frame's length while 32 or more words
       are in flight, in place of attempt 2
     - 16,470 of 16,470
     - replaced by attempt 2, because below 32 words in flight the case
       still occurs (swap run, 3 of 20 seeds)


12 Sign-off
===========

12.1 Sign-off command
---------------------

The design is signed off with the signoff command on signoff/ds_mapper.toml,
which includes the limits of this specification in
signoff/ds_mapper.limits.toml. This is the only sign-off configuration, and
make signoff builds release 2.0 alone. Release 1.2's ECO configuration
stays at commit 174224a. It checks the testbench on the RTL and the
netlists, coverage and mutants, equivalence, clock-domain crossings, timing
with extracted parasitics, the port budgets, electrical limits, placement,
routing, the power grid with static IR drop, DRC and LVS. Timing is checked in
both modes at the corners listed below, with 5% on-chip variation on cells
and nets and 10% on the macros.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - Corner
     - Role
     - Modes
   * - SS
     - slow
     - func, shift
   * - TT
     - typical
     - func, shift
   * - FF
     - fast
     - func, shift

12.2 Targets and project scripts
--------------------------------

make signoff rebuilds the block from a clean checkout, runs the sign-off
command and then the project's own checks, which measure what the command
does not. Each check fails when it cannot run or cannot read its input. The
checks are listed below in the order in which make signoff runs them.

.. list-table::
   :header-rows: 1
   :widths: 30 44 26

   * - Target
     - Measures
     - Limit
   * - final
     - layout to GDS, with the route stage's global-route overflow after
       the first and the incremental route, held against the router's own
       table, and a scan_clk arrival at every register and memory in the
       shift hold repair and the routed ECO
     - 12 tracks, else the stage stops before detailed routing; none
       missing, else the shift stage stops
   * - handoff, layout-picture
     - the hand-off views, each mode and corner timed again in a fresh
       OpenSTA session from the views alone, the layout picture
     - every view read back, no unconstrained endpoint, no negative slack,
       none more than 2.0 ps above the sign-off record
   * - test-handoff
     - each read-back check on a bad copy of its input, among them shift
       constraints without one gate clock, shift constraints that hold the
       test enable of one inferred clock gate at 1, and parasitics with
       every capacitance halved
     - every check fails for its own fault
   * - equiv-handoff
     - the hand-off netlist against the RTL, from reset
     - proved equal
   * - scan-shift
     - a pattern shifted through each of the eight chains in shift mode
     - every chain
   * - reset-xcheck
     - s_axis_tready, credit_valid, credit_dest, credit_frame, fec_word_type,
       pready and pslverr after rst_n and presetn, four-state
     - none unknown
   * - vt-share
     - SLVT share of instances
     - 25%
   * - clock-report
     - a clock arrival at every register and memory, in both modes at SS,
       TT and FF, one mode and corner a session
     - none missing
   * - clock-report
     - insertion delay per clock to the latest register or memory
     - 350 ps on clk_core, 420 ps on clk_div2 and clk_div4
   * - clock-report
     - skew within each clock over its registers and memories, and between
       trees at crossing register pairs
     - 80 ps
   * - clock-report
     - registers against the memory pins that they launch or capture, by
       clock and pin group
     - 80 ps
   * - clock-report
     - scan_clk in shift mode at every register and memory: insertion,
       skew, and the tree behind each root mux
     - 80 ps of skew
   * - test-clock-report
     - the tables with a skew limit of 1 ps, a clock slew limit of 1 ps, a
       memory clocked 100 ps off, a shift skew limit of 1 ps and a register
       without a shift arrival
     - every case fails for its own fault
   * - check-floorplan-placed
     - utilization, keep-outs, pin sides, macro orientation, scan chains,
       routing layers
     - section 7
   * - test-route-gate
     - the route stage on the placed layout with an overflow limit under its
       count (-1 tracks, as release 2.1's layout leaves none)
     - stops after the first global route, no routed layout
   * - test-scan-gates
     - the scan stitching stage with one inferred clock gate left on its
       tied test enable (section 2.4)
     - the stage stops and names the gate
   * - gating-report
     - the clock-gating setup and hold checks of every inferred gate's
       enable against its clock pin, func mode at SS, TT and FF, and the
       five worst enable paths at SS
     - every gate checked, no negative slack
   * - test-gating-report
     - the tables with a margin of 1,000 ps, a gate without its hold check
       and a missing corner
     - every case fails for its own fault
   * - gating-table, test-gating-table
     - enabled flip-flops, gated bits, gates and bits per gate by unit, and
       the power of flip-flops, gates, clock tree and logic at the workload
       beside release 2.0, from the sign-off power table; bad copies of its
       inputs
     - the table's classes add up to the power table; every bad copy fails
   * - entry-power, test-entry-power
     - the saving of the queue entries: their flip-flops and the share of
       their clock leaves, against release 2.0; a limit of 5 mW
     - at least 1.3 mW; the limit of 5 mW fails
   * - test-shift-clocks
     - the shift hold repair and the routed ECO with scan_clk stopped at
       one inferred clock gate
     - each stage stops, no layout
   * - count
     - placed instances without fill of the final layout, with and without
       taps and buffers, and the utilization of cells and macros in the core
     - about 48,000 up to release 2.0 (about 40,000 with the gates of
       release 2.1, run r52), 53% at floorplan
   * - tie-check
     - each metal-revision bit of the final netlist from its tie in use
       through logic cells to the D pin of its response_data register, the
       other tie of the pair unloaded, the tie net's loads against the
       synthesized netlist, and every spare cell by name and master
     - every bit reached with the loads of synthesis, every spare present
   * - test-tie-check
     - the check on a copy with bit 2 built as a constant, a copy with a
       line that is no Verilog, and no netlist
     - every case fails, the first on bit 2 alone
   * - spare-check, test-spare-check
     - every spare cell and revision tie of the final layout against the
       master, place and orientation that its placing stage recorded,
       fixed and kept from repair; a record with one cell 0.54 um off
     - none moved or changed; the moved cell alone fails
   * - held-swap, held-swap-front, held-swap-alone
     - held lookahead entries, the map's front and a lone destination after
       removals on rtl/ (section 11)
     - every run passes
   * - test-held-swap, test-held-assert, test-held-swap-alone
     - the same simulation on release 1.1's RTL and without parking
       (section 11)
     - every run fails
   * - bench-control
     - the control of the removed-destination case (section 11)
     - the run passes
   * - test-bench-parking, test-bench-restart, test-slot-loop,
       test-bench-id, test-bench-slot-twice, test-bench-cut-walk,
       test-bench-mutant-23
     - the single run on copies of rtl/ with mutants 28 and 24, and with a
       slot-loop bound of 0, the ID checks on a model and a copy of rtl/
       with an ID fault, swap_one_entry on release 2.3's RTL and cut_walks
       on release 2.4's RTL (section 11)
     - every run fails on its own check
   * - rehearsal
     - the metal rehearsal on the final layout: the change, the sign-off
       command's rtl, equiv, structure, bench, gatesim, frozen and timing
       checks, and the clock report of the changed layout (section 12.5)
     - cells and fill as in the base, every check passes
   * - test-metal-change
     - the metal-only change with a wrong base hash and with hold repair
       on (section 12.4)
     - each case stops the stage for its own fault

The block is flat, so no timing across a hierarchy is needed.

The memories have no drawn layout in the kit. The GDS holds each of them as
an empty cell with its name and placement, so that the DRC of the sign-off
command takes it as a black box, compares its pins from the abstract and
checks the block's spacing to them (run r10).

The rtl check of the sign-off command compares the final netlist with the RTL
register by register. Up to release 1.0 it reported the next state of seven
scheduler registers (cur_length_aborted and lookahead_aborted[0] to [5]),
which store the aborted bit of a length read, as different from the RTL's,
without a counterexample (runs r16 and r19). The check's reading held
element i of the one-bit unpacked array lookahead_aborted at bit 5-i, while
synthesis names the flop of element i by i. Release 1.1 declares such arrays
as packed vectors (section 4.9), and the check proves every register but
one, u_dequeue.drop_slot_frame, whose next state rests on its random runs,
and all 963 memory inputs (run r23).

12.3 Continuous integration
---------------------------

Each landing runs the lock, design and bench checks of the sign-off command,
with mutants from the first landing whose testbench passes and coverage from
RTL freeze on. It also runs the flow through global placement, which fails on
an unconstrained endpoint, a constraint that matches nothing, an illegal macro
or an unconnected supply.
The last netlist of that flow is proved equal to the RTL, the early check of
the sign-off command runs on the placed design, and the floorplan check runs
on it. A full run rebuilds the block from a clean checkout to GDS and runs the
sign-off command and the scripts above. It runs outside continuous
integration. Until it passes, each miss stands in signoff/pending with its
figure.

12.4 Metal-only change
----------------------

A fix after tape-out is made in the metal layers alone, with the spare cells
of section 4.10 and the revision ties of section 4.8. The stage
flow/metal_change.tcl (make metal-change) applies a change list to the final
layout and writes the changed layout to a folder of its own
(build/metal_change), so the base layout is only read.

The stage starts only from the released layout. The final DEF must have the
sha256 recorded in eco/base_layout.sha256, and the database must write that
same DEF again. The hash recorded is that of release 2.3's layout,
c92cdbe8..., the layout of the recorded sign-off run r69. Every cell, pin
and net that the list names is
looked up before the first change is made, so a faulty list changes nothing.
The base flow keeps spare cells, revision ties and their tie nets from
repair. The stage lifts that only for the cells and nets that a change edits,
and sets it again once the changes are in.

Only the nets that the changes touch lose their wires, and they are routed
again by an incremental global route and the detailed router. Hold repair
stays off, because it adds cells. The stage then compares every cell
(master, place, orientation and placement status) and the fill count with
the base, and stops on any difference. It also reads every net's pins and
wires from both DEFs, stops on a net whose pins changed outside the list, and
reports the touched nets rerouted, the touched nets with the same wires and
the untouched nets with other wires (nets.rpt). The DEF, netlist, GDS,
parasitics and a timing summary follow, and the database is written last.

The change list holds one change a line, and # starts a comment. Its verbs
are listed below. A net is given by its name, or as CELL/PIN for the net on
that pin before any change. Names are written as in the DEF, with brackets
escaped. A net that the changes leave without pins is removed.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Verb
     - Operands
     - Effect
   * - net
     - NAME
     - creates a net
   * - connect
     - CELL PIN NET
     - moves the pin from its net to NET
   * - disconnect
     - CELL PIN
     - leaves the pin open
   * - tie
     - FROM TO
     - moves the net of tie cell FROM to tie cell TO, and TO's own net to
       FROM, so no tie output is left open; the two must be ties of
       opposite value

make test-metal-change runs the stage on two faulty inputs. A recorded hash
of other content must stop it before any change, and hold repair left on
with a 20 ps margin must stop it on the cells that it added, with no
database written.

12.5 Metal rehearsal
--------------------

The rehearsal (make rehearsal) takes a metal-only change through the flow
and the sign-off command on the released base layout. It moves the metal
revision from 0x0 to 0xF, and puts bit 0 of FRAME_WORDS into bit 3 of STATUS
through a spare flip-flop, so a tie change and a logic change with a new
register are both tried. It is not part of the release.

eco/rehearsal.patch is applied to a copy of rtl/, tb/ and design.json in
build/rehearsal/src. In the RTL METAL_REVISION becomes 4'hF and spare_apb
becomes a cell_spare_status, which holds the 31 cells of a group under the
same names, with u_flop_a fed through u_inv_0. The read of STATUS takes the
flip-flop's value at bit 3. The model expects 0xF in ID and bit 0 of
FRAME_WORDS in STATUS bit 3. The errors run reads STATUS bit 3 after reset
(0) and after an odd FRAME_WORDS (1). The copy is synthesized with the
block's settings, and that netlist is the reference of the sign-off command
on signoff/rehearsal.toml. That configuration also freezes the base layers,
pins, pin order and outline of the final DEF.

eco/rehearsal.changes holds 69 changes. Four tie changes move the revision
nets to their high ties, and each net keeps the name that synthesis gave it
(u_tie.tie_low). The STATUS bit takes the 15 cells of spare_apb listed
below. The group stands about 8 um from the APB registers, so no other group
is needed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cells of spare_apb
     - Function
   * - u_inv_0, u_flop_a
     - frame_words[0] into the flip-flop on clk_div4
   * - u_nor2_0
     - command_addr[3:2] both set
   * - u_nand2_0 to u_nand2_2, u_oai22_0
     - a pair of command_addr[11:4] not clear (OAI22 with paired inputs)
   * - u_nor2_2, u_aoi22_0
     - command_addr[7:4] and [11:8] clear (AOI22 with paired inputs)
   * - u_nor2_1
     - command_valid and the flip-flop's value
   * - u_ao21_0, u_oa21_0
     - no map read, no write and the clk_div4 reset released
   * - u_and2_0, u_and2_1
     - partial products
   * - u_ao32_0
     - the product or the old next value, into D of response_data[3]

The figures of the metal-only stage in the rehearsal on the layout of run
r69 (final DEF c92cdbe8...) are given below, from make rehearsal on that
layout. The rehearsal's sign-off checks, clock report and worst slacks are
those of make signoff at the release commit (run r70), and its record gives
them.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - changes applied
     - 69 (4 tie, 14 net, 51 connect)
   * - cells compared with the base
     - 114,530, 71,263 of them fill, none added, moved or changed
   * - kept cells and nets released and kept again
     - 22 cells, 9 nets
   * - touched nets rerouted
     - 36
   * - touched nets with the base's wires
     - 4 (the revision ties' spare nets, which have no wires)
   * - spare output nets removed
     - 14
   * - untouched nets with other wires
     - 0 of 40,600
   * - sign-off checks to pass
     - rtl, equiv, structure, bench, gatesim, frozen and the timing group
