=====================================================================
Run r75: make signoff of release 2.4 at the release commit
=====================================================================

``make signoff`` ran from a clean clone of the release commit 1f037c4, with
build/ linked to a folder of its own, at 8 threads, beside CI at 4 threads
and, for its last 20 minutes, beside run r76. It took 75 minutes. The
rebuilt final DEF has the recorded hash, as the metal-only stage confirms
before the rehearsal's changes:

::

    metal_change: base build/final/ds_mapper.def matches the recorded hash a7fd5a1c76779242ea665668dd2d5baae7f20859e069befdc6376c2e6e7c6137

The summary:

::

    sign-off verdict ds_mapper: SIGNOFF PASS ds_mapper: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    sign-off verdict rehearsal: SIGNOFF PARTIAL rehearsal (not signed off): 14 passed; not run: lock, design, coverage, mutants, size, ...
    47 passed, 0 failed

The record check is judged here and passes against run r74's record. The
lock check was not applicable in this checkout, which has no locked copy of
the limits beside it; run r76 judges it on the same build and passes. The
rehearsal runs only the checks that a metal-only change must pass (rtl,
equiv, structure, bench, gatesim, frozen and the timing group), and each of
them passes, so its PARTIAL verdict counts.

Own checks
==========

Every one of the 47 steps passes. Three are new in release 2.4:

* padding-rule (12 written word streams) and test-padding-rule (6 accepted
  streams fail with one more idle word);
* test-bench-slot-twice (both simulators fail swap_one_entry on release
  2.3's RTL with a frame slot returned twice).

The others are those of run r70: hand-off views and read-back (no session
more than 2.0 ps above sign-off) with their failing forms and the hand-off
netlist proved equal to the RTL, scan shift and the four-state reset check,
clock and gating reports, pin check (263 pins and the outline equal to
release 2.1's), spare report (1.11 %), tie and spare checks, gating table
and entry power, the held-entry simulations, the bench's failing forms,
fill-long and test-fill-long, the rehearsal and test-metal-change (a wrong
base hash stops the stage before any change, and hold repair's cells stop
it).

Rehearsal
=========

The rehearsal's 69 changes reroute 36 nets and leave every cell and fill
cell as in the base. One of the 40,879 untouched nets has other wires than
in the base (release 2.3: none), which the stage reports and does not stop
on. The clock report of the changed layout passes in both modes at SS, TT
and FF.

Not checked
===========

make mutant-proofs is outside make signoff and fails on mutant 7, a listed
miss (Specification, section 11). CI ran at the same commit: 11 passed, 0
failed.
