=========================================================
Run r29: kept lengths of removed destinations, release 1.1
=========================================================

The ds_mapper Specification, section 10.10, listed a weakness of release 1.1
that no run covered: a length whose frame slot was released early stays held
in the scheduler's lookahead until its frame is committed, also when a swap
removes its destination from the map, and while two such entries are held no
other length is released early. This run shows the state on release 1.1 and
measures its cost at the pins against a control of the same traffic. It is
the reason for the RTL change of release 1.2.

The state
=========

The held-entry simulation (tests/held_swap, ``scripts/held_swap.sh``) drives
the ports through the bench model and watches u_scheduler. Its scenario
leaves a held length with destinations 12 and 13, swaps in a page without
them, runs the rest for several PON frames and returns 12, with the swap at
each of the four fec_frame_sync phases against clk_div4. A second scenario
removes destinations at three successive swaps, and they never return. While
12 is out, it takes five 64-byte frames offered, of which four close and the
length entry of its held frame is written again. Both simulators were run,
at seed 1 and again at seeds 2, 3 and 7.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Scenario
     - Release 1.1 (rtl/)
     - Release 1.1 with the scheduler patch
   * - return, phases 0 to 3
     - FAIL: 2 held lookahead entries of absent destinations 12 and 13 for
       2800 clk_div4 cycles after the swap; 0 early releases of other
       destinations
     - PASS: held entries of absent destinations never seen, at least 3
       early releases of other destinations after each swap
   * - cascade, phases 0 to 3
     - FAIL: the same, for 5600 clk_div4 cycles; the later removals could
       not build held entries, because 12 and 13 kept both
     - PASS: 2 lengths parked at each of 3 removals, followed by 5, 5 and
       3 early releases
   * - bench model checks
     - BENCH PASS in all 16 runs
     - BENCH PASS in all 16 runs

The parked lengths matched their held entries in every run. A copy of the
patched RTL with the parked lanes off by one fails the check ("2 parked
lengths unlike their held entries"), which shows that the comparison is made.

The cost at the pins
====================

The bench case (``+test=single +removed=1``, in the ECO's bench) first runs
the single run's own checks. Four destinations then leave the map at
successive swaps, one at each fec_frame_sync phase, and the swap requests
are timed from probes so that the first two leave with a kept length.
Destination 5 then runs alone with 64-byte frames at a credit-to-beat delay
of 9 core cycles, take always high, for six measured PON frames. One removed
destination takes a dropped frame and four more frames while out, so that
its ring fills and every length entry is written again, and returns before
a last page drains the block. The control (``+removed=control``) runs the
same pages and swaps with nothing kept. Seeds 1 to 5 give the same figures.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Delay
     - Release 1.1, removed_fill_pct
     - Release 1.1, removed_control_fill_pct
     - Patched RTL, removed_fill_pct
   * - 9
     - 99.16 (7616 of 7680 words), FAIL
     - 100.00
     - 100.00 (seeds 1 to 20)
   * - 7
     - 99.37 (7632 of 7680), FAIL
     - 100.00
     - 100.00
   * - 5
     - 99.47 (7640 of 7680), FAIL
     - 100.00
     - 100.00
   * - 1
     - 99.68 (7656 of 7680), FAIL
     - 100.00
     - 100.00

At delay 9 release 1.1 fails with six fill errors on destination 5, such as::

    ERROR cycle 57743: fill: 8 idle words in allocation 0 (destination 5, positions 0..1199) while the traffic manager held data

The probes print two held entries at the measure page on release 1.1 and
none on the patched RTL, where all four leaving destinations are parked.
The event-driven simulator gives the same figures at delay 9. Without
+removed the twelve runs of the patched bench give logs identical to the
release bench's.

Three trial schedulers, kept outside the repository, show that the case
rejects unsafe fixes: not counting held entries of absent destinations
reaches five held entries and fails with underflow and fill errors; dropping
them and reading the length again on return fails with "fragment ends at
byte 80 beyond frame length 64", payload errors and credits above DEPTH; no
early release at all fails the case's set-up. The control passes for the
first two.

Outcome
=======

Release 1.1 loses fill at the pins while two removed destinations hold kept
lengths, 0.3 to 0.8 % of the remaining destination's words at the delays
that the Interface, section 3.2, allows for full rate. This is the reason
for the RTL change of release 1.2 (ds_mapper Specification, section 10.10).

Weaknesses seen on the way
==========================

* A slot can return later than with the word credit of its frame's first
  queue word, which the Interface, section 3.2, stated. It happens when a
  frame is sent while still open at an allocation end, so that its first
  word is read before its commit: "frame slot 3255 returned with word credit
  13022, after the frame's first word 13020". Both releases do this, in the
  case and in the control. The Interface text is corrected, and the case
  turns the single run's slot check off when it starts
  (+removed_slot_check keeps it on and shows the lines).
* Both releases can underflow when several backlogged destinations with
  allocations of 24 to 64 words stand back to back at the frame start and
  the six lookahead entries are all taken by useful reads, for example
  "underflow: 4 idle words in frame 26 allocation 0 (destination 9,
  positions 0..39, first at 27 after a frame end) while up to 64 bytes had
  waited over 200 cycles". The held-entry simulation met the same with two
  8-word allocations of destinations holding lengths at the front of the
  map (patched RTL at phases 0, 2 and 3, release 1.1 at phase 3), and with
  sustained 64-byte frames at phase 0 (both releases). The committed
  scenarios avoid these pages. This is listed in the README as a known
  weakness and is not changed by release 1.2.
