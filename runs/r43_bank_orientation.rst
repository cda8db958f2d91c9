==================================================================
Run r43: queue banks turned, route stage gated on overflow
==================================================================

Each bit of the queue memory's two read words is an AND-OR of the same bit
of all six banks. In run r39 the west banks stood in MY and the east banks
in R0, which put rd_out[127:0] at the south end of every pin edge (y 2.2 to
38.8 um). The placer therefore gathered the select of each bit low in the
middle channel (pair 1, x 67 to 83 um), and the read words of pair 2 (banks
2 and 5) crossed bank 4 on M6 to reach it. The select cells and their buffers
stood at x 70 to 82 um and y 2 to 7 um, between bank 4's pin edge and the
die margin. The first global route left 44 tracks of overflow there, 106 %
at (83.2, 4.6) um, all of it on horizontal edges.

Detailed routing still ran, as it had at 26, 29 and 44 tracks in runs r08,
r12 and r39. The router stops only where a gcell edge has no physical track
left, and every overflowing edge of those runs had free tracks. The comment
in the route script that the stage stopped on overflow was wrong. The
congestion report of run r39 held 23 tracks, not 44, because the incremental
route after repair rewrites it.

Fix
===

The layout at commit 677e560 differs from run r39's in the three changes
below. The synthesized netlist is that of run r39.

* The west banks are placed R180 and the east banks MX (commit 760a9fc). The
  pins still face the channel, with rd_out at the north end (y 47.4 to
  84 um) and the address, enable and clock pins at the south end. Flipped in
  y, the banks snap 24 nm above the core edge to keep their M4 pins on
  tracks, and the floorplan check allows up to one track there. Its broken
  case turns bank 0 and bank 3 to R0 and must report both.
* The route stage sums the congestion report after the first global route
  and after the incremental one and stops above route_overflow_limit, 12
  tracks (commit 7fe9197). Over placement seeds 1 to 3 the turned band left
  0 to 4 tracks and run r39's band 23 to 44, and the limit lies between the
  two. The router writes no report when nothing overflows, so after the
  stage its count of the first route is held against the router's own final
  congestion table (commit 677e560).
* The fec_take and fec_frame_sync registers, with the gate or buffer ahead
  of each, are pulled beside their pins like the output registers (commit
  0910d8f). The take register had stood 34 um north of its pin in run r39,
  at the middle of its loads.

``make final`` at 4 and at 8 threads gives the same final DEF (SHA-256
e7965dac...). The route stage reports:

.. code-block:: text

   route: first global route overflow 4 tracks, limit 12
   route: incremental global route overflow 1 tracks, limit 12
   route: 0 antenna violations

``make test-route-gate`` runs the stage on the placed layout with a limit of
0 and must see it stop before detailed routing, with no routed layout
written. Its stop on this layout is the first line below. The second is the
stage at the default limit on run r39's layout before routing.

.. code-block:: text

   route: first global route overflow 4 tracks is over the limit of 0; see build/route_gate/route/congestion.rpt
   route: first global route overflow 44 tracks is over the limit of 12

Global route
============

The global route of the same netlist is compared below in three layouts:
run r39's, the turned banks alone and this run's. Slacks are timed on the
global routes at SS.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - r39
     - Banks turned only
     - r43
   * - overflow, first global route
     - 44 tracks, 106 % at (83.2, 4.6) um
     - 4 tracks, 106 % at (74.1, 80.9) um
     - 4 tracks, 105 % at (75.2, 82.1) um
   * - overflow, incremental route
     - 23
     - 1
     - 1
   * - global route wire (um)
     - 424,917
     - 403,994
     - 401,470
   * - detailed route wire (um)
     - 326,183
     - 306,314
     - 305,176
   * - detailed route violations
     - 0
     - 0
     - 0
   * - worst read path, rd_out to qr_data (ps)
     - +388.3
     - +348.0
     - +377.6
   * - worst path into the banks (ps)
     - +395.0
     - +345.5
     - +370.6
   * - fec_take, fec_frame_sync setup (ps)
     - +77.6, +76.9
     - +80.4, +96.0
     - +113.1, +112.6

Over placement seeds 1 to 3 the first and incremental overflows were 44/23,
33/18 and 23/12 tracks in run r39's floorplan, always at bank 4's pin edge,
and 4/1, 2/0 and 0/0 with the banks turned.

Sign-off items
==============

``signoff run ... --only slack,electrical,clocks -j 4`` passed all three
items, and ``--only routing,drc,macros,grid,placement -j 4`` all five. The
worst slack of each mode and corner is listed below against run r39, in ps.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, r43
     - Setup, r39
     - Hold, r43
     - Hold, r39
   * - func SS
     - +111.9
     - +95.9
     - +40.5
     - +40.2
   * - func TT
     - +171.3
     - +161.8
     - +22.6
     - +23.9
   * - func FF
     - +200.7
     - +196.3
     - +14.2
     - +14.2
   * - shift SS
     - +4183.8
     - +4131.0
     - +27.2
     - +33.5
   * - shift TT
     - +4345.3
     - +4317.5
     - +24.6
     - +18.6
   * - shift FF
     - +4438.3
     - +4416.8
     - +14.2
     - +10.3

The worst setup path at SS now runs from fec_frame_sync to sync_registered
(+111.9 ps), with fec_take to take_registered next (+113.1 ps, run r39's
worst at +95.9 ps). The worst hold is paddr[3] to held_addr[3] in func mode
at FF, and a scan path in the ingress in shift mode at FF. The clocks item
gives a skew of 50.5 ps, a port skew of 35.6 ps, a clock slew of 26.5 ps at
TT and a scan_clk latency of 289.7 ps at SS.

The layout's other figures are listed below against run r39.

.. list-table::
   :header-rows: 1

   * - Figure
     - r43
     - r39
   * - placed instances without fill
     - 49,862 (16,526.3 um2)
     - 49,692 (16,540.7 um2)
   * - cell area, sign-off
     - 6,921.3 um2
     - 6,935.75 um2
   * - wire length, sign-off
     - 305,220 um
     - 326,192 um
   * - die area
     - 30,580 um2
     - 30,580 um2
   * - DRC
     - no marker judged in 68 of 336 windows
     - no marker judged in 68 of 336 windows

The DRC deck also found 42,932 markers in 16 rules that stock blocks break
too, which it does not judge. Run r39's count of them is not on record.

Weaknesses and checks not run
=============================

The read path did not gain. Its data path improved at placement, but at
global route it lost 10.7 ps, mostly in clock, because the banks' clock pins
now sit at the south end of the channel, where few registers remain, and the
memory clock buffers are fed from nets 4 to 56 um away (3 to 12 um in
run r39). The path keeps more than 340 ps of slack. The clock figures of this
layout are given in run r44.

The read select still gathers in the middle channel, and pair 2's words
still cross bank 4 on M6, now at the north end, where the remaining 4
tracks lie. Splitting the select by pair would need an RTL change, and the
RTL is frozen.

The route stage's count of the incremental route has no cross-check against
the router's table. repair_antennas after the incremental route can reroute
nets without a further overflow check, although it had nothing to repair
here.

The hand-off views of this layout, written with ``make handoff`` at commit
677e560, fail their read-back, because the sign-off slacks that it compares
with are still run r39's. Against this run's sign-off the read-back also
lies 2.1 ps above it at func SS setup (+114.0 against +111.9 ps), over the
2.0 ps allowed, while on run r39's layout it equalled sign-off (run r45).
The worst setup path of this layout starts at a port, fec_frame_sync, and
the layout tool's timer, which wrote the functional files, took another
register as the mean clock arrival (u_clock_reset.div2_edge_next) than
sign-off (u_ingress.in_data[25]). The functional files are now written in
OpenROAD from the routed DEF, as sign-off reads the layout, and give
+111.9 ps, equal to sign-off.

The whole sign-off run, the record, LVS, IR drop, power, corners,
parasitics, the bench, scan shift and the equivalence of the new netlist
were not run on this layout. runs/signoff.csv still holds run r39's
figures, and the new setup slack of +111.9 ps lies 16.0 ps above the
recorded +95.9 ps. doc/layout.png still shows run r39's layout.
