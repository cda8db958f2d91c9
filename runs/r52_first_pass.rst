=====================================================================
Run r52: first full pass of release 2.1, clock trees with gates
=====================================================================

The whole sign-off run on the gated netlist in its fixed outline, at commit
4ed1fd5 (final DEF SHA-256 306209b7...), built with ``make final`` at 8
threads. It ended with 28 checks passing and one failing: the record, which
still held release 2.0's figures (wire length 283,526 um against 305,220 um
recorded). No other class failed, so closure is the new record (run r54).

Clock trees
===========

The tree builder hangs each inferred gate on the tree as a sink, in place of
a leaf buffer, and mostly builds nothing below it: 745 of the 747 gates
drive their registers directly and two (clockgate$_1 and clockgate$_7) through
a leaf buffer (10 registers a gate at the median, 12 at most), and
stands 2.9 um from the middle of its registers' box at the median (14.7 um
at most). Gated and free registers of a clock arrive alike: at SS the mean of
the gated registers of each unit lies within 10 ps of its free ones
(clk_core 253.3 ps over all, the gated queue entries 252.9 ps). Moving the
launching clk_div2 leaves was therefore not needed.

The core mean came 16 ps earlier than release 2.0's (253.3 against 269.0 ps
at SS), and the east leaves, one level up as before, left the latest east
register only 4.9 ps ahead of the mean at SS and 0.1 ps at FF (limit 0),
against 25.4 ps in release 2.0. At CTS, on estimated wires, it lay 2.1 ps
behind the mean at FF, and the clock report failed there. Taking all east
leaves two levels up went too far (earliest east register 67.2 ps ahead,
limit 47; clk_core skew 89.4 ps). The clock tree script now takes only the
east leaves that still come within 15 ps of the core mean at SS one more
level up (commit 4ed1fd5): six leaves.

.. list-table:: Clock report, SS (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - release 2.0 (r44)
     - east leaves one level
     - late east leaves two
   * - clk_core insertion
     - 282.2
     - 278.4
     - 276.6
   * - clk_core skew
     - 49.6
     - 59.6
     - 52.9
   * - crossing pairs, core/div2
     - 34.8
     - 21.5
     - 25.9
   * - east latest / earliest against the mean
     - -25.4 / -
     - -4.9 / -34.5
     - -20.9 / -29.4

On this pass the clock report passes at CTS (estimated wires: east latest
-18.4 / -10.0 / -5.3 ps at SS / TT / FF) and on the routed layout. Its
figures on the released layout are those of the record run.

Timing and power
================

Setup +72.2 ps (func SS; release 2.0 +111.9 ps): the worst path is the
fec_frame_sync input into its register, whose leaf now stands two levels up,
so the register is clocked 72 ps ahead of the port reference. Hold +12.6 ps
(func and shift FF). Hold cells 2,397 against release 2.0's 2,338; the
shift-mode hold repair added 76 and the routed ECO 83. Power 56.167 mW at the
workload, IR drop 1.05 %, global-route overflow 0 tracks, 40,421 placed
instances without fill (15,893.2 um2), die 29,405 um2.
