=====================================================================
Runs r78 and r79: first whole sign-off runs of release 2.5
=====================================================================

Both runs were made without ``--record`` on layouts of the mended RTL, to
see every check before the recorded run. Neither layout is the release's.

1 Run r78
=========

The layout of commit 8db2e6e (synthesis at high effort, first global-route
overflow 3 tracks) was signed off from a worktree outside the project's
folder, so the lock was not compared:

::

    signoff run signoff/ds_mapper.toml -j 8 --out build/signoff/r78
    SIGNOFF FAIL ds_mapper (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    fail listed: 4 figures are not in runs/signoff.csv (--record writes them): bench_cut_walks_frames, bench_cut_walks_frames_cut, bench_cut_walks_maps, bench_cut_walks_sync_latency_max
    fail wire_length_um: 3.0052e+05, recorded as 3.0724e+05 (within 6.14e+03)

Only the record failed, on the new bench figures and on the wire length of
a new layout, both expected before a new record. Setup was +74.2 ps and
hold +13.0 ps. The mutants check passed at its bar: 26 of 30 caught over
all modules, survivors 7, 23, 25 and 27. Survivor 27 changed the hold
count's comparison with 4 to one with 6, which release 2.4 proved unable to
change an output, because the count fell by 4 from 31. The count now starts
at 31 less the old frame's words in flight, so it can hold 5 or 6, and
the mutant is a real one. It is not in the draw of the final RTL.

2 Run r79
=========

The layout of commit acdbf0a, with the owed closing piece's word taken off
the counted hold (ce02373), was signed off from a checkout beside the
locked copy, so the lock was compared:

::

    signoff run signoff/ds_mapper.toml -j 8 --out build/signoff/r79
    SIGNOFF FAIL ds_mapper (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    fail listed: 4 figures are not in runs/signoff.csv (--record writes them): bench_cut_walks_frames, bench_cut_walks_frames_cut, bench_cut_walks_maps, bench_cut_walks_sync_latency_max

.. list-table:: Run r79 against the recorded run r74 of release 2.4
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r79
     - r74
   * - setup, func SS
     - +87.2 ps
     - +87.8 ps
   * - hold, func FF
     - +12.4 ps
     - +13.1 ps
   * - power at the workload
     - 56.189 mW
     - 56.200 mW
   * - static IR drop
     - 1.11 % (VSS)
     - 1.09 % (VSS)
   * - port skew, clk_core SS
     - 30.8 ps
     - 42.5 ps
   * - cell area
     - 6,563.1 um2
     - 6,601.2 um2
   * - coverage, lines / branches
     - 99.27 / 98.78 %
     - 99.3 / 98.8 %
   * - mutants caught
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20

The project's own checks on this layout found one miss. The clock report
put an east register 1.1 ps after the clk_core mean at FF:

::

    clk_core latest             67    -6.2    -1.7     1.1       0  FAIL
    FAIL east register u_output_stage.fec_data[21]$_DFFE_PP_ is clocked 1.1 ps after the clk_core mean (FF)

Its leaf buffer stood 6.5 ps ahead of the mean at SS after the clock tree
stage's first move, inside the 15 ps of east_lead, but one more level up
would have taken its earliest east register 36.3 ps ahead, past the 35 ps
guard, so it stayed. Two trial layouts were made from the same placement.
Resizing the leaf to the root buffer left an east register 1.5 ps late at
FF. A guard of 37 ps let the leaf move, and the report passed with the
latest east register at -24.0, -15.6 and -10.8 ps and the earliest at
-31.5, -23.6 and -19.3 ps (SS, TT, FF). The guard is now 37 ps, 10 ps
inside the port skew limit of 47 ps (commit d2a4e1c).

``make handoff`` also stopped on this layout, because its comparison takes
the hand-off slacks against the record, which still held release 2.4's
figures. The recorded run renews both.

After this run the views were made at the cut walk's restart as well
(commit 46aa2d2), and the bench gained cut_restart, so the release is laid
out once more for the recorded run.
