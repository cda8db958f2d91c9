=====================================================================
Run r68: whole sign-off run of release 2.3, recorded
=====================================================================

The layout of release 2.3's final RTL (commit 51bf0b7, 8 threads, final
DEF aa22ef3be9659ba9a31675a6c775ec2dbdf2c8392295d86cbe5380ec030973cd) was
judged by the whole sign-off run with ``--record``:

::

    signoff run signoff/ds_mapper.toml --record -j 8
    SIGNOFF PASS ds_mapper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first start of the same run at commit fa42538 stopped its bench check on
two lines that were not 'FIGURE name number' (the window table of
rst_window and the latency counts of sync_meet):

::

    ERROR bench        15 of 17 items passed
          error run/test=reset_apb,rst_pulse,rst_pulse_swap,presetn_pulse,rst_window: the line 'FIGURE rst_window_low_0.9ns performed_of_writes_by_edge 3:0/20 ...' is not 'FIGURE name number'

Those lines now print as 'window:' and 'latency:' lines, and each phase keeps
one figure, its longest latency (commit 51bf0b7). The record, the hand-off
sign-off slacks and the base layout hash of the metal-only stage were
committed in f42f6a2.

Figures
=======

.. list-table:: Release 2.3 against release 2.2
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r68
     - r59 (release 2.2)
   * - power at the workload, TT
     - 56.419 mW
     - 56.420 mW
   * - setup slack, func SS
     - +86.7 ps
     - +98.9 ps
   * - hold slack, func and shift FF
     - +11.4 ps
     - +13.3 ps
   * - static IR drop
     - 1.48 % (VDD)
     - 1.15 % (VSS)
   * - cell area
     - 6,540.4 um2
     - 6,428.8 um2
   * - synthesized cells
     - 33,784
     - 33,063
   * - coverage, lines / branches
     - 99.2 / 98.5 %
     - 99.2 / 98.8 %
   * - mutants caught
     - 27 of 30, 19 of 20
     - 28 of 30, 19 of 20
   * - frame-start latency, every sweep and phase
     - 40 core cycles
     - 24 to 33 (31 in the workload)
   * - fill_long idle words
     - 600 of 6,552
     - 963 of 6,032 (run r62)

Survivors of the draw: 7 and 92 as before, 24 (destination bit 2 of the
entry queue in the parking condition, the mutation that
tests/cases/parking_position0.sed makes) and 26 (the constant of
hold_cover_next's comparison, 4 read as 6). 23 is caught.

The project's own checks on the same layout: clock report PASS (clk_core
insertion 306.2 / 225.6 / 180.3 ps, skew 59.8 ps), gating report PASS,
pin check PASS (263 pins and the outline equal to release 2.1's), spare
report PASS (1.12 %, ties within 0.46 um), 43,056 placed instances without
fill, hand-off read-back PASS (func equal to sign-off, shift hold 1.5 to
4.9 ps below), SLVT share 0 %, gating table and entry power PASS (1.503 mW).

This layout is not the release. Release 2.3 is a new base of every mask
layer, and ID still read base revision 1, as on release 2.2, so the base
revision was raised to 2 after this run (commit 37f9e5c), and run r69
records the layout of that netlist.
