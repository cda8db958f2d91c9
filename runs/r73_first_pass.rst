=====================================================================
Run r73: first sign-off pass of release 2.4
=====================================================================

The first layout of release 2.4 was built from commit d81fc2a, which holds
both mends (run r72), on release 2.3's outline, pins and supply grid. The
first global route overflowed by 4 tracks. The whole sign-off run took
21.5 minutes on 8 threads:

::

    signoff run signoff/ds_mapper.toml -j 8
    FAIL  clocks       12 of 13 items passed, 746 s
          fail port_skew/func/SS/clk_core: 0.054826 ns (at most 0.047059), u_output_stage.fec_data[15]$_DFFE_PP_/CLK at 0.227, mean 0.2819; 53 of 158 port registers over
    FAIL  record       39 of 41 items passed, 0 s
          fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_padding_words
          fail setup_slack_ns: 0.11944, recorded as 0.095684 (within 0.0188)
    SIGNOFF FAIL ds_mapper (not signed off): 27 passed; failed: clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

1 Port skew
===========

On this layout the nine late east leaves sat 6 to 14 ps ahead of the core
mean of 282.8 ps at SS. The clock tree stage moved them one more level up,
as it does for late east leaves (run r52), and the level above their parent
was the root net. The east output registers then came 55 ps ahead of the
port register mean. A move is now left out when the parent's delay (36.1 ps
estimated here) would take the leaf's earliest east register more than
35 ps ahead of the mean (commit 2929ff4).

The new layout was checked with ``signoff run --only clocks,slack``:

::

    PASS  slack        48 of 48 items passed, 144 s
    PASS  clocks       13 of 13 items passed, 546 s
    figures: period_ns=0.94118 setup_slack_ns=0.1142 hold_slack_ns=0.012738

.. list-table:: Layouts of release 2.4 before the record
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - d81fc2a
     - 2929ff4
   * - port skew, func, SS / TT / FF
     - 54.8 ps at SS (limit 47.1), 53 of 158 port registers over
     - 42.5 / 30.9 / 24.6 ps
   * - setup slack, func SS
     - +119.4 ps
     - +114.2 ps
   * - hold slack
     - +8.3 ps
     - +12.7 ps (func FF)
   * - power at the workload, TT
     - 56.346 mW
     - not run
   * - cell area
     - 6,593.9 um2
     - not run
   * - core / die
     - 27,929 / 29,405 um2
     - unchanged outline

2 Record
========

The record failed as expected. It holds release 2.3's figures, the setup
slack moved by more than the record allows, and the bench prints one new
figure (bench_padding_words). The recorded run of release 2.4 renews it.

3 Failed or unchecked
=====================

The mutant check passed, but its draw on release 2.4's RTL leaves five
survivors (7, 23, 24, 27 and 92), against four on release 2.3. That is 26 of
30 over all modules, at the bar of 26, and 19 of 20 in control logic:

::

    note: survivor 23 (all): rtl/scheduler.sv:1288: 'request_valid[0]' stuck at 1 in 'request_valid[0] & (request_dest[0] == restart_entry.dest)', in the logic of u_scheduler.restart_read
    note: survivor 27 (all): rtl/scheduler.sv:713: bit 1 of a constant inverted in 'hold_cover > 6'd4', in the logic of u_scheduler.hold_cover_next (Yosys's $gt, pin B, bit 1 of 3)

No case or proof was sought for 23 and 27 here, and ``make mutant-proofs``
was not run on release 2.4's RTL. Only the clock and slack checks were run
on the layout of 2929ff4, so its power, IR drop, DRC and the own checks
await the recorded run.
