=====================================================================
Run r58: first full pass of release 2.2, ID register and spare cells
=====================================================================

The RTL change of release 2.2 adds the ID register at 0x018 and 25 spare
groups at the top of the frozen RTL (commit df76567). Its reason is that
software could not read which release or metal revision a mapper is, and
that release 2.1's layout held no spare cells, so a fault found after
tape-out could only be fixed with every mask. The whole sign-off run on the
first layout of the merged flow (spare groups fixed at their sites, every
pin at release 2.1's position, revision ties fixed beside their loads, commit
2594ed2, 8 threads) ended with 27 checks passing and two failing:

::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 17 pins over; worst u_clock_reset.u_gate_core.u_icg/SE 0.4012 ns (at most 0.32)
    FAIL  record       18 of 21 items passed
          fail synth_cells: 33063, recorded as 31749 (within 635)
    SIGNOFF FAIL ds_mapper (not signed off): 27 passed; failed: electrical, record

The record held release 2.1's figures and is renewed by the recorded run
r59. The slew fault is on one net.

Flow changes before the pass
============================

* Placement density 0.55 (from 0.62). With the spares and the pins, the
  first global route overflowed by 14 to 22 tracks at the north mouth of the
  middle channel, by bank 4's read outputs, over the route gate's limit of
  12 (seeds 1 to 3 of a trial build). At 0.58 seeds 1 and 3 gave 6 and 11
  tracks, at 0.55 seed 1 gave 3. This layout leaves 5 tracks after the
  first route and 2 after the incremental one.
* The clock tree stage gives each input that buffer_ports passes over
  (rst_n, scan_en, scan_mode and five scan_in bits) a port buffer kept from
  repair. Timing repair had removed the buffer after rst_n, and sign-off's
  port_buffers check failed on rst_n in a trial build.
* Global placement keeps the scan_mode net whole. Its timing repair had put
  a buffer on it, and the stitch stage stopped on three divider gates whose
  test enable was no longer scan_mode.

Slew after scan_mode
====================

With the net whole, the kept BUFx2 after scan_mode drives its 16 loads (the
three divider gates' test enables, the two clock multiplexers and eleven
reset terms) across the clock and reset logic, and repair builds no tree on
a net that case analysis holds. Release 2.1 had 12 such loads behind the same
buffer. The kept port buffers are now BUFx6f (commit a4ec58b), and the timing
checks alone on that layout pass (8 of 8, PARTIAL):

.. list-table:: Timing on the two layouts
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r58 (2594ed2)
     - after the fix (a4ec58b)
   * - worst slew at scan_mode's loads, SS
     - 0.401 ns
     - within 0.32 ns
   * - setup, func SS
     - +75.5 ps
     - +98.9 ps
   * - hold, FF
     - +13.0 ps
     - +13.3 ps

Other figures of r58: power 56.454 mW at the workload, 33,063 synthesized
cells, cell area 6,425.5 um2, wire length 296,700 um, IR drop within its
limit. The own checks on the layout of a4ec58b passed: clock report in both
modes, spare report (25 groups complete and fixed, 1.14 % of the
standard-cell area), spare check (783 spare cells and revision ties in
place), tie check against synthesis, scan shift through the eight chains,
floorplan check.
