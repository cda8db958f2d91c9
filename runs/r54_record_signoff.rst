=====================================================================
Run r54: record run of release 2.1
=====================================================================

The whole sign-off run of release 2.1's layout with ``--record``, at commit
4ed1fd5, the layout of run r52 (final DEF SHA-256 306209b7...; ``make final``
at 4 threads with the later shift-stage stop gives the same DEF). The record
(runs/signoff.csv) and the hand-off's sign-off slacks were committed in
4a943a5, before the release commit.

.. code-block:: text

   SIGNOFF PASS ds_mapper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Figures of the run, with release 2.0's record run r48
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.1
     - Release 2.0
   * - setup, func SS / TT / FF (ps)
     - +72.2 / +148.6 / +188.0
     - +111.9 / - / -
   * - hold, func FF / shift FF (ps)
     - +12.6 / +12.6
     - +14.2 / +14.2
   * - power at the workload (mW)
     - 56.167
     - 60.627
   * - die area (um2)
     - 29,405
     - 30,580
   * - synthesized cells
     - 31,749
     - 40,293
   * - routed wire (um)
     - 283,526
     - 305,223
   * - IR drop, worst rail
     - 1.05 %
     - 0.99 %
   * - coverage lines / branches
     - 99.2 / 98.8 %
     - 99.2 / 98.8 %
   * - mutants caught
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The project's own checks on the same layout, with the run's power table:

.. code-block:: text

   PASS gating table: 7071 register bits behind 747 inferred gates, every register of the record in the power table, class totals within 0.01 mW of the table's sum
   PASS entry power: the 1064 entries save 1.497 mW, at least 1.300 mW
   PASS gating report: 747 inferred gates each with a setup and a hold check at SS, TT, FF, no slack below 0 ps

Power by class at the workload (TT, mW), from ``make gating-table``:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Class
     - Release 2.1
     - Release 2.0
     - Change
   * - memories (Liberty)
     - 22.900
     - 22.882
     - +0.018
   * - memories (stated power)
     - 26.400
     - 26.400
     - 0
   * - flip-flops
     - 3.022
     - 6.607
     - -3.584
   * - clock-tree buffers
     - 1.894
     - 2.900
     - -1.006
   * - clock gates, inferred
     - 0.350
     - 0
     - +0.350
   * - clock gates, divider
     - 0.007
     - 0.008
     - -0.001
   * - other logic
     - 1.594
     - 1.831
     - -0.237
   * - total
     - 56.167
     - 60.627
     - -4.460

By unit, the flip-flops and their gates against release 2.0's flip-flops (mW):
output stage 0.611 + 0.080 against 1.710, write side 0.795 + 0.061 against
1.668, scheduler 0.143 + 0.058 against 0.988, ingress 0.484 + 0.107 against
0.918, dequeue 0.270 + 0.037 against 0.538, APB registers and map pages
0.049 + 0.006 against 0.108.

Clock-gating checks, enable pin against the gate's clock pin: setup
+279.9 / +491.7 / +605.6 ps and hold +106.3 / +71.7 / +51.0 ps at SS / TT /
FF, worst at clockgate$_13 from u_ingress.read_pointer[1].

The hand-off views were built from this layout and read back in OpenSTA:
func equal to sign-off at SS, TT and FF (+72.2 / +148.6 / +188.0 ps setup,
+37.8 / +22.7 / +12.6 ps hold); shift setup 4,080.4 / 4,275.7 / 4,386.5 ps
(below sign-off: the gating check of scan_en at the gates), shift hold
+20.3 / +18.6 / +10.7 ps against sign-off's +19.4 / +22.7 / +12.6 ps, at most
0.9 ps above it; no unconstrained endpoint.
