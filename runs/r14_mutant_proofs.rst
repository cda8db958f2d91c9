===============================================
Run r14: better tests for the surviving mutants
===============================================

Run r09 left four mutants of the sign-off command's draw that the bench did
not catch (6, 12, 25 and 92). The behaviour of the RTL behind each was first
measured in Verilator runs with internal probes that are not part of the
bench. The rule was then written into the ds_mapper Interface and checked at
the ports in the named bench run. The RTL was not changed, and the draw was
not changed. The bench is at commit b632d36.

Reset release (mutant 12)
=========================

The first flop of the clk_core reset synchronizer on the falling edge
releases rst_core half a cycle early, and s_axis_tready rises one cycle
earlier. The Interface left the length of the release sequence open.
Section 8 now counts it in rising clk_core edges from edge 0, the first one
at which rst_n is sampled high. The probes gave the same edges at all three
releases of the reset_core run:

.. code-block:: text

   PROBE edge 2 rst_phase 0
   PROBE edge 6 rst_div4 0
   PROBE edge 10 rst_div2 0
   PROBE edge 12 rst_core 0
   PROBE edge 13 tready 1

A probe samples before the edge that it names, so each domain is released
by the edge before: phase counter 1, clk_div4 5, clk_div2 9, clk_core 11,
and s_axis_tready is high after edge 12. The reset_core run now checks edge
12 at each of its three releases. The same change applied by hand to an RTL
copy failed the run at all three:

.. code-block:: text

   ERROR cycle 50: s_axis_tready first high after edge 11 of the rst_n release, expected 12
   BENCH FAIL (3 errors)

The sign-off run reports the mutant caught by test=reset_core.

Frame slot return (mutant 25)
=============================

The Interface said that a slot returns with the first credit after the
commit of its frame, which the RTL does not always do: it frees a slot
earlier when it reads a length ahead. Section 3.2 now states both cases and
the bound that holds for every frame, at the latest the word credit of the
frame's own first queue word. The single run checks the bound for its
3,246 slots. In that run the latest slot came with the first word of its
own frame once, and most came 12 or 13 word credits before it.

The mutant, rebuilt by hand as an RTL copy, returns one slot of the 3,246
later than the RTL, at the idle end of one PON frame:

.. code-block:: text

   RTL      slot 3241 with word 12955 at cycle 34359
   mutant   slot 3241 with word 12957 at cycle 35725

At the ends of other PON frames the RTL itself holds that slot over the idle
words, in the same state at the ports, so no port rule separates the two.
The fill is 24,720 of 24,720 words in both. The mutant still survives.

APB command reload (mutant 92)
==============================

The mutant reloads the command address from the held access in every
clk_div4 cycle without a take. The address changes only when presetn ends a
MAP read that waits while the scheduler preloads the shadow page, and an
access then appears on the bus. A new block of the apb run does this in ten
PON frames. It starts a MAP read 28 core cycles before the last allocation
of the active map, pulls presetn during the read, and drives a FRAME_WORDS
write on the bus while presetn is low. Section 7 of the Interface now states
that this write has no effect. The probes showed the read waiting with the
write's address held in 8 of the 10 frames.

An RTL copy that reloads the whole command (address, data and write bit)
writes FRAME_WORDS during presetn and fails the apb run at bench seeds 1 to
20:

.. code-block:: text

   ERROR cycle 26204: APB read 004: 000003e2, expected 000003e5 (mask ffffffff)

The drawn mutant reloads only the address, so the waiting command stays a
read, and reads have no side effect. Its early end could take the next
access sooner, but the preload holds the read for at most five clk_div4
cycles. After presetn the next request reaches the clk_div4 side at the
same edge either way, except in a pclk phase window of about 0.1 ns. This
is an analysis of the timing, not a measurement. The mutant still survives.

Context reset priority (mutant 6)
=================================

The specification gives the mutant as equivalent from reset. The proof
takes a copy of the RTL with the change on context entry 10, made by
tests/cases/context_priority.py, synthesizes it, and proves the netlist
equal first to its own RTL and then to the RTL (make mutant-proof). The case
of make test-mutant-proof changes the entry to take the writes of every
destination, which is not equivalent.

.. code-block:: text

   mutant netlist against its own RTL    proved equal (exit 0), 15 s
   mutant netlist against the RTL        no answer (exit 2), 900 s, no relation between the registers was found
   the same, hints of the RTL's own synthesis
                                         no answer (exit 2), 600 s
   not equivalent case against the RTL   no answer (exit 2), 600 s

   FAIL mutant-proof: context entry 10 with its write ahead of its reset is not proved equal to the RTL
   FAIL test-mutant-proof: exit 2, not a proven difference

The entry's registers in the two versions differ for one clk_div4 cycle
inside a reset, so they cannot be paired, and 418 registers that rest on
them stay without a partner. The checker found neither a proof nor a
difference, and the not equivalent case did not fail with a proven
difference either. Both make targets therefore fail, and the mutant stays
a survivor.

Results
=======

The table gives the sign-off mutant check and the bench before and after.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r09
     - r14
   * - mutants caught, all
     - 27 of 30
     - 28 of 30
   * - mutants caught, control
     - 19 of 20
     - 19 of 20
   * - survivors
     - 6, 12, 25, 92
     - 6, 25, 92
   * - bench, twelve runs in Verilator
     - 12 passed
     - 12 passed, 6.2 s
   * - apb run length
     - 32,646 cycles
     - 43,655 cycles
   * - bench seeds 1 to 20
     - \-
     - 240 passed

The sign-off run with ``--only bench,coverage,mutants`` passed its three
checks (bench 54 s, coverage 58 s, mutants 237 s). Only the function
checks and the bench seed sweep were run. The flow, equivalence of the
layout netlist and the other sign-off checks were not run, because neither
the RTL nor the constraints changed.
