================================================================
Run r25: whole sign-off of the packed flag vectors, SIGNOFF PASS
================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` in a fresh clone of commit
fff0982, build/ empty, 37 minutes. A CI run (``.ci/run``, 6 threads) ran
beside it on the same machine for its first 15 minutes. The commit holds the
packed flag vectors of run r23, the pending list without the rtl row, the
new summary of run r24 and the two proofs of the flag vectors against
release 1.0.

.. code-block:: text

   PASS  lock, placement, size, structure, design, grid, lvs, crossings,
         equiv, bench, parasitics, electrical, slack, corners, macros,
         routing, coverage, exceptions, constrained, clocks, sdc, power,
         gatesim, ir, drc, mutants, goals, rtl
   PASS  rtl          7 of 7 items passed, 939 s
           note: not a full proof: 8935 of 27885 compare points rest on
                 20000 random cycles (u_map_pages.gen_page[1].u_ram.u_macro/
                 addr_in[0], ... and 8932 more)
   SIGNOFF PASS ds_mapper: 28 passed; not applicable: frozen, antenna,
            rebuilt, levels, faults, record

   sign-off verdict: SIGNOFF PASS ds_mapper: 28 passed; not applicable:
            frozen, antenna, rebuilt, levels, faults, record
   16 passed, 0 failed

The sixteen steps are the layout and hand-off, the hand-off's fault cases,
the hand-off equivalence from reset, the sign-off run, scan shift, reset
x-check, SLVT share, clock report, floorplan, instance count, the mutant
proof and its different case, and the two flag vector proofs with their
cases.

Figures
=======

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

Other figures: synthesized cells 36,515 (sign-off's count; synthesis
reports 36,524 with its own), 8,937 registers, 44,714 placed instances
without fill (15,850.5 um2), die 29,527 um2 against the goal of 29,530,
power 59.8 mW, IR drop 1.08 %, DRC no marker judged in the 64 of 320
windows that the deck sampled, global route overflow 4 tracks after the
router's iterations, coverage 99.2 % of lines and 98.9 % of branches,
mutants 28 of 30 and 19 of 20 with the survivors 6, 25 and 92 as before,
clock skew figure 66.3 ps (clocks check). The clock report gives clk_core
insertion to the latest register of 281.6, 207.4 and 166.5 ps at SS, TT
and FF, against 350 ps, and skew within clk_core of 55.8 ps at SS, against
80 ps. Compared with run r22 the setup slack at SS fell from +111.0 to
+90.7 ps on the new netlist; every limit holds.

The rtl check's points
======================

The rtl check passed, but in this run it proved only 24 of 8,939 registers'
next states and 943 of 963 memory inputs; the other 8,935 compare points,
the address, enable and write inputs of both map page memories among them,
rest on its random runs, which found no difference. These are the points
that the review's machine reported as undecided (finding R4-3), where the
seven differing registers of release 1.0 made the check fail.

The same layout (final DEF sha256 05446f818928...) had been checked alone
twice: in run r23, at the default seed, 8,938 of 8,939 registers and all
963 memory inputs were proved in 648 s, and after this run, with
``--only rtl --seed 2 -j 6``, all 8,939 registers and all 963 memory inputs
in 470 s. In this run the check took 939 s among the other checks and the
CI run. Its logs show the cause: the last proof step was given a conflict
limit of 100 instead of 3000 and a problem four times larger (1.39 MB of
AIGER against 0.31 MB), and it wrote neither a log nor a result. The same
points are proved when the check has the machine to itself, so what makes
them undecided is the check's time, not their cones. The map pages' inputs
only head the list: 8,915 registers fell back to the random runs with them,
and in the runs alone none of them did.

The means that the sign-off command provides for this is its patience
setting, which multiplies every tool's time-out. The configuration now sets
``patience = 3`` (commit c6be7c3), and run r26 repeats the whole sign-off
with it, again beside a CI run. The design is unchanged.

CI (``.ci/run``) in a fresh clone of commit fff0982, bare environment and
empty HOME, 6 threads: 8 passed, 0 failed, 15 minutes.
