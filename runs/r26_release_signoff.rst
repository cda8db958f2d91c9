==================================================================
Run r26: whole sign-off of release 1.1 from a clean checkout, PASS
==================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit
c6be7c3, the release 1.1 commit, build/ empty, 31 minutes. A CI run
(``.ci/run``, 6 threads) ran beside it for its first 13 minutes, as in run
r25. The only change since run r25 is ``patience = 3`` in the sign-off
configuration.

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, lvs, crossings,
         equiv, bench, parasitics, electrical, slack, corners, macros,
         routing, coverage, exceptions, constrained, clocks, sdc, power,
         gatesim, ir, drc, mutants, goals, rtl
   PASS  rtl          7 of 7 items passed, 798 s
           note: not a full proof: 1 of 27885 compare points rest on 20000
                 random cycles (u_dequeue.drop_slot_frame)
   PASS  mutants      2 of 2 items passed, 860 s
           note: survivor 6 (all): rtl/scheduler_context.sv:25 ...
           note: survivor 25 (all): rtl/scheduler.sv:1127 ...
           note: survivor 92 (control): rtl/apb_regs.sv:263 ...
   SIGNOFF PASS ds_mapper: 28 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults, record

   sign-off verdict: SIGNOFF PASS ds_mapper: 28 passed; not applicable:
            frozen, antenna, rebuilt, levels, faults, record
   16 passed, 0 failed

The own steps: layout and hand-off, the hand-off's fault cases, the
hand-off equivalence from reset, the sign-off run, scan shift, reset
x-check, SLVT share (0 %), clock report, floorplan, instance count, the
mutant proof ("Networks are equivalent", 36 s) and its different case
(frame 8, 326 s), the flag vector proof (3655 of 3655 proven) and its
swapped case (5 unproven), and the from-reset proof of the flag vectors
with its crossed case, found different.

The rtl check
=============

With the patience setting the rtl check, in the whole run and beside the CI
run, proved 109 of 109 outputs, 8,938 of 8,939 registers' next states and
963 of 963 memory inputs, the map pages' address inputs among them; only
u_dequeue.drop_slot_frame rests on the random runs, as in run r23. After
the whole run, the check was run again on the same build with another
seed, beside the release run of run r27:

.. code-block:: text

   signoff run signoff/ds_mapper.toml --only rtl --seed 2 -j 4
   PASS  rtl          6 of 6 items passed, 417 s
           registers: 8939 of 8939 registers' next states proved equal to the RTL
           macros: 963 of 963 macro inputs proved equal to the RTL

With every point proved, that run needed no random runs.

Figures
=======

The layout is the one of run r25: the final DEF (sha256 05446f818928...),
the clock report's tables, the hand-off read-back, the scan chains, the east
pin order, the layout picture and runs/signoff.csv are identical byte for
byte. So are the figures:

.. list-table:: Worst slack in ps, sign-off and hand-off read-back
   :header-rows: 1

   * - Mode, corner
     - Setup, sign-off
     - Setup, read-back
     - Hold, sign-off
     - Hold, read-back
   * - func SS
     - +90.7
     - +86.8
     - +37.1
     - +38.7
   * - func TT
     - +165.2
     - +161.9
     - +25.1
     - +25.2
   * - func FF
     - +204.1
     - +202.4
     - +13.6
     - +14.0
   * - shift SS
     - +4201.5
     - +4197.9
     - +32.5
     - +35.8
   * - shift TT
     - +4351.8
     - +4349.9
     - +22.9
     - +25.1
   * - shift FF
     - +4435.8
     - +4434.1
     - +13.6
     - +14.0

The worst setup path at SS is the fec_frame_sync input to
u_output_stage.sync_registered; the worst hold at FF ends at the scan input
of u_scheduler.cur_dest[3] in both modes. Synthesized cells 36,515, 8,937
registers, 44,714 placed instances without fill (15,850.5 um2), die 29,527
um2 against the goal of 29,530, power 59.8 mW at TT, IR drop 1.08 %, no DRC
marker judged in the 64 of 320 windows that the deck sampled, global route
overflow 4 tracks, coverage 99.2 % of lines and 98.9 % of branches, mutants
28 of 30 and 19 of 20, frame_sync to frame start 31 cycles (33 in the apb
run), fill 100 %.

Clock report, make clock-report, one corner a session (ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Limit
   * - clk_core insertion, latest register
     - 281.6
     - 207.4
     - 166.5
     - 350
   * - clk_div2 insertion, latest register
     - 274.4
     - 202.9
     - 162.4
     - 420
   * - clk_div4 insertion, latest register
     - 274.7
     - 203.6
     - 163.0
     - 420
   * - skew within clk_core, memories included
     - 55.8
     - 42.6
     - 36.8
     - 80
   * - clk_core / clk_div2 at crossing pairs
     - 44.8
     - 34.5
     - 29.1
     - 80

The sign-off run recorded its figures in runs/signoff.csv (``--record``),
which now holds those of this run: setup 0.09073 ns, hold 0.01356 ns, power
59.8061 mW, 36,515 synthesized cells, cell area 6,248.97 um2, wire length
293,579 um.

CI (``.ci/run``) in a fresh clone of commit c6be7c3, bare environment and
empty HOME, 6 threads: 8 passed, 0 failed, 13 minutes.
