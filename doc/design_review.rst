=======================
ds_mapper Design Review
=======================

1 First review
==============

The architecture of ds_mapper was reviewed before design work by reviewers who
had no part in it and worked concrete cases through it. Their findings and the
outcome of each are listed below. The runs are those of the ds_mapper
Specification, section 11.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 35 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Idle words were made only when the output queue ran empty, so an
       unfilled allocation let the next one start early, and an empty entry 0
       gave no frame-start word.
     - serious
     - Fill descriptors for each unfilled part of an allocation, and a
       frame-start fill when entry 0 has nothing. Fill pieces were limited to
       16 words, later to 8 (R2-1). An empty output queue inside an
       allocation is a design error.
     - sparse, RTL assertion
   * - DR-2
     - With 64-byte frames and four frame slots, a slot returned with the
       frame's last word gave a credit loop of 27 to 31 cycles against 27
       words of cover, and fill fell to about 85%.
     - serious
     - A slot returns with the first word credit or drop credit after the
       scheduler has committed the frame's length. The longest
       credit-to-beat delay for full rate is stated in the ds_mapper
       Interface, section 3.2, and its limit is F-1.
     - single
   * - DR-3
     - A fragment that ended in the lower half of a 128-bit word left its last
       8 bytes in the realigner while fill went out, so they left with the
       next frame.
     - serious
     - A valid bit for each 64-bit half up to the output queue. A word with
       one valid half is sent when nothing follows.
     - odd_sizes
   * - DR-4
     - A one-cycle fec_frame_sync was missed by clk_div4 at three of four
       phases.
     - minor
     - The pulse is held in a clk_core flag until the next clk_div4 edge.
     - swap
   * - DR-5
     - A map of 2-word allocations needed a descriptor every 2 core cycles
       against one per clk_div4 cycle, and the walk fell 512 cycles behind.
     - serious
     - Allocations of at least 4 words, later 8 (R2-2), with smaller shadow
       writes refused by PSLVERR. Client frames of at least 64 bytes.
     - min_alloc, apb
   * - DR-6
     - Releasing clk_core first opened s_axis_tready about 20 cycles before
       the scheduler ran, and a mid-traffic rst_n left the traffic manager's
       credits out of step.
     - serious
     - Release order clk_div4, clk_div2, clk_core, with the clk_core ports
       closed until all three run. rst_n also resets the traffic manager's
       credit state.
     - reset_core
   * - DR-7
     - presetn or rst_n alone during an access made a write happen twice or
       not at all, accesses hung during rst_n, and presetn cleared the held
       address and data mid-request, which wrote 0 to address 0.
     - serious
     - Four-phase handshake. rst_n holds a reset notice until the APB side
       has returned it, and accesses end with PSLVERR until the returned
       notice has fallen. presetn clears the request flop and starts a
       rejoin exchange, and PREADY stays low until the sides agree.
       Idempotent writes.
     - reset_apb, apb, rst_pulse, presetn_pulse, rst_window
   * - DR-8
     - Without a frame length, a map longer than the frame pushed the next
       frame start past 40 cycles, and cutting the frame dropped announced
       bytes.
     - serious
     - FRAME_WORDS register. The map is clipped 40 words before the frame's
       end and STATUS.overrun is set. Only open-ended idle is cut by a frame
       start.
     - overrun
   * - DR-9
     - A dropped transfer lost a spent credit and could merge two frames, and
       TDEST of NUM_DEST or above addressed beyond the queue at 48
       destinations.
     - serious
     - A violation marks the open frame bad and drops its beats up to TLAST,
       and dropped units that held a credit return it. Out-of-range TDEST is
       a violation. Written words are kept and the frame ends aborted
       (R2-4).
     - errors
   * - DR-10
     - A word split at byte 8 needed three reads for 2.5 cycles of output, so
       runs of odd-size allocations emptied the output queue above 83% take.
     - serious
     - Even and odd words in separate banks, read as a pair in one read slot.
       DEPTH is even.
     - workload, odd_sizes
   * - DR-11
     - The south macro band needs 142.3 um of core width, but a lighter
       synthesis at 53% and 1.4:1 gives a core of 139.6 um.
     - serious
     - The core width is the larger of the band plus margin (at least
       143 um) and the width from 1.4:1. The height follows from 53%, and
       the ratio is recorded.
     - floorplan check in CI
   * - DR-12
     - The east outputs miss the 612 ps budget once the clock insertion delay
       (225 to 260 ps) is counted inside the 299 ps.
     - not a fault
     - None. Port budgets count from the mean clock arrival, which the
       chip's tree balances, so only the offset of the east registers from
       the mean counts. Their arrival must be at or below the mean.
     - sign-off timing (port budgets, clocks)
   * - DR-13
     - The 128-bit read buses were bounded at 160 um, but the run from the
       west macro pair to a realigner near the east pins is 190 to 215 um.
     - minor
     - The bound is 220 um, which still leaves 536 ps for the bank mux and
       the wire. Otherwise the dequeue and realigner move toward the centre.
     - sign-off timing (read crossing, slow corner)


2 Second review
===============

A second review worked further cases through the architecture after the
fixes above. Its cases and the fixes taken are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 32 16

   * - No.
     - Failing case
     - Severity
     - Fix taken
     - Covered by
   * - R2-1
     - A destination with a full queue and a 500-word allocation got one
       fragment of 49 words, then 16-word fills until the descriptor queue
       was full, because no credit had come back yet to let more data in.
       About 112 idle words followed, and the allocation was about 30%
       filled.
     - serious
     - In-flight limit of 32 words, later 48 with a low mark of 32, fill
       pieces of at most 8 words, and the short-fragment rules. Allocations
       of several hundred words in the workload.
     - sparse, workload
   * - R2-2
     - 64 destinations with 4-word allocations and 64-byte frames needed two
       descriptors per allocation in every third round, twice the rate of
       one per clk_div4 cycle, and the output ran empty inside an
       allocation.
     - serious
     - Minimum allocation of 8 words. One descriptor in every clk_div4 cycle,
       successive fragments of one destination included. This holds the
       rate while words are in flight. At the frame start nothing lies
       ahead of the frame-start word, so the output holds that word until
       40 core cycles after fec_frame_sync. Entries 0 and 1 of each page
       are kept in registers, so entry 1 follows a restart's allocation 0
       with at most one cycle without a push. While few words are in
       flight, short fragments carry idle words in their own descriptor,
       so that every descriptor brings the 4 words that the pins take or
       ends its allocation (Specification, sections 8.3 and 10.13, and F-3).
     - min_alloc, short_heads, short_aborted, swap_short_maps,
       swap_aborted_maps, sync_meet
   * - R2-3
     - After reset the scheduler walked a map page that software had never
       written.
     - serious
     - The map is invalid after rst_n, with page 0 active and page 1 shadow.
       Frames carry only a frame-start idle word and idle until the first
       swap. Both pages are undefined after rst_n, and software writes the
       shadow page in full before it requests a swap.
     - reset_core, swap
   * - R2-4
     - Dropping a bad frame raced with the scheduler and could return credits
       twice.
     - serious
     - Published words are never withdrawn. A frame that has any ends with an
       aborted last fragment, empty if necessary, which does occur. Credits
       for published words come only from the dequeue, for unwritten words
       only from the write side.
     - errors
   * - R2-5
     - With 16 bytes left of a frame and a 4-word allocation, one word was
       left with no defined use, and the fill goal of 100% failed.
     - minor
     - A fragment does not leave exactly one word of its allocation. It
       carries 8 bytes less, which follow in the next fragment. One lane
       against 3 words still leaves one idle word.
     - workload, odd_sizes


3 Findings from the runs
========================

The bench runs of the built design found the cases below. F-1 and F-2 are
stated in the ds_mapper Specification, section 10.10, and the ds_mapper
Interface, section 3.2, and F-3 in the Specification, sections 8.3 and
10.13, and the Interface, section 4.4.

.. list-table::
   :header-rows: 1
   :widths: 7 36 9 32 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F-1
     - One destination with 64-byte frames and one 1500-word allocation per
       PON frame left 4 to 24 idle words after each frame start at a
       credit-to-beat delay of 6 to 12 core cycles (98.4% fill at 12), and
       4 idle words at an allocation end in 4 of 15 frames at 2 and 3
       cycles. The destination gets no word credits during the open-ended
       fill, so its released slots wait until its data flows again. The
       credit loop itself is DR-2.
     - minor
     - None. Full rate is stated for a delay of at most 9 core cycles in
       this case (ds_mapper Interface, section 3.2). The workload with 64
       destinations fills 16,470 of 16,470 allocated words (run r12).
     - single
   * - F-2
     - After a swap to a one-entry page whose allocation left in the
       frame-start descriptor, the walk restarted at entry 0 and loaded it
       straight into the current allocation at the edge at which a held
       length of the same destination was parked. The loaded context
       missed the park and its write-back erased it, so the length was
       read again and its frame slot returned a second time, 47 slots for
       46 ended frames of the destination. A traffic manager that uses
       every slot then overruns the destination.
     - serious
     - A direct restart takes the park of its destination into the context
       that it loads (release 2.4).
     - swap_one_entry, the model's slot check in every test, make
       test-bench-slot-twice
   * - F-3
     - The output queue ran empty inside an allocation after a frame start,
       and words left their allocations. After a swap written in the cycle
       in which the frame start reached the scheduler, entry 1 came from
       the map SRAM four clk_div4 cycles after the frame-start descriptor,
       behind a short allocation 0. Each following descriptor of fewer
       than 4 words (a one-lane rest, fill while a length was awaited, an
       aborted fragment) brought fewer words than the pins took in its
       cycle, and nothing bounded such a run, at the frame start or in
       steady state. Release 2.3 kept the frame-start run's failing seeds
       in a list of misses.
     - serious
     - Entries 0 and 1 of each page in registers. A direct restart loads
       allocation 0's length and reads it in the restart cycle if needed.
       In the short state (fewer than 29 core cycles of cover) a fragment
       near its allocation's end, or a short frame end, is followed by idle
       words in its own descriptor, and fill covers the last words below 8.
       The descriptor queue stays at 8 entries. A trial with a 16-entry
       queue filled the core beyond its range (run r65). The list of
       misses and the chosen seed are gone (release 2.4).
     - swap_short_maps, swap_aborted_maps, short_heads, short_aborted,
       sync_meet at seeds 1 to 40 in both builds (commit 8bf3baf), make
       padding-rule and test-padding-rule. short_aborted_all at seeds 1 to
       40 in both simulators and builds (commit 57a154b).


4 Review of the first full pass
===============================

The repository was reviewed after the first whole sign-off run on a routed
layout (run r09). The review read the constraints, floorplan and flow
scripts, the run records, the pending list, the verification section of the
ds_mapper Specification and the layout picture, and ran no flow. Its
findings and the outcome of each are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 35 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R3-1
     - The DRC item was listed as a fault of the sign-off command. The GDS
       merge wrote the memories' abstract pins into their cells on the pin
       datatype, so the DRC took the nine memories as drawn macros and
       counted 230 markers of M4.S.2 and 34 of M4.W.5 between their own
       signal pins and supply straps.
     - serious
     - Each memory is streamed as an empty cell with its name and
       placement. DRC and LVS pass on the same layout. The pending row, the
       memory pin spacing script and its bad-input cases are removed.
     - run r10, whole sign-off run
   * - R3-2
     - The [[retimed]] entry for the seven registers that store the aborted
       bit of a length read was not true, since synthesis moved nothing,
       and its reason described the failure and not a cause.
     - serious
     - The entry is removed. No difference was found in the memory
       wrapper's read path, the memory model or synthesis, and a comparison
       of the seven next-state functions against the RTL from any start
       state, run by hand, found them equal (run r16). The check proves the
       seven on the same netlist once lookahead_aborted, a one-bit unpacked
       array, is declared as a packed vector, a form proved equal to the
       RTL's (run r19). The result is a fault of the sign-off command: its
       registers item is a 'tool:' row in the pending list, and the
       equivalence proof from reset stands in. The RTL is not changed.
     - runs r16 and r19; make equiv-handoff; open as a 'tool:' row
   * - R3-3
     - Four mutants survived: the first flop of the clk_core reset
       synchronizer on the falling edge, a kept length that never releases
       its frame slot early, the APB command reloaded in every cycle
       without a take, and the context reset priority.
     - serious
     - The release sequence is stated in core cycles (ds_mapper Interface,
       section 8) and checked exactly in reset_core, which catches the
       first. The slot return bound (section 3.2) is checked for every slot
       in single, and an access on the bus during presetn is checked to
       have no effect in apb, but the drawn mutants meet both rules. The
       fourth is proved equivalent for the scheduler, with the two-cycle
       reset that the block gives it, from a start of zeros, after a proof
       of the whole block ended without an answer. Three survive in the
       sign-off count and are listed with these attempts.
     - reset_core, single, apb, runs r14 and r20, make mutant-proof;
       open for mutants 25 and 92
   * - R3-4
     - Two rows of the pending list were not true: one said the RTL was not
       frozen, and one took the cells limit, a ceiling, for the size target.
     - moderate
     - Both rows are removed.
     - pending list
   * - R3-5
     - The fill goal missed by one idle word in 16,470, a frame end of one
       lane against a 3-word rest of an allocation.
     - moderate
     - Attempt 2 of the three is kept: a fragment of a frame that is still
       arriving carries one lane fewer rather than leave exactly 3 words.
       The workload fills 16,470 of 16,470 words at seed 1 and 100% at
       seeds 1 to 20. The bench now counts a fragment without payload as
       idle and fails any other one-word rest.
     - workload, bench seeds, run r12
   * - R3-6
     - Skew within clk_core was 72.9 ps against 80 ps at SS, and the clock
       report showed the slow corner only.
     - moderate
     - The report gives SS, TT and FF, one corner a session. The 72.9 ps
       was the spread to the memories' clock pins, which the report counted
       as registers. Each memory's clock buffer is now placed at its clock
       pin, and the spread with memories is 55.0 ps at SS (48.0 ps over the
       registers alone), and 48.1 ps in run r17. The worst hold at FF fell by 1.6 ps, on the
       fec_take input.
     - runs r15 and r17, clock report

5 Review of release 1.0
=======================

Release 1.0 (commit a94e1b8) and the closing run r22 were reviewed for the
hand-off. The review also ran ``make signoff`` from a clean checkout of
commit 4c60564 on another machine of the same kind. Its findings and the
outcome of each are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 35 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R4-1
     - The names of the lookahead_aborted flops depended on the tool that
       reads the RTL. One reading of a one-bit unpacked array that a
       function takes whole holds element i at bit N-1-i, while synthesis
       names the flop of element i by i, so an equivalence tool that reads
       the RTL that way could not pair seven registers, and the hand-off
       carried an equivalence item that only the project's own proof
       closed.
     - serious
     - Every one-bit flag array that a function takes whole
       (lookahead_valid, lookahead_aborted, bypass_valid, view_ok) is a
       packed vector, with the matching function arguments; the logic is
       unchanged. The rule stands in the ds_mapper Specification, section
       4.9. The scheduler is proved equal to release 1.0's with each
       element paired to its bit (3655 of 3655 points), and the proof
       leaves points unproven when two elements are paired to the wrong
       bits. The equivalence tool proves the two equal from reset and
       finds a copy with crossed aborted bits different. The rtl check
       passes, and its pending row is removed.
     - run r23, make flag-form-proof, make flag-form-equiv and their
       test- targets (in make signoff), rtl check
   * - R4-2
     - make signoff printed "12 passed, 0 failed" and exited 0 when the
       sign-off run ended SIGNOFF OPEN, since the sign-off step counted as
       passed on the command's exit status.
     - moderate
     - The summary prints the verdict line as printed, counts the sign-off
       step as passed only on SIGNOFF PASS, reports OPEN as open and then
       exits 1.
     - run r24 (an OPEN verdict before the RTL change)
   * - R4-3
     - The same clean-checkout make signoff on another machine ended
       SIGNOFF FAIL: the rtl check left 20 macro inputs of the map pages
       and four APB registers undecided, which rest on the random runs only
       while no other point differs, and the seven registers of R4-1
       differed.
     - serious
     - R4-1 removes the differing registers. In a whole run beside a CI
       run the check still left 8,935 points, the map pages' inputs among
       them, to its random runs, and passed; alone on the same layout it
       proved them all, so the cause is its time-out. The configuration
       sets patience = 3, the command's means for this. On the release
       build the check then proved all 963 memory inputs at the default
       seed and at seed 2, and in the release run.
     - runs r25, r26 and r27

6 Review of the release 1.2 plan
================================

The plan for release 1.2, a functional ECO on the release 1.1 layout for the
held lengths of destinations that a swap removes (ds_mapper Specification,
section 10.10), was reviewed by reading before any work. Its findings and the
outcome of each are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 35 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R5-1
     - A run that sees only the ports may meet one held entry at the swap or
       none, record no loss and leave the weakness unshown, and a fill
       figure without a control compares different traffic.
     - serious
     - The held-entry simulation watches u_scheduler and counts held
       entries of destinations outside the active page at and after the
       swap, at each fec_frame_sync phase. The bench case runs inside the
       single run under +removed=1 and is compared with a control of the
       same pages and traffic (+removed=control), each printed as a FIGURE
       line of its own.
     - run r29, make eco-held-swap and test-eco-held-swap, single run with +removed=1, make eco-bench-control
   * - R5-2
     - A fix that drops a held entry and reads it again on return takes a
       length that a later frame has written, and a fix that stops counting
       absent destinations fills all lookahead entries after three
       removals. Neither fails a case in which only the remaining
       destination has traffic.
     - serious
     - Release 1.2 never drops a kept length and never reads it again;
       a held entry of a destination outside the walk's stages is parked in
       the destination's context, one length a destination (ds_mapper
       Specification, section 10.10). The case takes frames for a removed
       destination while it is out, so that its length entries are written
       again, and removes destinations at successive swaps that never
       return. Trial schedulers that drop and re-read, or stop counting,
       fail it.
     - run r29, single run with +removed=1, held-entry simulation (cascade scenario)
   * - R5-3
     - Registers added by synthesis come as plain flops off the chains, a
       removed register breaks its chain, and the scan and reset scripts
       read the release build.
     - serious
     - The ECO stage gives each of the 794 added registers the release
       flow's scan flop and stitches it into the eight chains within the
       balance rule (1,215 or 1,216 flops a chain), and writes a new chain
       list. No register is removed. Scan shift, the floorplan and chain
       check and the reset x-check run on the ECO netlist, each with its
       failing case.
     - make eco-scan-shift, eco-check-floorplan, eco-reset-xcheck and their test- targets, run r31
   * - R5-4
     - Repair upsizes a start driver, legalization moves it, and the
       [frozen] placement check fails.
     - moderate
     - Every start cell stays locked through placement and repair, and
       repair inserts buffers only, with the start nets outside the change
       held. No start cell is resized or moved; the [frozen] check keeps
       ports, pins, pin order, outline, placement and clock tree, and its
       except list names the 244 removed gates and the 794 added registers.
     - frozen check of the ECO configuration, runs r30 and r31
   * - R5-5
     - A bench or model change in tb/ alters release 1.1's runs, the record
       of figures has no ECO rows, and make signoff leaves the ECO out.
     - moderate
     - The RTL change and the bench case are patches in eco/, applied by
       make to a copy under build/eco/source; rtl/, tb/, constraints/ and
       flow/ are as release 1.1 built them, and release 1.1 still signs off.
       The ECO's recorded figures are committed before the release commit.
       make signoff builds and judges both.
     - runs r30 and r31 (clean checkout of the release commit)

7 Review of the release 1.2 completion
======================================

Reading release 1.2 after run r32 found a path to the release 1.1 weakness
that no run exercised, a slot check turned off in the case, survivors that
no test had tried to reach and a clock tree near its slew limit. The plan
to finish the release was reviewed by reading, and its findings and the
outcome of each are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 35 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R6-1
     - A fill FIGURE or a separate control run catches no mutant. Only a
       failing or hanging run counts, and the bench already has its twelve
       runs.
     - moderate
     - Each new case is a check that fails inside the single run under
       ``+removed=1``: the slot check of open frames, the removal at a cut
       walk and the replay of each held position. The twelve runs take
       5.8 s together. The attempts leave mutants 24, 27 and 29 standing,
       for the reasons in signoff/pending.
     - run r34 (hand copies of each mutant), run r35 (mutants check and the
       survivors' command files)
   * - R6-2
     - A slot check left failing in a sign-off bench run stops the bench,
       gate-level and mutants checks, so the bar can never be judged.
     - serious
     - The slot check follows the ds_mapper Interface, section 3.2, for
       open frames, bounded by the header of the frame's last fragment
       with a latency from the pipeline. The design meets it, so no failing
       form is needed; a dequeue with a delayed slot release fails it.
     - run r34, run r35 (bench 17 of 17, gatesim 24 of 24)
   * - R6-3
     - A pins-only case cannot confirm which queue position or lookahead
       entry held a length, so "each position in turn" is unshown.
     - moderate
     - The held-entry simulation prints the lookahead entry and queue
       position of each scenario, and its traffic, timed from the model,
       is replayed in the bench case. Queue position 3 cannot decide a
       parking.
     - ``make eco-held-swap`` (176 runs), run r34
   * - R6-4
     - New leaf buffers on start clock nets whose drivers cannot be
       resized clock the start sinks later, moving hold and the crossing
       skews.
     - serious
     - The added registers get 34 leaves of their own under a small tree
       hung on clk_div4's root net, so no start leaf or branch takes load.
       The clock report gives every start sink's arrival shift against
       release 1.1 at SS and FF, with a bound of 8 ps; the worst is +7.4 ps
       at SS. Hold is +13.7 ps on routed parasitics in both modes.
     - ``make eco-clock-report`` and ``test-eco-clock-report``, runs r33
       and r35
   * - R6-5
     - A change to the scheduler patch after the mutant attempts redraws
       the mutants and changes the registers that the exceptions and leaf
       clusters assume; the pending row then names mutants that no longer
       exist.
     - moderate
     - The cut walk needed no change to the parking logic; the patch gained
       only an assertion, which adds no cell. The mutants, exceptions and
       clusters were judged on the final patch, recorded, and the record
       committed before the release commit.
     - runs r35 and r36 (``make signoff`` from a clean checkout of the
       release commit)

8 Review of the release 2.0 plan
================================

Release 2.0 moves the rules of release 1.2 into the RTL, removes the
scheduler's underflow at the front of the map and is implemented again
from synthesis. The plan to take it to RTL freeze and a first full pass was
reviewed by reading, and its findings and the outcome of each are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 35 16

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R7-1
     - Fill is also lost at the frame start by the credit and frame-slot
       loop: a 1,200-word allocation of 64-byte frames at the map's head
       with two 36-word destinations behind it filled 17,880 of 18,000
       words at a delay of 1, with or without early release (run r34).
     - serious
     - Idle words are classed by where their data waited. The scheduler's
       underflow (data in the block) is removed by the rules of the
       Specification, sections 10.11 and 10.12, and the slot loop's bound
       is derived from the pipeline in the Interface, section 3.2: a slot
       rides a credit of its own destination, so no change within the
       credit protocol starts the loop earlier. The workload keeps frames
       of 64 to 1500 bytes.
     - single run ``+slot_loop=1`` at delays 1 and 2: 8 and 16 idle words
       against a bound of 16, none in the block, the same on release 1.1;
       runs r38 and r40
   * - R7-2
     - Release 1.1's outline cannot take the new netlist, which would start
       at 54.8 % of its core.
     - serious
     - The outline follows from 53 % of the frozen netlist (Specification,
       section 7.1): a die of 150.012 x 203.850 um (30,580 um2), fixed at
       freeze. The lock's die-area goal is release 1.1's, so its item
       stands in signoff/pending with the derived area.
     - synthesis and floorplan on the frozen RTL, the placed utilization
       check (0.563); run r39
   * - R7-3
     - The ECO's form of section 10.10 holds terms that can never decide an
       outcome, such as queue position 3 of the parking condition.
     - moderate
     - The last queue position is left out, and so is the second frame's
       early release at the first's commit, which changed no fill or
       credit in any run (Specification, section 10.10). The draw on the
       first landing catches 26 of 30 and 19 of 20. Survivors 23, 24 and
       28 are new; each has a case or the reason why none exists.
     - the mutants check, runs r38 and r39
   * - R7-4
     - The flag-form proofs and the mutant proof rest on release 1.0's and
       1.1's RTL and fail on any new scheduler.
     - moderate
     - They leave HEAD's make signoff and the tree and stay with commit
       174224a. The new draw holds a survivor of the same kind (7, the
       reset condition of the context array, which release 2.0 gave a
       second write port). A new proof on release 2.0's scheduler shows
       that survivor 7 changes no output from reset (run r47), and it
       stays in the project's pending row, since the command counts it.
     - make signoff's own checks at HEAD, make mutant-proofs
   * - R7-5
     - A bench that fails on the RTL in the tree fails CI, so new checks
       cannot land ahead of the RTL that passes them.
     - moderate
     - Each new check was shown failing on release 1.1's RTL by hand and
       landed in one commit with the tree whose RTL passes it.
     - run r40; CI at the landing
   * - R7-6
     - The removed-destination case times its swaps from release 1.2's
       behaviour and cannot see kept lengths at the pins.
     - moderate
     - The held-entry simulation runs on rtl/, prints each scenario's cut
       stage, lookahead entry and queue position, and must pass, with its
       front-of-map case.
     - ``make held-swap``, ``make held-swap-front``, run r40
   * - R7-7
     - A locked ECO limits file with no ECO configuration at HEAD would be
       a stale lock entry.
     - minor
     - The ECO's configuration, limits copy, scripts and pending row left
       the tree. Release 1.2 keeps them at commit 174224a.
     - the lock check in CI

9 Review of the first pass of release 2.0
=========================================

The first full pass of release 2.0 and its closing runs (runs r39 to r42)
were reviewed, and the findings and the outcome of each are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 35 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R8-1
     - The shift constraints carried scan_clk through the clock gates only
       by case analysis on their test enables. A timer that passes no clock
       through a held test enable left 17,307 shift endpoints unconstrained
       on the hand-off files (run r11), and the read-back passed.
     - serious
     - The handed-over shift constraints define a clock at each gate's
       output with its source latency from the layout. The read-back runs
       in such a timer and fails on an unconstrained endpoint.
     - make test-handoff (a gate clock removed), run r45
   * - R8-2
     - The hand-off parasitics were the flow's own extraction, and the SDC
       took one reference register for all corners. The read-back lay above
       sign-off (func SS +99.9 against +95.9 ps).
     - serious
     - The parasitics come from sign-off's extraction and the SDC is written
       for each corner. The read-back fails when it is more than 2.0 ps
       above the sign-off record.
     - make test-handoff (capacitance halved), run r45
   * - R8-3
     - The skew between trees at crossings left out the macros, so a
       memory clocked away from the registers of another clock at its pins
       passed.
     - serious
     - The memories' clock pins are sinks of their clocks, and register and
       memory pairs are classed by clock and pin group and held to 80 ps.
     - make test-clock-report (a memory clocked 100 ps off), run r44
   * - R8-4
     - Skew and insertion of scan_clk in shift mode were not measured, and
       the pclk tree was matched to the core trees at SS only.
     - serious
     - The clock report times shift mode at SS, TT and FF, with each root
       mux tree apart. make signoff runs it, and the README gives its
       figures.
     - make test-clock-report (a shift limit of 1 ps, a register without
       an arrival), run r44
   * - R8-5
     - The queue banks' read outputs stood at the south end of their pin
       edges, and global routing left 106 % at (83.2, 4.6) um, 44 tracks
       against 4. The route script said that global routing stopped on
       overflow, yet detailed routing ran at 26, 29 and 44 tracks (runs r08,
       r12 and r39).
     - serious
     - The banks are turned so that their read outputs face north. The
       route stage stops above a stated overflow limit of 12 tracks, and the
       comments are corrected.
     - make test-route-gate, make test-floorplan-check, run r43
   * - R8-6
     - The reason of the pclk and clk_div4 bounds said that bits cross only
       through synchronizers.
     - minor
     - The reason names the buses that the handshake qualifies (commit
       4908551).
     - the functional constraints beside the crossing list of the sign-off
       configuration
   * - R8-7
     - The README gave 60.3 mW of power against the record's 60.77 mW, the
       hold column of the runs table held shift figures under a functional
       label, and the fall of the IR drop was unexplained.
     - minor
     - Figures are taken from the recorded run and name it. The runs
       table's columns name their mode and corner. Run r46 explains the IR
       drop.
     - the README and runs table at the release commit, run r46

10 Review of the release 2.1 plan
=================================

The plan of release 2.1, clock gating of the frozen RTL, was reviewed before
work began, and the findings and the outcome of each are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 35 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R10-1
     - The power goal needs the output stage's entries gated. At the
       workload take is high every cycle and every destination is busy, so
       the east output registers and take counters save nothing; the
       entries (1,080 flops) load one core cycle in 16.
     - serious
     - The entries are gated; the ungated list follows enable activity at
       the workload and the east rule (Specification, section 2.4). Their
       write enable comes from a clk_div2 register, which synthesis gates
       only with the divided clocks timed as clk_core in its constraints.
     - make entry-power in make signoff: on run r52 the entries' flip-flops
       fall from 1.305 to 0.209 mW and their clock leaves from 0.481 to
       0.080 mW, 1.497 mW saved (at least 1.3); the gating table by unit
       (runs r52 and r54)
   * - R10-2
     - A gate level on the clk_core side of the clk_div2 to clk_core
       crossing breaks crossing and clk_core skew unbalanced, and pushes
       clk_core insertion past 350 ps balanced by delay. Hold into the
       entries loses 28 to 44 ps at FF.
     - serious
     - Each gate stands in place of a leaf buffer, near the middle of its
       registers, so that gated and free registers arrive alike; the east
       leaves that came late against the new core mean go one more level
       up.
     - the clock report at CTS and on the routed layout (runs r52 and
       r54), hold at FF with the hold-cell count (run r52)
   * - R10-3
     - The east output registers would be gated for no saving, and the
       clock tree script's pull of the east registers skips registers
       behind a gate, which would put the latest east register 35 to 75 ps
       behind the mean at SS.
     - serious
     - The east output, take, frame-sync and queue pointer registers and the
       take counters keep their multiplexers, with reasons
       (flow/synthesis.tcl, Specification, section 2.4).
     - the clock report's east rows and the sign-off port budgets (runs
       r52 and r54)
   * - R10-4
     - The read-back's timer passes no clock through a gate whose test
       enable is held at 1, and the hand-off shift files clock only the
       divider gates, so every register behind an inferred gate would be
       unconstrained there.
     - serious
     - The hand-off shift files time every register behind the inferred
       gates with the credit of the shared clock path, and the flow's own
       shift stages stop on a register without a scan_clk arrival
       (run r53).
     - make handoff, make test-handoff (an inferred gate left unclocked),
       make test-shift-clocks
   * - R10-5
     - Without the enable multiplexers the cells fall by about 890 um2, and
       release 2.0's outline would start the netlist near 50 %, where the
       floorplan stage and CI stop.
     - serious
     - The gated netlist's outline is derived at 53 % and fixed in the
       flow's settings in the commit that turns gating on (3a700f0), with a
       die-area goal in the sign-off configuration.
     - CI at commit 3a700f0 (9 passed), the outline report at 53.0 %
       (run r51, Specification, section 7.1)

11 Review of the release 2.2 plan
=================================

The plan of release 2.2, an identification register and spare cells in
release 2.1's outline with a prepared stage for metal-only changes, was
reviewed before work began. The findings and the outcome of each are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 35 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11-1
     - About 44 to 56 spare scan flip-flops with clock and scan pins tied
       stop the flow: scan stitching stops on a scan flop clocked by no
       clock, the shift stages and the clock report stop on a register
       without a scan_clk arrival, the scan shift count no longer matches
       the chains, and the two-step equivalence proof finds spares without
       a partner.
     - serious
     - The spares are groups of kit cells instantiated in the RTL and
       kept through synthesis, so every check reads them. Their 50
       flip-flops are clocked from the clock of their site, swapped and
       stitched like every register, and no check leaves them out
       (Specification, section 4.10).
     - make scan-shift (8 chains of 1,221 or 1,222 flops), the clock
       report in both modes (9,781 registers with an arrival), make
       test-shift-clocks, make equiv and the sign-off run (runs r59 and
       r60)
   * - R11-2
     - A metal-revision change makes the ID read differ from the frozen
       RTL, so the rtl and equiv checks of the change fail, and a
       rehearsal that runs only the frozen check and the bench never shows
       that a metal-only change can reach SIGNOFF PASS.
     - serious
     - Each revision bit is a parameter of its own tie wrapper. The
       rehearsal is a patch in eco/ applied to a copy of the RTL and bench,
       with a sign-off configuration of its own (signoff/rehearsal.toml).
     - make rehearsal: the rehearsal's rtl, equiv, structure, bench,
       gatesim, frozen and timing checks and the clock report of the
       changed layout (run r60)
   * - R11-3
     - A rehearsal that builds base and change from one scratch build
       passes base_layers against itself, even when a rebuild of the base
       differs from the released layout whose masks a metal-only change
       must fit.
     - serious
     - The release records its final DEF's hash (eco/base_layout.sha256),
       and the metal-only stage stops unless its rebuilt start has that
       hash.
     - make signoff at the release commit, the rebuild's hash against the
       record (run r60); make test-metal-change (a wrong hash stops the
       stage before any change)
   * - R11-4
     - Kept tie cells do not keep the read path reading them: synthesis
       can build the ID word with constant 0 in bits 3:0 and leave the
       ties driving unread nets, and every check passes because the value
       is 0 either way. The opposite ties leave synthesis with no load and
       land anywhere, and a rehearsal of bit 0 alone misses bits 1 to 3.
     - serious
     - The revision nets stay nets through synthesis and layout. Each tie
       pair is fixed beside its load, and the rehearsal moves all four
       bits.
     - make tie-check after synthesis (in CI) and on the final layout,
       with make test-tie-check (bit 2 built as a constant); the spare
       report's tie distances (at most 0.41 um, run r59); the rehearsal's
       read of 0xF (run r60)
   * - R11-5
     - Only the east pins are placed by position: between releases 2.0 and
       2.1, with the same RTL and die width, 82 north pins moved (clk_core
       by 10.5 um, scan_out by up to 40.4 um) and west pins by up to
       56.2 um, so a netlist change moves the pins and the chip cannot keep
       release 2.1's abstract.
     - serious
     - Every pin is placed at release 2.1's position from a pin table
       taken from that layout (flow/pins_release_2_1.tsv, made by
       scripts/pin_table.py).
     - make pin-check on the hand-off abstract (263 pins and the outline
       equal to release 2.1's) with make test-pin-check (a pin one track
       off, a pin on another layer, a missing pin) and make
       test-pin-table (runs r59 and r60)
   * - R11-6
     - A tie move has no timing, clock or scan, so a stage built from the
       routed timing stage (repair, fill placed again) passes the
       rehearsal and adds a hold buffer on the first real fix, after
       tape-out.
     - serious
     - The rehearsal is representative: a spare flip-flop fed through
       spare gates and read through the APB read path, hold mended by
       spare buffers only, timing and the clock report at every corner in
       both modes. The stage compares cells, masters, places and fill
       before and after and stops on a difference.
     - the rehearsal's timing checks and clock report (run r60); make
       test-metal-change (hold repair left on stops the stage on the
       cells that it added)
