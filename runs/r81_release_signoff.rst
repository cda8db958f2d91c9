=====================================================================
Runs r81 and r82: make signoff and the release bars of release 2.5
=====================================================================

Run r81
=======

``make signoff`` ran from a clean clone of the release commit 78ce0fa, with
build/ linked to a folder of its own, at 8 threads, beside CI at 4 threads
and, for about 20 minutes, beside run r82. It took 84 minutes. The
rebuilt final DEF has the recorded hash, as the metal-only stage confirms
before the rehearsal's changes:

::

    metal_change: base build/final/ds_mapper.def matches the recorded hash 5d82190ce7197429baeee65246dd780a4e32423af4877e00853b1148ccedbfa4

The summary:

::

    failed: held-swap
    sign-off verdict ds_mapper: SIGNOFF PASS ds_mapper: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    sign-off verdict rehearsal: SIGNOFF PARTIAL rehearsal (not signed off): 14 passed; not run: lock, design, coverage, mutants, size, ...
    50 passed, 1 failed

The record check is judged here and passes against run r80's record. The
lock check was not applicable in this checkout, which has no locked copy of
the limits beside it; run r82 judges it on the same build and passes. The
rehearsal runs only the checks that a metal-only change must pass (rtl,
equiv, structure, bench, gatesim, frozen and the timing group), and each of
them passes, so its PARTIAL verdict counts.

One own step failed, ``make held-swap``, the held-entry simulation. Its
bench passed in every run, but 64 of its 176 runs did not reach the state
that each scenario is built for:

::

    verilator cut_current phase 0  FAIL    0.3 s  stages none  ...  HELD SWAP FAIL: no removed destination held a length in stage current at a cut (none)  [BENCH PASS]
    verilator only0       phase 0  FAIL    0.3 s  stages none  ...  HELD SWAP FAIL: queue position 0 was never the only stage of a held destination  [BENCH PASS]

The checker took the walk's stages in the cycle in which the closing piece
of a cut walk was pushed. Release 2.5 restarts the walk at the cut and can
owe the closing piece, so the current allocation had already taken entry 0
by then. After the release commit the checker samples the cycle in which a
frame start drops the current allocation from its walk (b816f12), and the
cut_current and entryK scenarios pass, with test-held-swap still
failing every run on release 1.1's RTL. The only0 scenario still fails (8
of 176 runs): it put its destination alone at queue position 0 through the
restart of a cut walk, which now loads entry 0 straight into the current
allocation, and a page with the destination as entry 1 did not reach it
either. It stays in as a listed miss. make signoff was not run again after
b816f12.

Every other own step passes. Four are new in release 2.5: test-bench-cut-walk
(both simulators fail cut_walks at seed 7 on release 2.4's RTL on the
output stage's assertion), test-bench-mutant-23 (cut_restart fails in
Verilator on a restart that skips its length read), and fill-long-seeds
with its failing form (no idle word at NUM_DEST 48 and release 2.3's idle
words at each seed at NUM_DEST 64, which release 2.4's RTL fails). The
rehearsal's 69 changes reroute 36 nets, no untouched net of 40,143 has
other wires than in the base, and every cell and fill cell is as in the
base.

Run r82
=======

``signoff run --release`` ran on run r81's build from a checkout of the
release commit beside the locked copy of the limits, so the lock was
judged. It took 18 minutes:

::

    signoff run signoff/ds_mapper.toml --release -j 8 --out build/signoff/r82
    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       51 of 51 items passed, 0 s
    SIGNOFF PASS ds_mapper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI
==

``.ci/run`` in a fresh clone of the release commit, with an empty HOME and
4 threads, passed its 12 steps in 25 minutes (``12 passed, 0 failed``),
fill-long-seeds among them.

Not checked
===========

The bench at seeds 1 to 20 is in CI, not in ``make signoff``; it passed in
CI at the release commit. make mutant-proofs is outside both and fails on
survivor 7, a listed miss.
