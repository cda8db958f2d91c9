==================================================
Run r46: static IR drop of releases 1.1 and 2.0
==================================================

The static IR drop fell from 1.08 % in release 1.1 (run r26) to 0.78 % in
release 2.0 (run r39), while power at the workload rose. Run r39 left the
fall unexplained. Run r39's layout was rebuilt at commit 4908551 (final DEF
3d21f3b6...) and release 1.1's at commit 174224a (final DEF 05446f81...,
that of runs r25 and r26), and each was judged with ``signoff run ...
--only power,ir`` at its own commit. Each gave its run's drop again, and
power rose from 59.81 to 60.77 mW.

.. code-block:: text

   release 2.0   drop/VDD: 0.78686 % (at most 3), 5.51 mV at memory_clock_buffer_30510 (19.926, 86.13)
                 drop/VSS: 0.77529 % (at most 3), 5.43 mV at memory_clock_buffer_30510 (19.926, 85.86)
   release 1.1   drop/VDD: 1.0844 % (at most 3), 7.59 mV at clkbuf_3_3__f__09784_ (117.072, 42.39)
                 drop/VSS: 0.95429 % (at most 3), 6.68 mV at clkbuf_3_3__f__09784_ (117.072, 42.66)

Cause
=====

The worst point of either release is a single BUFx12f clock buffer at the
west end of a row piece in a bank channel, at x 117.07 um in release 1.1 and
x 19.93 um in release 2.0. The M5 straps stand every 5.4 um from x =
2.46 um. The straps just west of these buffers (x 115.86 and 18.66 um) lie over the
banks, where there are no rails, so the current of each buffer flows about
4.2 um along the 18 nm M1 and M2 rails to the via stack of the next strap
east (x 121.26 and 24.06 um). The drop there follows that one buffer's
current and its distance from the strap, not the block's total power.

In release 1.1 the row end at x 117.07 um held clkbuf_3_3, with 26.9 uW,
20.4 uW of it switching. In release 2.0 the clock buffer at that row end
draws 14.4 uW and drops 5.21 mV (VSS), and the worst point moved to a
memory clock buffer at the west row end with 19.4 uW. The extra 1 mW of
release 2.0 is spread over the block, and the macros take 49.3 mW of the
60.77 mW. The grid is unchanged, and the worst points of both releases lie
the same 4.2 um from their straps, so the added straps of the taller core
play no part in the fall.

The worst points of both releases are listed below, with each instance's
power at the workload (TT) and its drop on each rail.

.. list-table::
   :header-rows: 1
   :widths: 12 30 18 14 13 13

   * - Release
     - Instance
     - Place (um)
     - Power, switching (uW)
     - VDD drop (mV)
     - VSS drop (mV)
   * - 1.1
     - clkbuf_3_3__f__09784_
     - (117.07, 42.39)
     - 26.9, 20.4
     - 7.59
     - 6.68
   * - 1.1
     - memory_clock_buffer_27484
     - (19.93, 85.59)
     - 19.6, 13.1
     - 4.43
     - 5.98
   * - 2.0
     - clkbuf_2_2_0__10578_
     - (117.07, 33.75)
     - 14.4, 7.9
     - 4.66
     - 5.21
   * - 2.0
     - memory_clock_buffer_30510
     - (19.93, 86.13)
     - 19.4, 13.1
     - 5.51
     - 5.43

The totals of both runs are listed below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - power at the workload, TT
     - 59.81 mW
     - 60.77 mW
   * - of it in the macros
     - 49.20 mW
     - 49.29 mW
   * - worst drop, VDD
     - 1.08 % (7.59 mV)
     - 0.79 % (5.51 mV)
   * - worst drop, VSS
     - 0.95 % (6.68 mV)
     - 0.78 % (5.43 mV)

Rail and model
==============

Run r39 gave its drop as 0.78 % (5.4 mV), which is the VSS figure. The
worst rail is VDD at 0.787 %. Both lie far below the limit of 3 %.

The drop is static, with ideal supplies at the M9 pin shapes, and the
activity comes from a simulation without cell delays, so glitch power is
left out. The power of the memories is what their timing views and the
sign-off configuration state. No strap was added at the row ends beside
the banks, since the drop lies far below the limit. The layout of run r43
was not judged for power or IR drop.
