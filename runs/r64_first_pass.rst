=====================================================================
Run r64: first layouts and sign-off pass of release 2.3
=====================================================================

Release 2.3 mends the APB handshake at short rst_n and presetn pulses and
the frame start after a late change of the map plan (runs r63 and the
bench runs of the ds_mapper Specification, section 11). The first layout of
the APB mend alone (branch r23 at 3beb022, 8 threads) stopped at the route
stage's gate:

::

    route: first global route overflow 17 tracks, limit 12
    Error: route.tcl, 61 route: first global route overflow 17 tracks is over the limit of 12

Channel mouths
==============

Every overflowing gcell lay at the north mouth of the middle channel
(x 66 to 84 um, y 77 to 87 um). The cells there were 265 AO221x1 and 151
AO32x1 of the dequeue's read multiplexers, and the channel's 5 um bins held
51 to 57% of cell area, beside bank 4's read outputs. Release 2.2's netlist
had left 5 tracks at the same place (run r59), so a change of a few flops
elsewhere moves the hotspot over the limit. Each channel mouth, from 10 um
below the bank tops to 12 um above them, now holds a partial blockage of 40%
during global placement (commit c87a820). Legal placement takes a partial
blockage as covering the tap cells below it (DPL-0033), so the detail_place
stage removes them first, and the fixed-cell placement of spares and ties
ignores them.

.. list-table:: First global-route overflow
   :header-rows: 1
   :widths: 50 25 25

   * - Netlist
     - without the blockages
     - with them
   * - APB mend (3beb022)
     - 17 tracks
     - 5 tracks
   * - APB and frame-start mends (1671928)
     - not run
     - 4 tracks

Sign-off pass on the APB mend
=============================

The whole sign-off run on the APB mend's layout (with the blockages,
commit 4f39e9e) ended:

::

    FAIL  design       12 of 14 items passed
          fail bench/runs: 16 runs (at most 12)
          fail bench/parameters: 1 overrides of the design's parameters: tb/ds_mapper_tb.sv:62 ds_mapper #
    ERROR gatesim      0 of 2 items passed
          error final/build: the bench does not build: %Error-PINNOTFOUND: tb/ds_mapper_tb.sv:63:6: Parameter not found: 'NUM_DEST'
    ERROR power        0 of 1 items passed
    ERROR mutants      0 of 1 items passed
    FAIL  clocks       12 of 13 items passed
          fail port_skew/func/SS/clk_core: 0.052729 ns (at most 0.047059), u_output_stage.fec_data[40]$_DFFE_PP_/CLK at 0.2273, mean 0.28; 30 of 158 port registers over
    SIGNOFF FAIL ds_mapper (not signed off): 21 passed; failed: design, mutants, gatesim, power, ir, clocks, goals, record

The bench had gained a NUM_DEST parameter passed to the block for the
48-destination build, which the sign-off command forbids and which its
mutant, activity and gate runs cannot build against a top without
parameters. The 48-destination build now takes a copy of the RTL top with
another default (``make bench-dest48``), and the bench passes none (commit
5a64fcd). With that, mutants and power alone passed on the same build
(28 of 30 and 19 of 20 caught, survivors 7, 23 and 92 as before, 56.462 mW).
The new bench runs brought the list to 16 and then 20 runs, against the
command's twelve, and they are grouped into twelve runs.

The port skew fault was on this layout alone. On the layout of both mends
(commit 1671928) the clock, slack and electrical checks pass:

::

    PASS  electrical   13 of 13 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       13 of 13 items passed
    figures: period_ns=0.94118 setup_slack_ns=0.086726 hold_slack_ns=0.01136

.. list-table:: Layouts of release 2.3 before the record
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - APB mend (4f39e9e)
     - both mends (1671928)
   * - first global-route overflow
     - 5 tracks
     - 4 tracks
   * - setup slack, func SS
     - +98.6 ps
     - +86.7 ps
   * - hold slack
     - +8.8 ps
     - +11.4 ps
   * - port skew, func SS, clk_core
     - 52.7 ps (limit 47.1)
     - within the limit

Not run here: the record (renewed by the recorded run of release 2.3) and
the sign-off of the final RTL, which follows the grouping of the bench.
