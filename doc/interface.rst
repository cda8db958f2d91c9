===================
ds_mapper Interface
===================

1 Design
========

ds_mapper takes client frames for up to 64 destinations on a 64-bit
AXI4-Stream port, queues them, and sends them as 64-bit words to the FEC
encoder of one 50G-PON port. Each PON frame is divided into allocations by a
map that software writes over APB. Each allocation carries fragments of the
frames of one destination, and each fragment starts with an 8-byte header. The
client and encoder ports run on clk_core (1062.5 MHz), and the register port
runs on pclk.

The parameters that the ports depend on are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Name
     - Value
     - Meaning
   * - NUM_DEST
     - 64
     - destinations (TDEST 0 to 63)
   * - DEPTH
     - 24
     - word credits per destination, one queue word of 16 bytes each
   * - SLOTS
     - 4
     - frame slots per destination
   * - MIN_ALLOC
     - 8 words
     - smallest allocation in a map entry
   * - MAX_FRAME
     - 16383 bytes
     - longest client frame


2 Ports
=======

The ports are listed below. Ports that carry data are sampled or driven on the
rising edge of their clock.

.. list-table::
   :header-rows: 1
   :widths: 22 7 8 12 51

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk_core
     - in
     - 1
     -
     - 1062.5 MHz reference
   * - rst_n
     - in
     - 1
     - async
     - resets the clk_core, clk_div2 and clk_div4 domains, asserted
       asynchronously and released through synchronizers
   * - scan_clk, scan_mode, scan_en
     - in
     - 1
     -
     - scan, with scan_mode = 0 and scan_en = 0 in operation
   * - scan_in
     - in
     - 8
     - scan_clk
     - scan chain inputs, stitched after placement
   * - scan_out
     - out
     - 8
     - scan_clk
     - scan chain outputs, 0 in the RTL
   * - s_axis_tdata
     - in
     - 64
     - clk_core
     - byte i in bits 8i+7 to 8i, byte 0 first
   * - s_axis_tkeep
     - in
     - 8
     - clk_core
     - valid bytes of the beat
   * - s_axis_tdest
     - in
     - 6
     - clk_core
     - destination, 0 to NUM_DEST - 1
   * - s_axis_tlast
     - in
     - 1
     - clk_core
     - last beat of a frame
   * - s_axis_tvalid
     - in
     - 1
     - clk_core
     - beat valid
   * - s_axis_tready
     - out
     - 1
     - clk_core
     - beat accepted, from a register
   * - credit_valid
     - out
     - 1
     - clk_core
     - returns one word credit in each cycle in which it is high
   * - credit_dest
     - out
     - 6
     - clk_core
     - destination of the credit
   * - credit_frame
     - out
     - 1
     - clk_core
     - the credit also returns one frame slot
   * - fec_data
     - out
     - 64
     - clk_core
     - output word, byte i in bits 8i+7 to 8i
   * - fec_word_type
     - out
     - 2
     - clk_core
     - type of the output word (section 4.2)
   * - fec_take
     - in
     - 1
     - clk_core
     - the encoder takes a word
   * - fec_frame_sync
     - in
     - 1
     - clk_core
     - one-cycle pulse at the start of a PON frame
   * - pclk
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to clk_core
   * - presetn
     - in
     - 1
     - async
     - resets the APB side alone, asserted asynchronously
   * - psel, penable, pwrite
     - in
     - 1
     - pclk
     - APB3 control
   * - paddr
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - pwdata
     - in
     - 32
     - pclk
     - write data
   * - prdata
     - out
     - 32
     - pclk
     - read data
   * - pready
     - out
     - 1
     - pclk
     - end of the access
   * - pslverr
     - out
     - 1
     - pclk
     - access refused


3 Client ingress
================

3.1 Transfers and units
-----------------------

A beat is transferred in a cycle in which s_axis_tvalid and s_axis_tready are
both high. s_axis_tkeep is all ones on each beat except a TLAST beat, where
it is contiguous from bit 0 and marks 1 to 8 bytes.

The traffic manager sends each frame of a destination as 16-byte units of two
beats with the same TDEST. The beats of a unit may be back to back or have
idle cycles between them, but no beat of another destination comes inside a
unit. Units of different destinations interleave freely. Only the unit that
ends with TLAST may be a single beat of 8 bytes or less, or two beats with a
partial second beat. Frames are 64 to 16383 bytes long.

3.2 Credits and frame slots
---------------------------

Each unit uses one word credit of its destination, and each frame uses one
frame slot. After rst_n the traffic manager holds DEPTH word credits and
SLOTS frame slots for each destination. rst_n also resets the credit state of
the traffic manager for this port, and this is part of the interface.

A cycle in which credit_valid is high returns one word credit of credit_dest.
With credit_frame high in the same cycle it returns one frame slot as well. A
word credit is returned once the last read of its queue word has passed. How
long after that read the credit leaves is not part of the interface. At most
one credit is returned per core cycle.

A frame slot is freed when the scheduler takes the frame's length, which it
does when it commits the frame or earlier, when it reads the length ahead
for a later allocation. The freed slot is returned with the first word credit
or drop credit that the block sends for that destination after that. Slots
return in frame order. Each frame's slot is returned once, and never before
the frame has ended at s_axis, at its TLAST beat or at a violation. The slots
returned for a destination therefore never outnumber its ended frames,
except as section 3.3 allows after violation 2. The slot of a frame whose
length is known before its first fragment is returned at the latest with the word credit of the frame's
own first queue word, and often several frames earlier. The exception is a
frame behind an empty aborted fragment of its destination, whose slot can
come back only with a later credit than its own first word credit (section
3.3). A frame that is sent
while it is still open has its first queue word read before its commit, and
its slot leaves with the first credit of its destination after the commit.
Which lengths are read ahead depends on the scheduler's timing, so the exact
credit that carries a slot is not part of the interface.

The commit of a frame is not seen at the pins, so the slot of an open frame
is bounded by the header of the frame's last fragment on fec_data. The
commit comes at least 14 core cycles before that header, and a slot freed at
the commit can leave with any credit of its destination from 3 core cycles
after the commit. The slot of every frame, open or not, is therefore
returned at the latest with the later of two credits: the word credit of the
frame's first queue word, and the first credit of its destination in or
after the 11th core cycle before that header. The two latencies come from
the pipeline as listed below, in core cycles after the clk_div4 edge that
ends the commit's cycle. Queueing, a second half word and fec_take low only
make the data path longer.

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - Path
     - Step
     - Cycle
   * - slot
     - slot_freed registered by the scheduler
     - 0
   * - slot
     - pending count read, word credit registered at the next clk_div2 edge
     - 2
   * - slot
     - word credit on credit_valid
     - 3
   * - data
     - descriptor of the last fragment registered, at the earliest (a
       fragment that ends a frame needs its length)
     - 0
   * - data
     - descriptor queue written at the next clk_div4 edge
     - 4
   * - data
     - word planned and queue read requested
     - 6
   * - data
     - through the realigner's two clk_div2 stages
     - 10
   * - data
     - header check register
     - 12
   * - data
     - output queue written
     - 13
   * - data
     - header on fec_data, with fec_take high and the output queue empty
     - 14

The credit-to-beat delay counts from the cycle in which credit_valid returns
a credit to the cycle in which the traffic manager presents the beat that
uses it. Full rate holds for a credit-to-beat delay of at most 13 core cycles
with 64-byte frames to one destination. This was measured by the single run
at bench seed 1, with one destination, 64-byte frames and take always high,
first in one allocation of 1500 words in each PON frame and then in
allocations of 40, 24 and 16 words, over 19 PON frames of 24,720 allocated
words, at delays of 1, 8 to 16 and 20 core cycles (run r67). The fill that
it gives at each delay is listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Delay (core cycles)
     - Fill
   * - 1 to 13
     - 100%
   * - 14, 15
     - 24,552 of 24,720 words (99.32%)
   * - 16
     - 23,464 of 24,720 words (94.92%)
   * - 20
     - 16,712 of 24,720 words (67.61%)

The sign-off bench runs the single run at a delay of 1 core cycle.

Full rate at these delays rests on the early release of frame slots. With
early release turned off in a trial copy of release 1.2's scheduler, the
same single run lost fill from a delay of 1 core cycle (24,664 of 24,720
words). Where other destinations of 64-byte frames share the map, early
release changed no fill at any delay from 1 to 20 (run r34).

At the start of a PON frame the traffic manager can refill a destination
only after its first word credit of that frame, because a freed slot leaves
only with a credit of its own destination and none flows during the
open-ended fill. A destination at the head of the map therefore starts its
allocation with at most SLOTS frames in the block, whose W words section 4.4
gives for F-byte frames. For 64-byte frames W is 36 when the destination's
previous allocation ended at a frame end, and can be as low as 29 when that
allocation left one lane of a frame. Idle words follow when these run out
before the refilled frame reaches the scheduler.

The output stage holds the frame-start word at the head of its queue until
it leaves, 40 core cycles after fec_frame_sync (section 4.4). Without the
hold it would be on fec_data A core cycles after fec_frame_sync, the arrival
of ds_mapper Specification, section 8.3, so the hold lasts H = 40 - A core
cycles. The pins take nothing during the hold, while the destination's
first queue word has already been read. The steps are listed below relative
to the frame-start word on fec_data.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Step
     - Core cycles, relative to the frame-start word on fec_data
   * - first word credit of the destination, with its slot
     - -1 - H at the latest
   * - first beat of the refilled frame
     - -1 - H + N
   * - that beat in the scheduler's view of written words (unit pairing,
       write side, published count, clk_div4 edge)
     - -1 - H + N + 16 at the latest
   * - fewer than 32 words in flight, so the scheduler may push fill for a
       destination without data
     - W - 31 at the earliest

The first step was measured, the others follow from the pipeline. In the
single run the first credit of a destination at the head of the map came 1
to 3 core cycles before the arrival, and 10 to 19 core cycles before the
frame-start word was on fec_data (run r67). Because the words
in flight are counted against the words taken at the pins, the last step
does not depend on the hold.

The scheduler pushes an 8-word fill piece in the first cycle in which the
destination has no data in view and fewer than 32 words are in flight, and
after it at most one piece in every 8 core cycles, since a piece lifts the
words in flight by 8 and the output takes 8 in that time. With a gap of
G = N + 46 - H - W core cycles, an allocation longer than W therefore loses
at most 8 x ceil(G / 8) words after its first W, and none when G is not
positive. The idle words are whole fill pieces of 8 words, except that the
last 9 words of an allocation are one piece (ds_mapper Specification,
section 10.4), which adds one word where the loss reaches the end of the
allocation. The padding of section 4.4 can add idle words at the end of the
allocation.

The bound rests on the arrival A, which is planned but not derived for
every case (ds_mapper Specification, section 8.3). The arrivals measured and
the gap that each gives for 64-byte frames with W = 36 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 28

   * - Case
     - A
     - H
     - G
   * - without a restart of the walk (sync_meet and the single run's slot
       loop, runs r63 and r67)
     - 24 to 27
     - 13 to 16
     - N - 3 at most
   * - one-entry map of the single run's first part (run r67)
     - 24 to 31
     - 9 to 16
     - N + 1 at most
   * - latest arrival after a CTRL.swap or FRAME_WORDS write (run r63)
     - 35
     - 5
     - N + 5

Without a restart no idle word is lost up to a delay of 3 core cycles, and
at most 8 up to 11. In the latest arrival measured, at most 8 are lost up to
a delay of 3 and 16 up to 11. With W = 29 every gap is 7 cycles longer.

The single run measures the loss in run r34's map, a 1,200-word allocation of
64-byte frames for destination 5 and two 36-word allocations for destinations
6 and 7, with destination 5 placed at the head, in the middle and at the end
of the map. The idle words at each of six frame starts are listed below
for release 2.3 (run r67). Both simulators give the same figures. The bench
holds every placement to a bound of 16 words at both delays, which release
2.4 meets at commit 8bf3baf. Release 2.4 gives the same figures at every
placement and delay (run r74's bench, Verilator).

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - Placement
     - Map order
     - Delay of 1 core cycle
     - Delay of 2 core cycles
   * - head
     - 5, 6, 7
     - 0 at each
     - 0 at each
   * - middle
     - 6, 5, 7
     - 8 at four, 0 at two
     - 8 at each
   * - end
     - 6, 7, 5
     - 8 at four, 0 at two
     - 8 at four, 0 at two

The steps above count from the destination's own first credit, and the
hold counts from the frame-start word, so the bound is derived for the head
of the map only. For the middle and the end it was measured, not derived.
There the destination's first credit comes 29 to 32 core cycles (middle)
and 65 to 68 core cycles (end) after the frame-start word, when the hold no
longer covers the slot loop.

The first credit of a destination follows the read of its first queue word
at the frame start, and the refilled frame cannot reach the pins before the
steps above, whatever the scheduler releases early. A traffic manager that
needs full rate at the frame start for a destination at the head of the map
keeps G at 0 or below, by a shorter credit-to-beat delay or larger frames.

Other traffic was measured in the workload run, with 64 destinations,
frames of 64 to about 1500 bytes and the bench's credit-to-beat delay of 1
core cycle. It filled 16,470 of 16,470 allocated words (run r12). Long
allocations of many destinations lose words after their first W
(section 4.4, run r67).

3.3 Protocol violations
-----------------------

Each violation below marks the open frame of its destination bad. The beats
of the bad frame, the violating one included, are dropped up to and including
the next TLAST beat of that destination. Each dropped beat is counted in
DROP_BEATS and each bad frame in DROP_FRAMES. The violations are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 50 44

   * - No.
     - Violation
     - Special outcome
   * - 1
     - the first beat of a unit for a destination whose queue ring is full (a
       beat without credit)
     - the unit held no credit, and none is returned for it
   * - 2
     - the second beat of a unit has a different TDEST
     - the open frames of both destinations are marked bad, and the second
       beat counts as a beat of its own TDEST. The slot count of the traffic
       manager for the second destination can then be one low or one high
       until rst_n.
   * - 3
     - TDEST of NUM_DEST or above
     - the beats of that TDEST are dropped and counted up to its TLAST beat,
       and no credit is returned
   * - 4
     - a TLAST beat that ends a frame under 64 bytes
     -
   * - 5
     - s_axis_tkeep not all ones on a beat without TLAST, or not contiguous
       from bit 0 on a TLAST beat
     -
   * - 6
     - the first beat of a frame for a destination whose SLOTS frame slots
       are all in use
     -
   * - 7
     - a frame that grows beyond 16383 bytes
     -

The words of a bad frame that were written before the violation stay in the
queue and are sent. They are the units before the violating one, 16 bytes
each. The frame is closed as an aborted frame of these bytes, and its last
fragment carries aborted = 1. When all of these bytes had already been sent,
the last fragment is empty, a header with length 0. A bad frame with no
written word produces nothing at the east pins.

A frame whose last fragment is empty has no queue word left to read when its
slot is freed at the commit. Its slot leaves with the next credit of its
destination that carries no slot, because a credit carries at most one slot.
While the destination sends nothing more, that slot stays in the block, and
the traffic manager holds SLOTS - 1 slots for it. When each later frame of
the destination brings a single credit (a one-word frame, or the drop credit
of a bad frame with no written word), each of these credits carries the slot
of the frame before it, and the one slot stays behind along the chain. A
frame after such an empty fragment may therefore get its slot back only with
a later credit than its own first word credit. Whether a frame ends with an
empty fragment depends on timing. The bench met it in 3 of 20 seeds of the
errors run (run r40), and the chain of one-credit frames in the run
short_aborted_all (seeds 10, 18 and 36 at NUM_DEST 64).

A dropped unit that held a word credit gets it back from the block. This is
every dropped unit except a unit of violation 1 or 3. A bad frame with no
written word returns its frame slot with the first of these credits, and so
does a frame of violation 6, for the slot that the traffic manager counted
for it. If its
first unit held no credit, the slot is not returned, and the traffic manager
stays out of step until rst_n. A beat that uses a credit still waiting in the
return queue of the block is not detected as violation 1. The ring has room
for it, so nothing is lost.


4 East output
=============

4.1 Timing and take
-------------------

fec_take is registered at the pin. The output register moves to the next word
on the edge after the registered take is high, so a take in cycle c gives a
new word in cycle c + 2. Otherwise the word is held. The encoder consumes the
word on fec_data in cycle c + 2 for each take in cycle c, and the block
delivers one word for each take. In normal operation take is high in most
cycles.

4.2 Word types
--------------

The word types are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - fec_word_type
     - Type
     - fec_data
   * - 0
     - idle
     - 0
   * - 1
     - payload
     - 8 payload bytes, byte 0 in bits 7:0, the unused bytes of the last
       word of a fragment 0
   * - 2
     - header
     - fragment header (section 4.3)
   * - 3
     - frame start
     - the first word of each PON frame, either the header of the first
       fragment of allocation 0 or the idle word 0

A header is never 0, so a frame-start word of 0 is an idle word.

4.3 Fragment header
-------------------

A fragment of L bytes is its header followed by ceil(L / 8) payload words.
The fragments of one frame leave in order, and the bytes of a frame are the
concatenation of the bytes of its fragments. The header fields are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 63:58
     - destination
     - TDEST of the frame
   * - 57
     - last
     - the fragment ends its client frame
   * - 56
     - aborted
     - the frame was cut by a protocol violation, only with last = 1
   * - 55:42
     - length
     - payload bytes of the fragment, 0 to 16383, 0 only for an empty
       aborted fragment
   * - 41:16
     - zero
     - 0
   * - 15:0
     - header check
     - CRC-16 of bits 63:16

The header check uses the polynomial x^16 + x^12 + x^5 + 1 (0x1021) with
initial value 0, no reflection and no final XOR. It is computed over bits
63:16, taken from bit 63 down to bit 16. Two example headers are given below.

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 12 50

   * - Destination
     - last
     - aborted
     - length
     - Header
   * - 5
     - 1
     - 0
     - 64
     - 0x1601_0000_0000_3D34
   * - 0
     - 1
     - 1
     - 0
     - 0x0300_0000_0000_CEE0

4.4 PON frame and word positions
--------------------------------

fec_frame_sync marks the start of a PON frame. The frame-start word is on
fec_data at most 40 core cycles after the cycle in which fec_frame_sync is
high, at any clk_div4 phase. The bound holds when fec_take is high in every
cycle from fec_frame_sync on and the map of the previous frame has ended,
which is the case when FRAME_WORDS is not larger than the words that the
encoder takes in a frame.

Word positions are counted in taken words from the frame-start word, which is
position 0. Allocation n of the active map occupies the positions from S(n) to
S(n) + size(n) - 1, where S(n) is the sum of the sizes of entries 0 to n - 1.
Each word in allocation n is a header or payload word of the fragments of the
destination of entry n, or an idle word.

The map is clipped so that the last word of the last allocation is at
position FRAME_WORDS - 41 or earlier. The allocation that would cross that
position is shortened to end at position FRAME_WORDS - 41, later entries are
skipped, and STATUS.overrun is set. After the
last allocation, clipped or not, idle words follow until the next frame-start
word. Only these idle words are ever cut by a frame start, so no fragment
crosses into the next frame.

If fec_frame_sync arrives before the walk of the map has finished, because
FRAME_WORDS is too large, the walk stops after the fragment or fill piece in
progress, and the rest of the map is skipped for that frame. STATUS.overrun is
set, and the 40-cycle bound is not guaranteed for that frame.

When every destination in the map is backlogged, an allocation is filled
with header and payload words for as long as the frames that its destination
had in the block at the allocation's start last. This holds for frames that
keep the protocol. A frame closed by a violation (section 3.3) can be shorter
than one clk_div4 cycle of output, and each such frame needs a length read of
its own, at most one per clk_div4 cycle (ds_mapper Specification, section
10.11), so a run of them can leave fill words in an allocation while a length
is awaited. The traffic manager can
refill a destination only after the first credit of its allocation, because
each frame needs a returned frame slot and a freed slot leaves only with a
credit of its own destination (section 3.2). A backlogged destination
therefore starts its allocation with at most SLOTS frames in the block that
hold their slots. The rest of a frame partly sent in its previous allocation
can be one of them, or can come in addition when its slot has already
returned.

For F-byte frames let Q = SLOTS x (1 + ceil(F / 8)) words, 36 for 64-byte
frames at NUM_DEST 64 and 45 at NUM_DEST 48. The words filled at the start of
an allocation of a destination that has one allocation in the map are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Previous allocation of the destination
     - Words filled at the start
   * - ended at a frame end
     - at least Q
   * - left R lanes of a frame
     - at least Q - ceil(F / 8) + R

An allocation no longer than these words is filled whole. In a longer one,
idle words can follow them until the frame that the allocation's first
credit brings reaches the scheduler. No bound is given for their number in
one allocation, except at the head of the map (section 3.2). The fill_long
run holds every allocation to the table. With 64-byte frames at NUM_DEST 64
it measured up to 9 idle words in one allocation at bench seed 1 and up to
17 over seeds 1 to 20, and none at NUM_DEST 48 (run r67). For a destination with several
allocations in one map the table was measured only for allocations that
follow each other, which the single run fills whole (section 3.2).

Within the filled words, a frame still arriving with a single lane queued
against 5 words of an allocation, which one more lane ends, is followed by
one idle word. The header of an aborted fragment without payload counts as
an idle word, not as fill, and the word after it is idle when it is the last
but one of its allocation.

While few words are in flight to the pins, the block pads short fragments
with idle words so that the output does not run empty (ds_mapper
Specification, section 10.13). This happens mainly in the first words of a
PON frame and in runs of short frames or aborted fragments. The end of an
allocation is padded only when its last words could not follow in two more
descriptors with the output still covered, and otherwise carries its data as
without padding. Idle words of this kind appear only at the positions listed
below, and can fall within the words that the table above gives as filled.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Case
     - Idle words
   * - a
     - after a fragment whose header had fewer than 8 words of its
       allocation left, up to the allocation's end
   * - b
     - otherwise, after a fragment that ends its frame, aborted or not, and
       is shorter than 4 words with its header, up to 4 words from its
       header
   * - c
     - a fill piece that covers the rest of the allocation in its last 7
       positions, at least 2 words long

A destination loses at most 7 words to these cases at the end of each
allocation (a or c), and at most 3 words after each frame whose last
fragment carries 16 bytes or fewer (b). Outside these positions the rules
above hold unchanged.


5 Map, superframe and swap
==========================

The map entry is 32 bits wide, and its fields are listed below. Software
writes the other bits as 0.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - size
     - allocation in 64-bit words, 8 to 65535
   * - 21:16
     - destination
     - below NUM_DEST
   * - 31
     - last
     - the walk ends after this entry

The walk ends after the entry with last = 1, or after entry 255. There are two
pages of 256 entries. Software writes only the shadow page, through the MAP
window, and a read of the MAP window returns the shadow page.

After rst_n page 0 is active, page 1 is the shadow page, and the map is
invalid. While the map is invalid, each frame is one frame-start idle word
followed by idle words. After rst_n the contents of both map pages are
undefined, because the SRAM keeps what it held and the registers of entries
0 and 1 are reset. Software writes the shadow page in full before it
requests a swap, and a read of a MAP entry not written since rst_n returns
undefined data.

Writing 1 to CTRL.swap requests a swap. The request is pending until the next
superframe boundary, where the pages exchange, the map becomes valid, and the
frame that starts there uses the new active page. After the swap the shadow
page holds the map that was active before. The superframe boundaries are the
first frame start taken after rst_n and every SUPERFRAME frames after it. While a
swap is pending, MAP writes are refused with PSLVERR and have no effect.

A swap touches no byte state of any destination. A fragment in progress
continues in the next allocation of its destination under the new map, and no
byte is lost or repeated.


6 Registers
===========

6.1 Register map
----------------

The registers are reached over APB3 on pclk. Their values live on the
clk_div4 side and are reset by rst_n, except ID, which is a constant. Bits
that are not listed read as 0. The register map is given below.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 12 36

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - CTRL
     - RW
     - 0
     - [0] swap
   * - 0x004
     - FRAME_WORDS
     - RW
     - 132812
     - [17:0] frame capacity in words
   * - 0x008
     - SUPERFRAME
     - RW
     - 1
     - [8:0] frames per superframe
   * - 0x00C
     - STATUS
     - RO, bit 8 W1C
     - 0
     - [0] swap pending, [1] map valid, [2] active page, [8] overrun
   * - 0x010
     - DROP_BEATS
     - RO, a write clears
     - 0
     - [31:0] dropped beats
   * - 0x014
     - DROP_FRAMES
     - RO, a write clears
     - 0
     - [31:0] bad frames
   * - 0x018
     - ID
     - RO
     - 0x5D4D4030
     - [31:16] block code, [15:8] destinations, [7:4] base revision,
       [3:0] metal revision (section 6.4)
   * - 0x400 to 0x7FC
     - MAP[n]
     - RW
     - undefined
     - entry n = paddr[9:2] of the shadow page (section 5)

6.2 Fields
----------

The fields are described below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Field
     - Meaning
   * - CTRL.swap
     - A write of 1 requests a swap, and a write of 0 has no effect. Reads 1
       while the swap is pending.
   * - FRAME_WORDS
     - Frame capacity in words. The reset value is 125 us of clk_core.
   * - SUPERFRAME
     - Frames per superframe, 1 to 256. A value of 0 reads as written and
       acts as 1. A new value applies to the superframe in progress
       (section 9).
   * - STATUS.swap pending
     - The same bit as CTRL.swap.
   * - STATUS.map valid
     - 1 once the first swap after rst_n has taken effect.
   * - STATUS.active page
     - The page that the scheduler walks, 0 after rst_n.
   * - STATUS.overrun
     - Set when the map is clipped or a frame start cuts the walk, at the
       latest when the frame-start word of the next frame is on fec_data. It
       stays set until a write of 1 clears it.
   * - DROP_BEATS, DROP_FRAMES
     - Saturate at 2^32 - 1. A write of any value clears them.
   * - ID
     - Identifies the block and its revision (section 6.4). A write ends
       with PSLVERR and leaves the value.

All writes are idempotent, so performing one twice has the same effect as
performing it once.

6.3 Refused accesses
--------------------

The accesses that end with PSLVERR are listed below. Each has no effect.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Access
     - PRDATA
   * - any address not in the register map
     - 0
   * - MAP write with size below 8 or destination NUM_DEST or above
     - not used
   * - MAP write while a swap is pending
     - not used
   * - ID write
     - not used
   * - any access from the assertion of rst_n until the handshake opens
       again after its release, except one that the clk_div4 side performed
       before the reset (sections 7 and 8)
     - 0, the APB side answers without the clk_div4 side (section 7)

6.4 Identification
------------------

ID tells software which block it addresses and which masks the silicon was
made from. Its fields are listed below with their values in release 2.2.

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 58

   * - Bits
     - Field
     - Value
     - Meaning
   * - 31:16
     - block code
     - 0x5D4D
     - identifies ds_mapper
   * - 15:8
     - destinations
     - 64
     - NUM_DEST
   * - 7:4
     - base revision
     - 3
     - the revision of the base, all mask layers: 1 for release 2.2, 2 for
       release 2.3, 3 for release 2.4
   * - 3:0
     - metal revision
     - 0
     - the revision of the metal layers on that base

The metal revision is 0 in the base. It changes only with a metal-only
change, which leaves every base layer as it is and moves the bits of the
field between tie cells that the base already holds (ds_mapper
Specification, section 4.8). ID reads 0x5D4D4030 on the base of release 2.4
(0x5D4D4020 on release 2.3 and 0x5D4D4010 on release 2.2).


7 APB timing
============

All accesses have wait states. PREADY stays low while the request crosses to
clk_div4 through two-flop synchronizers and the acknowledge crosses back, in
a four-phase handshake. The number of wait states varies with the phase of
pclk against clk_div4. PRDATA and PSLVERR are valid in the cycle in which
PREADY is high. PREADY, PRDATA and PSLVERR are driven from registers.

rst_n closes the handshake until both sides have seen the reset. The clk_div4
side holds a reset notice until the APB side has returned it, and takes no
request until the returned notice has fallen again. While the APB side sees
the handshake closed, an access ends with PSLVERR and has no effect. One whose
request is not yet raised ends after one wait state, and one whose request is
already up ends as soon as the APB side sees the closure. An access in flight
when rst_n is asserted therefore ends with PSLVERR, or ends normally only if
the clk_div4 side performed it before the reset, which then clears its
effect. This holds for an rst_n pulse of any width and phase, including one
that falls between two pclk edges. After the release of rst_n the handshake
opens once the notice has made its round trip, so the APB side refuses
accesses for several pclk cycles after the clk_div4 domain is released
(section 8).

presetn resets the APB side alone. It clears the request flop, never the held
address and data, and starts a rejoin exchange with the clk_div4 side. After
presetn no request is raised, and PREADY stays low, until the clk_div4 side
has answered the rejoin and its answer has fallen again. The clk_div4 side
answers only when it holds no command and sees the old request low. An
access that the clk_div4 side had taken before it saw the request fall is
therefore performed exactly once, with its own address and data, and never
answered, and one that it had not taken is not performed. This holds also
for a MAP read that waits while the scheduler reads the shadow page. The
next access gets its own answer, with the wait states of the rejoin added
when it starts right after presetn. The bus is ignored while presetn is low,
so an access presented then has no effect.

An ID access takes the same handshake as any other register, although its
value is constant. Its wait states are those of the other registers, and
during rst_n it ends with PSLVERR like them (section 6.3).


8 Resets
========

The clk_core, clk_div2 and clk_div4 domains share rst_n, so none of them is
reset alone. presetn resets the APB domain alone, and rst_n alone leaves the
APB side running. The outcome of each reset is given below.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - While asserted
     - After release
   * - rst_n
     - s_axis_tready and credit_valid are low from the assertion, the east
       pins show idle (type 0, data 0) from the first rising clk_core edge
       after it (the second after power-up), fec_frame_sync and fec_take are
       ignored, APB accesses end
       with PSLVERR (section 7), registers return to their reset values, and
       the queue contents and credits are discarded
     - The domains leave reset in the order phase counter, clk_div4,
       clk_div2, clk_core, at the edges given below. s_axis_tready rises
       only after all three run. The east pins show idle until the first
       frame start. The map is invalid with page 0 active.
   * - presetn
     - PREADY is low and no access is taken
     - PREADY stays low until the two sides agree. Registers, traffic and
       credits are not affected.
   * - scan_mode = 1
     - the synchronized resets are held inactive
     -

The release sequence is counted in rising clk_core edges. Edge 0 is the first
rising edge at which rst_n is sampled high, so rst_n must meet the setup time
of that edge. The table below gives the edge after which each step holds,
and the numbers are exact in the RTL. In silicon a release of rst_n close to an edge
can resolve one edge later in the first synchronizer, which moves every row
by one edge.

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Event
     - Edge
     - Ports
   * - phase counter released, clk_div2 and clk_div4 start to divide
     - 1
     -
   * - clk_div4 domain released (registers, scheduler, map pages)
     - 5
     - first clk_div4 edge out of reset at edge 9
   * - clk_div2 domain released (write side, dequeue, realigner)
     - 9
     - first clk_div2 edge out of reset at edge 11
   * - clk_core domain released (ingress, output stage, credits)
     - 11
     -
   * - s_axis_tready first high
     - 12
     - high in the cycle after edge 12, never before
   * - fec_frame_sync taken
     - 12
     - a pulse in the cycle after edge 12 or later is taken

s_axis_tready and credit_valid stay low up to edge 12. A fec_frame_sync
pulse before the cycle in which s_axis_tready first rises may be ignored. A
pulse from that cycle on is always taken, and the first pulse taken starts
frame 0 of a superframe. The east pins show idle until the first frame
start.

The APB side accepts accesses again once the reset notice of section 7 has
made its round trip. An access whose first cycle with PENABLE high ends at
one of the first five rising pclk edges after edge 5, or earlier, is refused
with PSLVERR. When rst_n has been low for at least 30 ns with clk_core
running, accesses are performed normally from the eighth rising pclk edge
after edge 5 on, 70 to 80 ns after it at 100 MHz. After a shorter rst_n
pulse, or one during which clk_core was stopped, the notice is still on its
way at the release, and accesses are performed from the tenth edge on, 90 to
100 ns after edge 5. The clk_div4 domain takes the notice only at its clock
edges, so with clk_core stopped the exchange starts when clk_core runs
again. At the edges in between, the outcome
depends on the phase of pclk against clk_core and, after a short pulse, on
its width. These edges are exact in the RTL. In silicon each synchronizer
of the exchange can resolve one cycle later, which can move the first
performed access to a later pclk edge.

presetn releases only the APB side, two rising pclk edges after it rises,
and leaves the clk_core, clk_div2 and clk_div4 domains running.


9 Requests that meet
====================

The outcome of each case in which two requests meet on one address or
resource is given below, with the testbench run that checks it. Where the
order is free, the outcome holds either way. A case is checked in its exact
cycle where the run forces it by a sweep or a scripted event, and otherwise
only the outcome away from that cycle is checked. Times from an APB access
count from the cycle in which its setup phase starts to the cycle in which
PREADY is high.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Requests
     - Outcome
     - Check
   * - a MAP write while a swap is pending
     - PSLVERR, no effect.
     - apb, a write after the request, and writes swept across 16 swaps
   * - a MAP access while the scheduler reads the shadow page
     - The scheduler reads the shadow page only while it preloads the frame
       that a pending swap starts, so a MAP write cannot meet that read
       and is refused. A MAP read waits until the scheduler's read is done
       and returns the shadow entry.
     - apb, MAP reads swept across the preload of 16 swaps, with the
       entries of both pages known
   * - a MAP access in the clk_div4 cycle in which the swap takes effect
     - A MAP read returns the entry of the old shadow page before the swap
       and of the new shadow page from the swap on. CTRL.swap clears one
       clk_div4 cycle after the pages exchange, so a MAP write is refused
       until then and goes to the new shadow page after. A write never
       reaches the page that has become active.
     - apb, each read of the sweep in one of the two pages, the pages
       switched once, every accepted write read back from the new shadow
       page
   * - a write of 1 to CTRL.swap while a swap is pending
     - No further effect. One swap takes place at the next boundary.
     - apb
   * - a swap request at a superframe boundary
     - A request performed by the clk_div4 side before the clk_div4 cycle
       in which the frame start reaches the scheduler takes effect at this
       boundary. One performed in that cycle or later takes effect at the
       next boundary. At the ports, a CTRL.swap write whose PREADY comes
       before the fec_frame_sync pulse takes effect at this boundary, and
       one whose setup phase starts after the pulse at the next one. The
       swap is never lost or repeated.
     - apb, 13 writes from 110 cycles before to 10 cycles after the pulse,
       both outcomes required
   * - a write to SUPERFRAME inside a superframe
     - The new value applies to the superframe in progress. The next
       boundary is the first frame start at which the frames since the
       last boundary reach the new value, or the next frame start if they
       already have. Software writes SUPERFRAME only while no swap is
       pending.
     - apb, SUPERFRAME from 1 to 4 and then 2 inside one superframe
   * - an APB access during rst_n
     - PSLVERR, no effect. While clk_core runs, the APB side sees the
       handshake closed from the third or fourth rising pclk edge after
       rst_n falls. With clk_core stopped it sees the closure only once
       clk_core runs again, and an access waits until then. An access whose
       request is not yet raised by then ends after one wait state, and one
       whose request is up is answered with PSLVERR at that edge, unless the
       clk_div4 side performed it before the reset. While clk_core runs,
       no access takes more than five wait states, except a MAP read that
       waits while the scheduler reads the shadow page.
     - reset_apb and apb, 8 rounds of back-to-back accesses in reset_apb,
       and rst_pulse, pulses of 2 to 8 core cycles from the setup phase of
       a write to 2.5 pclk cycles after it in 0.5 ns steps, with at most
       five wait states
   * - an APB access after the rst_n release
     - PSLVERR until the handshake has opened again (section 8), then
       performed normally. A refused access has no effect, and after the
       first accepted access every access is accepted.
     - reset_apb, 8 rounds of SUPERFRAME writes and reads across the
       release, 4 of them started in its first pclk cycle, and rst_window,
       a write at each pclk edge from 3 to 12 after edge 5 at 20 phases
       of pclk and four rst_n widths
   * - an APB access in flight when rst_n is asserted
     - Performed at most once. It ends normally or with PSLVERR. Its effect
       on registers is cleared by the reset, and a MAP write may or may not
       have reached the shadow page.
     - reset_apb and rst_pulse
   * - a swap pending when rst_n is asserted
     - Cancelled. After release page 0 is active and the map is invalid.
     - reset_apb
   * - fec_frame_sync while rst_n is low
     - Ignored.
     - reset_core
   * - fec_frame_sync during the rst_n release
     - A pulse before s_axis_tready first rises may be ignored. The first
       pulse taken starts frame 0 of a superframe, also when it comes
       before s_axis_tready rises.
     - reset_apb, a pulse in each cycle from 4 cycles before to 1 cycle
       after the rise, then SUPERFRAME = 2 and a swap
   * - a word credit from the read side and a drop credit from the write
       side for one destination in one clk_div2 cycle
     - Both are returned, in two consecutive core cycles. Which of the two
       comes first is not part of the interface.
     - errors, word and drop credits of a violation under read counted
       apart by core cycle, meetings required
   * - a protocol violation while the scheduler is sending words of that
       frame
     - Published words are never withdrawn, so the bytes delivered are fixed.
       They are the units written before the violation, and the last
       fragment carries aborted = 1. Whether that fragment carries data or is
       an empty fragment after the data depends on timing, and both are
       correct. A frame whose written bytes were all sent before the
       violation ends with an empty aborted fragment.
     - errors, a violation started while the allocation of its destination
       is read, and frames already partly sent
   * - a read of DROP_BEATS or DROP_FRAMES in the clk_div4 cycle of an
       increment
     - The read returns the count before the increment, and the increment
       is kept. At the ports, the count read lies between the counts of
       dropped beats at the start and at the end of the access.
     - errors, 22 reads while beats are dropped, and the exact count after
   * - a write to DROP_BEATS or DROP_FRAMES in the clk_div4 cycle of an
       increment
     - The increment is counted after the clear. At the ports the order is
       free, because an increment reaches the register side a few
       clk_div4 cycles after its beat, so beats dropped up to 64 core cycles
       before the setup phase of the write starts may be counted after the
       clear.
     - errors, clears while beats are dropped, the count after within the
       bounds of the clear
   * - increments of DROP_BEATS or DROP_FRAMES from clk_core and clk_div2
       in one clk_div4 cycle
     - Both are added.
     - errors, totals only, the cycle is not forced
   * - a write of 1 to STATUS.overrun in the clk_div4 cycle of a new
       overrun
     - The bit ends set. At the ports the order is free.
     - overrun, a clear and the next clip in separate frames, the cycle is
       not forced
   * - a write to FRAME_WORDS while a frame runs
     - The frame in progress is clipped against the old or the new value.
       Later frames use the new value.
     - overrun and apb, writes away from frame starts, the frame start is
       not forced
   * - a beat that uses a credit still in the return queue
     - Accepted, not a violation (section 3.3).
     - not checked, the traffic manager of the testbench uses only credits
       returned at the pins
   * - a write and a read of one queue word in one clk_div2 cycle
     - The read returns the new data, because the write slot comes first.
     - not reachable at the ports, because any read that follows from a
       word's written count comes long after that word's write slot
