=====================================
Run r16: the aborted bit in rtl check
=====================================

The rtl check of the sign-off command passed in runs r07 to r09 only because
seven scheduler registers were listed under [[retimed]]. The entry was not
true: synthesis moved none of them. The entry was removed, the layout of the
current main branch was built again (synthesis to final, 2 threads) and the
check was run alone:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 644 s
           pass outputs: 109 of 109 outputs proved equal to the RTL
           fail registers: 7 of 8933 registers' next states differ from the RTL: u_scheduler.cur_length_aborted, u_scheduler.lookahead_aborted[0], ... and 2 more
           pass macros: 963 of 963 macro inputs proved equal to the RTL

The check lists the seven as "differs" and gives no start state or inputs.
Every one of them stores u_length_memory.lr_data[14], the aborted bit of a
length read: lookahead_aborted[i] loads lr_data[14] under the enable that
also loads lookahead_tail[i], and cur_length_aborted takes the aborted bit
chosen from the returning read, the lookahead entries and the closes of the
last clk_div4 cycle. The other registers of the same enables and choices pass.

Reproduction
============

The difference was looked for with a SAT proof in Yosys outside the project.
The RTL was read as the check reads it (read_slang with its options, then
flattened, with memories mapped to registers). In the RTL and in a netlist,
every flip-flop was cut into a free present state and a next-state output,
and the next states of the seven registers were compared with all 324
registers of their logic paired by name, so any start state is allowed.

.. list-table:: Next-state proofs of the seven registers
   :header-rows: 1

   * - RTL reading
     - Netlist
     - Result
   * - scheduler alone
     - synthesized netlist (1,388 cells of logic)
     - equal
   * - scheduler alone
     - final netlist (1,453 cells of logic)
     - equal
   * - whole block
     - the final netlist that the check wrote from the DEF
     - equal, 84 s, 4.3 GB
   * - whole block
     - the same, lr_data[14] read inverted
     - different (cur_length_aborted)
   * - first stage of synthesis (its own reading)
     - synthesized netlist
     - equal (cur_length_aborted)

The proof is seen to fail on a bad input. A plain inversion of lr_data[14]
does not explain the check's list, however: in the synthesized netlist the
bit also reaches cur_context[23], next_context[23], desc_aborted and bit 23
of the 64 context entries, and the check passes all of these. The register
lr_data[14] is the only SDFHx3 flop in the seven cones, but 14 other SDFHx3
flops of the block have readers that pass, and the slow RVT liberty view
gives SDFHx1 to SDFHx4 the same QN function. No difference was found in the
wrapper's read path, the memory model or a step of synthesis, so nothing in
the RTL or the synthesis script was changed.

Result
======

The equiv check of the sign-off command passed on the same layout (6 of 6
items, 8939 of 8939 registers' next states proved equal to the synthesized
netlist, 25 s), and ``make equiv`` proved the stitched netlist equal to the
RTL from reset (16 s). With the first proof above, the seven registers of
the final netlist follow the RTL from any start state.

The [[retimed]] entry stays removed, and the registers item of the rtl check
is listed in signoff/pending with what was seen. With that row the check
ends open instead of failed:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 580 s
           fail registers: 7 of 8933 registers' next states differ from the RTL: ... [open: the check finds ...]
   SIGNOFF PARTIAL ds_mapper (not signed off): 0 passed; open: rtl

.. list-table:: rtl check before and after
   :header-rows: 1

   * - Configuration
     - rtl check
   * - [[retimed]] entry (runs r08, r09)
     - PASS
   * - no entry
     - FAIL, registers: 7 of 8933 differ
   * - no entry, pending row
     - OPEN, registers: 7 of 8933 differ

Not checked: the cause inside the check's own comparison, which the project
does not examine; the steps of the check's reading after memory mapping
(gate mapping, in which an x of the RTL only widens what matches); and the
whole sign-off run, which was not repeated. The bench and the seed sweep
were not rerun, because no RTL, constraint or script of the flow changed. The proof scripts were one-off and are not kept in the
project. An equivalence run with registers paired one to one was refused,
because an x of the reference may match any value only without pairing, and
a second run without that setting was stopped unfinished.

The closing run (r17) repeated the result on the same RTL. Its logs hold
the RTL as the check reads it. In that reading, as in the synthesized
netlist, lr_data[13:10] are removed because no length computation reads
them, and lookahead_aborted[i] takes lr_data[14] through the same
multiplexer and enable as lookahead_tail[i] takes its bits of lr_data. The
tail registers pass and the aborted registers do not, so the reading of the
RTL shows no difference between the two paths either.

The rtl check was run once more on the r17 build with another draw
(``signoff run --only rtl --seed 2``, 9 minutes). It reports the same seven
registers, so the result does not rest on one draw of the check's random
runs.

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 534 s
           fail registers: 7 of 8933 registers' next states differ from the RTL: ...
