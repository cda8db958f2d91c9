====================================================================
Run r47: bench cases for mutants 28 and 24, mutant proofs, slot loop
====================================================================

Release 2.0's draw left mutants 7, 23, 24, 28 and 92 standing after runs r39
and r41. The single run of the sign-off bench gained two cases, the held pair
and the held restart, which catch 28 and 24. Mutants 7 and 23 were proved
unable to change a scheduler output from reset. The slot loop of the single
run was measured with its destination at three placements in the map. The RTL
is release 2.0's, unchanged. The bench runs were made at commit cd03f79 and
the proofs at 8aa9843, both contained in bd9f389. Bench seed 1 and the
cycle-based simulator unless stated.

Held pair, mutant 28
====================

The draw's mutant sets the ``~staged`` term of lookahead entry 0's parking
condition to 0, so entry 0 alone never parks. The former hand copy, which
make test-held-swap-alone uses, turns parking off in all six entries, a
stronger fault that fails the single run's fill at 99.16 %. With one entry
stuck, a lone destination still has the second held entry and keeps full
rate. Probe maps (5:1500, 5:750/14:8/5:750, 5:1400/14:16, 14:16/5:1500,
5:700/14:100/5:700, short allocations of 5 and 6, and 5:600/6:8 twice) at
delays of 1, 5 and 9 gave the same fill on rtl/, on a copy limited to one
held entry and on the copy with entry 0 stuck. That copy also passed all
twelve sign-off runs.

The case therefore needs two held entries at once. After the
removed-destination case has left destination 12's kept length in entry 0 and
removed 12, page P runs 17 (8), 19 (100), 20 (49), 18 (8), 17 (8). 17 waits
at the walk's end with a kept length and stays in a stage through its second
entry, so its length stays held. The single 49-word fragment of 20 lifts the
words in flight above 48, and fec_take drops at position 96, so 18 is held
back as the current allocation with a committed frame while its next frame
closes. On rtl/, 18's length becomes the second held entry and its slot is
released early. On the mutant, 12's stuck entry and 17's fill the limit of
two. After the 8-word allocations, 17 and 18 must each hold SLOTS (4) frame
slots at the traffic manager. All timing comes from the model's map positions
and frame ends and from the pins. The fill pieces of 19 wait at 32 words in
flight, so the long fragment is pushed by position 76 and holds 18 back up to
position 109 (ds_mapper Specification, sections 10.3 and 10.4). The stop at
96 lies inside that window, and positions 86 to 109 were traced at the pins.

The attempts are listed below.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Attempt
     - Form
     - Result
   * - 1
     - after the held entry, 5 behind 14 (14:16, 5:1500) at a delay of 9,
       with a strict fill check
     - rtl/ fills 7,396 of 7,500, so the case is not valid
   * - 2
     - page P with 17 waiting at the walk's end, then a swap request to a
       page 18, 17, ... that preloads 18
     - the preload leaves 17 out of every stage for a cycle, so its entry
       parks on both, one entry is held, and the mutant passes
   * - 3, kept
     - page P as above, with fec_take low from position 96
     - 17 and 18 hold 4 and 4 slots on rtl/, 4 and 3 on the mutant

The results before and after the case are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - RTL
     - Cycle-based simulator
     - Event-driven simulator
     - Seeds 1 to 20
   * - rtl/
     - pass, 2.23 s
     - pass, 1.4 s
     - 20 of 20 pass
   * - entry 0 never parks (the draw's mutant)
     - FAIL on 18's slots
     - FAIL on the same line
     - 20 of 20 fail on that line
   * - no entry parks (the former copy)
     - FAIL, fill 99.16 % and the slot line
     - FAIL
     - \-

.. code-block:: text

   ERROR ... removed: destination 18 holds 3 frame slots after its allocation,
         4 expected with its kept length released early and 12 out of the map

``make test-bench-parking`` builds the copy from
tests/cases/parking_entry0.sed and passes, with both simulators failing on
that line. The sign-off command's own mutants check lists 28 as caught by the
single run.

Held restart, mutant 24
=======================

The draw's mutant reads destination bit 2 of queue position 0 as 1 in the
staged test of lookahead entry 5 only. A wider copy, in which position 0
never counts as a stage for any entry, failed the removed-destination case at
seeds 1 to 5 ("destination 38: frame slots 5 above SLOTS"). Destination 38
has bit 2 set, so the drawn mutant misses that cycle. A trace showed the
cause. A swap request's preload leaves the held destination alone at queue
position 0 for one cycle, with no view. Parked there, its length is read and
its slot released again, because the next stage takes its context copy in the
same cycle.

The case builds that state for destination 24, whose bit 2 is clear. 25, 26
and 27 stand in the next stage and both views with two closed frames each,
and their six lengths fill lookahead entries 0 to 5 in order of return. 24
waits with a committed frame, and its next frame's length replaces entry 5.
The swap request goes to a page equal to the active one. In a trace, 24's
length was in entry 5 and 24 stood alone at position 0 for one cycle.

rtl/ passes in both simulators (1.2 s in the event-driven simulator) and at
seeds 1 to 20. The copy from tests/cases/parking_position0.sed fails in both
simulators and at 20 of 20 seeds with "destination 24: frame slots 5 above
SLOTS". ``make test-bench-restart`` passes. The single run with both cases
takes 2.17 s in the cycle-based simulator.

Slot loop placements
====================

The single run's slot loop now places destination 5 (1,200 words, 64-byte
frames) at the head, in the middle and at the end of run r34's map, with
destinations 6 and 7 in 36 words each. The idle words whose data waited at
the traffic manager, at each of six frame starts, are listed below with
destination 5's fill.

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 30 12

   * - Placement
     - Map
     - Delay 1
     - Delay 2
     - Bound
   * - head
     - 5, 6, 7
     - 8 8 8 8 8 8 (7,152 of 7,200)
     - 16 8 16 8 16 8 (7,128 of 7,200)
     - 16
   * - middle
     - 6, 5, 7
     - 8 8 8 8 8 8 (7,152 of 7,200)
     - 8 16 8 16 8 16 (7,128 of 7,200)
     - 16
   * - end
     - 6, 7, 5
     - 8 8 8 8 8 8 (7,152 of 7,200)
     - 16 8 16 8 16 8 (7,128 of 7,200)
     - 16

.. code-block:: text

   slot loop: middle, delay 2, destination 5 filled 7128 of 7200 words; idle
   words whose data waited at the traffic manager, by frame start: 8 16 8 16 8
   16 (9 for a slot, 0 for a word credit, 63 sent too late); bound 16

The bench gives the same causes at every placement. Of the 48 idle words at
delay 1, 8 waited for a frame slot, none for a word credit and 40 were sent
too late, and the 72 at delay 2 split as 9, 0 and 63. The placement changes
nothing. The bound of the ds_mapper Interface, section 3.2,
is applied unchanged to the middle and end, although its derivation times the
first credit at the head only. The run prints FIGURE lines for the head
alone, because the record holds only those names. The middle and end are
checked against the bound but not recorded.

``make test-slot-loop`` lowers the model's bound to 0 and passes, with 36
"slot loop:" errors at allocations 0, 1 and 2 and delays 1 and 2.

Mutant proofs
=============

Each survivor is compared with rtl/ on the unit that holds it, every output
in every cycle. The scheduler and its context stand in a wrapper that holds
every reset pulse for at least two clk_div4 cycles, as the block's two-stage
reset synchronizer does, with every other input free. The equivalence checker
proved an unchanged copy of the scheduler in 10 s but gave no answer on
mutants 7, 23 and 24 within its budget of 900 s (877 to 894 s). The
scheduler's mutants are therefore proved with Yosys and ABC by
``make mutant-proofs`` (scripts/mutant_proof.sh). Both sides are written
from a start of zeros and compared with dsec, and a bounded search (bmc3)
follows when dsec gives no answer. Mutant 92 stays with the equivalence checker on
the APB registers, whose map pins are masked by their valid, as the map pages
read them.

.. code-block:: text

   make mutant-proofs
   mutant 7   abc      scheduler  proved     exit 0, 304 s of 1800, ...
   mutant 23  abc      scheduler  proved     exit 0, 315 s of 1800, ...
   mutant 92  checker  apb_regs   differs    exit 1, 14 s of 600, ...
   FAIL mutant-proofs: not every listed mutant is proved equal

   make test-mutant-proofs
   mutant 90  abc      scheduler  differs    exit 1, 716 s of 1800, ...
   mutant 107 checker  apb_regs   differs    exit 1, 11 s of 600, ...
   PASS test-mutant-proofs: every caught mutant was found different

dsec proved 7 and 23 in 115 s and 113 s, and Yosys took the rest of each time
to write both sides. Mutant 24 was tried before its bench case. dsec gave no
answer at 306 to 365 s, the bounded search found no difference within 8
frames in 900 s, and a property search on dsec's reduced miter gave no answer
in 1,200 s. It left the list when the held restart caught it.

The equivalence checker's difference on mutant 92 lies at map_wr_data[15] in
frame 30. Its trace has a MAP write with rst_div4 high for one frame, rst_apb
high for one frame during a write to MAP entry 0, a read of 0x004 and
map_busy high without a swap request, with all four clocks rising together.
The block gives none of these, so the trace is no basis for a case. ABC on
the APB registers with their clocks as logic found a difference from an
all-zero state that no reset gives. A model with the clock and reset unit,
pclk rising every 10 or 11 core cycles and a reset at the start reached frame
77 (about 9 clk_div4 cycles) in 435 s without a difference, short of the
about 150 frames that a presetn during a read needs. That model is not
committed. 92 has neither a case nor a proof, and make mutant-proofs stays
failing as a listed miss, outside make signoff and CI.

Sign-off
========

The sign-off items of the bench and the mutants were run on the final bench
(commit cd03f79), and the whole sign-off run with --record followed at commit
f41e807 (run r48).

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Run
     - Commit
     - Result
   * - ``--only design,bench,coverage``
     - cd03f79
     - PASS, design 14 of 14, bench 17 of 17, coverage 3 of 3,
       rtl_simulation_s 6.789 s against 40 s
   * - ``--only mutants``
     - cd03f79
     - 28 of 30 (93.3 %) and 19 of 20 (95 %) caught, bars 26 and 14, 24
       and 28 caught by the single run, survivors 7, 23 and 92
   * - whole run with ``--record`` (run r48)
     - f41e807
     - SIGNOFF PASS, 28 passed, mutants 28 of 30 and 19 of 20

Not run or unchecked
====================

* Only the single run was repeated at seeds 1 to 20, in the cycle-based
  simulator. The whole of make bench-seeds was not rerun.
* The mutants check was not repeated with bench seeds other than sign-off's.
* ``make test-slot-loop`` runs in the cycle-based simulator only.
* Both cases rely on each returned length taking the lowest free lookahead
  entry (ds_mapper Specification, section 10.11). Entry 0 for 12 and entry 5
  for 24 were seen only in a trace of a scratch copy of the bench that reads
  the scheduler's internal signals, which is not committed.
* The held pair also relies on the scheduler reading 18's length while 18 is
  held back. A scheduler that read it later would fail the check without
  breaking the Interface, which leaves the credit that carries a slot open,
  so the check is tighter than the Interface.
* The slot-loop bound is derived for the head of the map only. The middle
  and end were measured against it.
* The proofs of 7 and 23 do not cover power-up values other than zero in
  registers without reset, x values (set to 0 on both sides) or scan mode.
* Mutant 24 rests on the bench case alone, and 92 on reasoning alone.
