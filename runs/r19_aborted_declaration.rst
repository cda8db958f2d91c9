===================================================
Run r19: the rtl check and the aborted array's form
===================================================

Run r16 left the registers item of the sign-off command's rtl check open:
seven scheduler registers that store the aborted bit of a length read
(u_scheduler.cur_length_aborted, u_scheduler.lookahead_aborted[0] to [5])
were reported as different from the RTL, with no counterexample, although a
comparison of their next-state logic from any start state found them equal.
This run shows that the check's result follows the form in which the RTL
declares lookahead_aborted, and not its logic.

Two runs of the rtl check
=========================

Both runs read the same layout, built at commit 656d534 (the RTL, constraints
and flow of the release commit a94e1b8; final DEF sha256 d19ba75cfbea...,
synthesized netlist 7bac93ebf3c2...), with
``signoff run signoff/ds_mapper.toml --only rtl -j 4 --out DIR``. The first
reads the project's RTL. The second reads a copy of it in which
lookahead_aborted, a one-bit unpacked array, is declared as a packed vector of
the same six bits, together with the matching argument of the length lookup
function. Every use indexes the array by entry, so element i of the one is
bit i of the other:

.. code-block:: diff

   -  logic               lookahead_aborted [LOOKAHEAD];
   +  logic [LOOKAHEAD-1:0] lookahead_aborted;
   ...
   -       logic [2:0] entry_tail [LOOKAHEAD], logic entry_aborted [LOOKAHEAD]);
   +       logic [2:0] entry_tail [LOOKAHEAD], logic [LOOKAHEAD-1:0] entry_aborted);

.. code-block:: text

   project RTL (unpacked array)
   OPEN  rtl          5 of 6 items passed, 626 s
           fail registers: 7 of 8933 registers' next states differ from the RTL:
                u_scheduler.cur_length_aborted, u_scheduler.lookahead_aborted[0],
                u_scheduler.lookahead_aborted[1], ... and 2 more [open: ...]
           pass macros: 963 of 963 macro inputs proved equal to the RTL

   copy with a packed vector, same layout
   FAIL  rtl          7 of 8 items passed, 862 s
           pass registers: 6713 of 8933 registers' next states proved equal to the RTL
           pass macros: 963 of 963 macro inputs proved equal to the RTL
           pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
           fail pending/registers: nothing fails under the pending row
                ds_mapper:rtl:registers: remove the row
           note: not a full proof: 2220 of 27867 compare points rest on 20000
                random cycles (u_dequeue.drop_slot_frame, ...)

With the packed copy, none of the seven is listed among the points that are
not proved, and the only failure is the pending row under which nothing
fails. The netlist is the same in both runs, so the seven registers' next
states in the layout are those of the RTL.

The two RTL forms are equal
===========================

The two versions of the scheduler were read with Yosys (read_slang, then
proc, flatten, memory mapping) and compared register by register with
equiv_make, equiv_simple -seq 2 and equiv_induct -seq 2:

.. list-table::
   :header-rows: 1

   * - Pairing of lookahead_aborted
     - Result
   * - by name
     - 3646 of 3655 points proved; lookahead_aborted [0] to [5] and the
       aborted bit of the three length lookups unproven
   * - bit k of the unpacked form with bit 5-k of the packed form
     - 3655 of 3655 proved, 76 s

That reading turns a one-bit unpacked array that is passed whole to a
function into a vector whose bit k holds element 5-k, so plain pairing by
name fails, as the first row shows; paired by element, the two forms are
proved equal. The RTL that the check logs in its folder (its read_slang
script, run again by hand) has the same form: element 0 of lookahead_aborted
is loaded as bit [5], and entry_needed[0] reads bit [5] of lookahead_valid.
Synthesis names the register of element i lookahead_aborted[i], as the
packed copy's passing run confirms. lookahead_valid has the same form in
that reading and passes in both runs; why the check pairs its registers and
not those of lookahead_aborted was not examined, because the check's own
comparison is not the project's to examine.

Result
======

The rtl check reports seven registers as different for one form of a
declaration and proves them for another form of the same logic, against the
same netlist. This is a fault of the sign-off command as it serves this
design, not of the design or of synthesis. The RTL is not changed to the
packed form, since that would only route round the check. The pending row
ds_mapper:rtl:registers now begins with 'tool:' and names this run.

The project's own check that stands in is the equivalence proof from reset
of ``make equiv-handoff``, a step of ``make signoff``, which proves every
output and memory input of the final netlist (clock trees and repairs
included) equal to the RTL, with the seven registers in its logic.
The sign-off command's equiv check proves all 8939 registers' next states
of the final netlist equal to the synthesized netlist (run r16) and passes
in run r17.

Not run: the whole sign-off on this commit (run r20 is the clean-checkout
run that follows); the packed copy through synthesis and layout, which is
not part of the project. Nothing in the RTL, constraints or flow changed,
so the bench, the layout and the hand-off views were not rebuilt for this
run.

The closing notes of the layout flow ask that each corner's timing view be
written in a session of its own and without set_driving_cell. The hand-off
already does both (make handoff); on this layout the FF view gives a
clock-to-output of 183.6 ps for fec_data[0] at the smallest load and
transition, against 237.8 ps at TT and 335.0 ps at SS.
