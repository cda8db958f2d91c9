=====================================================================
Run r74: whole sign-off run of release 2.4, recorded
=====================================================================

Release 2.4's layout was built from commit 49046e7, which holds both mends,
the padding rule, the model's slot check and the east leaf guard of run
r73, on release 2.3's outline, pins and supply grid (final DEF
a7fd5a1c76779242ea665668dd2d5baae7f20859e069befdc6376c2e6e7c6137, first
global-route overflow 6 tracks). The whole sign-off run with ``--record``
took 19 minutes:

::

    signoff run signoff/ds_mapper.toml --record -j 8
    SIGNOFF PASS ds_mapper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record and the base layout hash of the metal-only stage were committed
in b4ab73e, and the hand-off sign-off slacks in 92e8203.

1 Figures
=========

The table compares the key figures with release 2.3's recorded run.

.. list-table:: Release 2.4 against release 2.3
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r74
     - r69 (release 2.3)
   * - power at the workload, TT
     - 56.200 mW
     - 56.302 mW
   * - setup slack, func SS / TT / FF
     - +87.8 / +152.5 / +189.3 ps
     - +95.7 ps at SS
   * - hold slack, func and shift FF
     - +13.1 ps
     - +13.4 ps
   * - clock slew at the registers, TT
     - 25.7 ps
     - 28.0 ps
   * - port register skew, clk_core SS / TT / FF
     - 30.7 / 23.3 / 19.2 ps (limit 47.1)
     - not in run r69's record
   * - static IR drop
     - 1.09 % (VSS), 1.01 % (VDD)
     - 1.10 % (VSS)
   * - cell area
     - 6,601.2 um2
     - 6,558.1 um2
   * - synthesized cells / registers
     - 34,024 / 9,895
     - 33,728 / not recorded
   * - timed endpoints
     - 43,031
     - 42,675
   * - wire length
     - 307,240 um
     - 310,035 um
   * - first global-route overflow
     - 6 tracks
     - 3 tracks
   * - coverage, lines / branches
     - 99.3 / 98.8 %
     - 99.2 / 98.5 %
   * - mutants caught
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20
   * - clk_core insertion, SS / skew
     - 280.4 / 45.7 ps
     - 281.4 / 43.7 ps
   * - placed instances without fill
     - 43,494
     - 43,267

Every one of the twelve bench runs passed, and the netlists after synthesis
and after layout passed all twelve from three random starts and from ones.
The frame-start group ran 740,576 core cycles with 683 aborted frames. It
accepted 1,876 idle words as padding and 44 as fill while the length of a
frame closed by a violation was awaited, and the frame-start word left 40
core cycles after fec_frame_sync at every phase. The slot loop of the single
run left the same idle words at each placement as release 2.3.

2 Mutants
=========

The draw is that of run r73, which left mutant 24 among five survivors.
This time the command found mutant 24 equivalent, so 27 of 30 are counted
as caught and four survive. The notes of the run:

::

    PASS  mutants      2 of 2 items passed, 1134 s
        note: survivor 7 (all): rtl/scheduler_context.sv:29: u_scheduler.u_context.rst stuck at 0 as the condition of 'context_entry[d] <= '0;', in the logic of u_scheduler.u_context.context_entry
        note: survivor 23 (all): rtl/scheduler.sv:1288: 'request_valid[0]' stuck at 1 in 'request_valid[0] & (request_dest[0] == restart_entry.dest)', in the logic of u_scheduler.restart_read
        note: survivor 27 (all): rtl/scheduler.sv:713: bit 1 of a constant inverted in 'hold_cover > 6'd4', in the logic of u_scheduler.hold_cover_next (Yosys's $gt, pin B, bit 1 of 3)
        note: survivor 92 (control): rtl/apb_regs.sv:330: u_apb_regs.take inverted as the condition of 'if (take) begin', in the logic of u_apb_regs.command_addr

make mutant-proofs on the same RTL proves 27 equal (184 s). It finds 7
different (ABC, 208 s), although run r47 had proved the same mutation on
an earlier RTL. The proof of 23 also finds it different (79 s), and no
bench case catches it. The equivalence check of the APB registers finds
92 different in 12 s, and commit 92e8203 took it out of the proof list, so
make mutant-proofs holds 7 and 27 and fails on 7.

3 Own checks on the layout
==========================

The project's own checks ran on the same layout after the sign-off run.
Clock report PASS (clk_core insertion 280.4 / 207.0 / 166.5 ps at SS / TT /
FF, crossing pairs within 24.5 ps, memory pins within 21.4 ps, east
registers 15.4 ps ahead of the core mean at SS, scan_clk skew 61.0 ps),
gating report PASS (setup +218.4 ps, hold +51.5 ps at worst over 760
gates), SLVT share 0 %, 43,494 placed instances without fill (16,202.3
um2), spare report PASS (1.11 %, ties within 0.62 um), pin check PASS (263
pins and the outline equal to release 2.1's), tie check PASS, gating table
PASS, entry power PASS (1.507 mW), and scan shift PASS through all eight
chains. test-handoff PASS, with each of its failing forms failing.

.. list-table:: Power by class at the workload, TT (``make gating-table``)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - r74
     - r69
     - Change
   * - memories, Liberty and stated
     - 49.247 mW
     - 49.262 mW
     - -0.015 mW
   * - flip-flops
     - 2.918 mW
     - 2.980 mW
     - -0.062 mW
   * - clock-tree buffers
     - 2.129 mW (317)
     - 2.128 mW (313)
     - +0.001 mW
   * - clock gates, inferred and dividers
     - 0.362 mW
     - 0.347 mW
     - +0.015 mW
   * - other logic
     - 1.544 mW
     - 1.585 mW
     - -0.041 mW
   * - total
     - 56.200 mW
     - 56.302 mW
     - -0.102 mW

``make handoff`` read back the hand-off views with func slacks equal to
sign-off's and shift hold 1.2 to 4.1 ps below, but ended FAIL, because
tests/cases/handoff_signoff_slack.txt still held release 2.3's slacks when
it ran:

::

    FAIL handoff: tests/cases/handoff_signoff_slack.txt gives worst setup 95.684 and hold 13.362 ps, the record 87.809 and 13.116 ps

Commit 92e8203 then wrote r74's slacks into that file, and make handoff
layout-picture on the same layout passed ("PASS handoff: 6 read-back
sessions none more than 2.0 ps above sign-off") and drew doc/layout.png,
committed in 3104e49.

4 Failed or unchecked
=====================

The record check compares nothing in a run that writes the record, so the
figures are judged first by make signoff at the release commit (run r75).
The DRC deck ran on 64 of the die's 320 windows, and 40,460 markers in 16
rules that stock blocks break too were not judged. The rtl check rests one
of 30,717 compare points (u_dequeue.drop_slot_frame) on 64 random runs of
20,000 cycles, and both equivalence checks compare the functional mode
alone. Power and IR drop take the memories' stated power and an activity
without cell delays. No bench run toggles scan_clk. Mutants 7, 23 and 92
stay open, and the difference that the proof of 7 reports has not been
traced.
