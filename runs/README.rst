====
Runs
====

Each run that decided something has a record in this folder. The table
gives the furthest stage that each reached and its main figures. Setup is
the worst slack of the functional mode at SS. Runs r06 and r07 recorded
only the worst setup over both modes and all corners. Hold is the worst
slack at FF over the modes that the run timed. The cell names the mode
when it is not the functional mode alone: shift where the shift mode held
the worst figure, both modes where the two were equal, and mode not
recorded where the record gives only the worst of both. A hold figure
without a mode comes from a run that timed the functional mode alone. The
figures of runs r11 and r45 are the hand-off read-back, not sign-off's.
Overflow is that of the first global route, in tracks, after the router's
own rounds, before repair and the incremental route. DRC counts the markers
that sign-off judges. Area is that of all placed instances without fill,
macros included. A dash marks a figure that the run did not produce.

.. list-table:: Runs
   :header-rows: 1
   :widths: 8 10 16 9 7 9 9 9 11 22

   * - Run
     - Commit
     - Stage reached
     - Setup WNS, func SS (ps)
     - Setup TNS, func SS (ps)
     - Hold WNS, worst mode at FF (ps)
     - Overflow, first global route (tracks)
     - DRC
     - Area (um2)
     - Record
   * - r01
     - 67726c6
     - synthesis
     - +38.9 (estimate)
     - 0
     - \-
     - \-
     - \-
     - 14,313.6
     - r01_first_synthesis.rst
   * - r02
     - d81a97b
     - placement, floorplan check failed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r02_north_macros.rst
   * - r03
     - 351cc82
     - placement, ideal clocks
     - +143.7
     - 0
     - -7.9 (before repair)
     - \-
     - \-
     - 15,464.3
     - r03_first_placement.rst
   * - r04
     - 351cc82
     - early sign-off on the placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r04_early_shift_ports.rst
   * - r05
     - 15433eb
     - bench on the RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r05_bench_bring_up.rst
   * - r06
     - 5cc1f53
     - GDS, whole sign-off
     - +113.0
     - 0
     - +13.5 (mode not recorded)
     - \-
     - 207
     - \-
     - r06_first_signoff.rst
   * - r07
     - 8c68ab6
     - GDS, sign-off of the failed groups
     - +96.6
     - 0
     - +14.1 (mode not recorded)
     - 26
     - 184
     - \-
     - r07_grid_and_open_checks.rst
   * - r08
     - a8f86fa
     - GDS, whole sign-off, recorded
     - +97.6
     - 0
     - +13.6 (both modes)
     - 26
     - 280
     - 15,865.2
     - r08_frozen_rtl_signoff.rst
   * - r09
     - eec4ce5
     - GDS, whole sign-off, recorded
     - +132.1
     - 0
     - +13.2 (shift)
     - 7
     - 230
     - 15,858.0
     - r09_short_allocations.rst
   * - r10
     - 7d2c98c
     - DRC and LVS on the routed layout
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - r10_memory_black_boxes.rst
   * - r11
     - 65c531d
     - hand-off views of r09's layout, read back
     - +127.2 (read-back)
     - 0
     - +14.7 (read-back, both modes)
     - \-
     - \-
     - \-
     - r11_handoff_readback.rst
   * - r12
     - 776b08b
     - GDS, bench, coverage and mutants
     - +92.1 (flow report)
     - 0
     - +14.3 (flow report)
     - 29
     - \-
     - 15,877.3
     - r12_fill_attempts.rst
   * - r13
     - 71ad859
     - bench, coverage and mutants on the RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r13_interface_rules.rst
   * - r14
     - b632d36
     - bench, coverage and mutants on the RTL, mutant proofs
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r14_mutant_proofs.rst
   * - r15
     - bee7098
     - GDS, sign-off timing, clocks and crossings
     - +132.9
     - 0
     - +11.6 (shift)
     - 2
     - \-
     - 15,857.9
     - r15_clock_corners.rst
   * - r16
     - 9148690
     - GDS, rtl check only
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r16_aborted_bit.rst
   * - r17
     - a94e1b8
     - whole sign-off from a clean checkout, recorded
     - +111.0
     - 0
     - +13.6 (both modes)
     - 8
     - 0
     - 15,841.9
     - r17_closing_signoff.rst
   * - r18
     - a94e1b8
     - release sign-off run on the r17 build
     - +111.0
     - 0
     - +13.6 (both modes)
     - 8
     - 0
     - 15,841.9
     - r18_release.rst
   * - r19
     - 656d534
     - rtl check only, on the RTL and on a copy with a packed array
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r19_aborted_declaration.rst
   * - r20
     - 6d962db
     - mutant proof of the scheduler context
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r20_mutant_proof.rst
   * - r21
     - 798a939
     - bench runs apb and reset_apb at seeds 1 to 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r21_apb_refusal.rst
   * - r22
     - 4c32089
     - whole sign-off from a clean checkout, recorded
     - +111.0
     - 0
     - +13.6 (both modes)
     - 8
     - 0
     - 15,841.9
     - r22_closing_signoff.rst
   * - r23
     - b55667e
     - GDS, rtl check, bench, coverage and mutants on the packed flag vectors
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r23_flag_vectors.rst
   * - r24
     - 8944673
     - whole sign-off from a clean checkout, the summary on OPEN
     - +111.0
     - 0
     - +13.6 (both modes)
     - 8
     - 0
     - 15,841.9
     - r24_open_summary.rst
   * - r25
     - fff0982
     - whole sign-off from a clean checkout, recorded
     - +90.7
     - 0
     - +13.6 (both modes)
     - 4
     - 0
     - 15,850.5
     - r25_first_pass.rst
   * - r26
     - c6be7c3
     - whole sign-off of release 1.1 from a clean checkout, recorded
     - +90.7
     - 0
     - +13.6 (both modes)
     - 4
     - 0
     - 15,850.5
     - r26_release_signoff.rst
   * - r27
     - c6be7c3
     - release sign-off run on the r26 build
     - +90.7
     - 0
     - +13.6 (both modes)
     - 4
     - 0
     - 15,850.5
     - r27_release.rst
   * - r28
     - 8ccf890
     - whole sign-off from a clean checkout, record judged
     - +90.7
     - 0
     - +13.6 (both modes)
     - 4
     - 0
     - 15,850.5
     - r28_plain_signoff.rst
   * - r29
     - 593a7f9
     - held lengths of removed destinations on release 1.1, bench case and
       held-entry simulation
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r29_removed_destinations.rst
   * - r30
     - 834fa9a
     - first whole sign-off of the ECO, recorded (SIGNOFF OPEN, mutants)
     - +90.9
     - 0
     - +12.9 (mode not recorded)
     - \-
     - 0
     - 16,475.3
     - r30_eco_record.rst
   * - r31
     - a71f485
     - whole sign-off of release 1.1 and the ECO from a clean checkout
     - +90.9
     - 0
     - +12.9 (mode not recorded)
     - \-
     - 0
     - 16,475.3
     - r31_release_signoff.rst
   * - r32
     - a71f485
     - release sign-off run of the ECO on the r31 build (SIGNOFF FAIL,
       mutants)
     - +90.9
     - 0
     - +12.9 (mode not recorded)
     - \-
     - 0
     - 16,475.3
     - r32_release.rst
   * - r33
     - after 6b253e4
     - ECO with clock leaves of its own for the added registers, judged
       with frozen, timing, layout and drc
     - +90.7
     - 0
     - +13.7 (both modes)
     - \-
     - 0
     - 16,493.1
     - r33_eco_clock_leaves.rst
   * - r34
     - a2c01b5
     - held-entry simulation and bench case: cut walks, each held
       position, slot check of open frames, mutant attempts
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r34_held_positions.rst
   * - r35
     - 4c20561
     - whole sign-off of the final ECO, recorded (SIGNOFF OPEN, mutants)
     - +90.7
     - 0
     - +13.7 (both modes)
     - \-
     - 0
     - 16,493.1
     - r35_eco_record.rst
   * - r36
     - 174224a
     - whole sign-off of release 1.1 and the final ECO from a clean
       checkout (SIGNOFF PASS and SIGNOFF OPEN, mutants)
     - +90.7
     - 0
     - +13.7 (both modes)
     - \-
     - 0
     - 16,493.1
     - r36_release_signoff.rst
   * - r37
     - 174224a
     - release sign-off run of the final ECO on the r36 build (SIGNOFF
       FAIL, mutants)
     - +90.7
     - 0
     - +13.7 (both modes)
     - \-
     - 0
     - 16,493.1
     - r37_release.rst
   * - r38
     - 7d1662a
     - bench and trial maps on the new scheduler, scheduler unit synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r38_front_underflow.rst
   * - r39
     - c4d90cc
     - first full pass of release 2.0, whole sign-off run, recorded
       (SIGNOFF FAIL, die-area goal)
     - +95.9
     - 0
     - +10.3 (shift)
     - 44
     - 0
     - 16,540.7
     - r39_first_pass.rst
   * - r40
     - 02fc6f0
     - bench cases on releases 1.1, 1.2 and 2.0, bench seeds
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r40_bench_cases.rst
   * - r41
     - 41d138a
     - make signoff of release 2.0 from a clean checkout, recorded
       (SIGNOFF OPEN, die-area goal)
     - +95.9
     - 0
     - +10.3 (shift)
     - 44
     - 0
     - 16,540.7
     - r41_release_signoff.rst
   * - r42
     - 89db6b7
     - plain make signoff of release 2.0 at the closing commit (SIGNOFF
       OPEN, die-area goal; record judged)
     - +95.9
     - 0
     - +10.3 (shift)
     - 44
     - 0
     - 16,540.7
     - r42_plain_signoff.rst
   * - r43
     - 677e560
     - GDS at 4 and 8 threads with the queue banks turned, sign-off
       slack, electrical, clocks and layout items
     - +111.9
     - 0
     - +14.2 (both modes)
     - 4
     - 0
     - 16,526.3
     - r43_bank_orientation.rst
   * - r44
     - 677e560
     - clock report in both modes on r43's layout, and on r39's
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r44_clock_figures.rst
   * - r45
     - 29c6566
     - hand-off views of r39's layout, read back in OpenSTA
     - +95.9 (read-back)
     - 0
     - +9.6 (read-back, shift)
     - \-
     - \-
     - \-
     - r45_handoff_readback.rst
   * - r46
     - 4908551
     - power and IR drop on r39's layout and on release 1.1's
       (rebuilt at 174224a)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r46_ir_drop.rst
   * - r47
     - bd9f389
     - bench cases and mutant proofs on the frozen RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r47_mutant_cases.rst
   * - r48
     - f41e807
     - whole sign-off run of the turned-bank layout, recorded (SIGNOFF
       PASS)
     - +111.9
     - 0
     - +14.2 (both modes)
     - 4
     - 0
     - 16,526.3
     - r48_record_signoff.rst
   * - r49
     - 77fe028
     - make signoff of release 2.0 at the release commit from a clean
       checkout, record judged (SIGNOFF PASS, 22 own checks passing)
     - +111.9
     - 0
     - +14.2 (both modes)
     - 4
     - 0
     - 16,526.3
     - r49_release_signoff.rst
   * - r50
     - 77fe028
     - release bars on the r49 build (SIGNOFF PASS)
     - +111.9
     - 0
     - +14.2 (both modes)
     - 4
     - 0
     - 16,526.3
     - r50_release.rst
   * - r51
     - 45f4b80
     - synthesis and layout trials of clock gating, power, slack and
       clocks checks alone
     - +120.5
     - \-
     - +12.4 (shift)
     - \-
     - \-
     - \-
     - r51_gating_trials.rst
   * - r52
     - 4ed1fd5
     - first full pass of release 2.1 (SIGNOFF FAIL on the record of
       release 2.0 alone)
     - +72.2
     - 0
     - +12.6 (both modes)
     - 0
     - 0
     - 15,893.2
     - r52_first_pass.rst
   * - r53
     - 87a5e21
     - shift stages and hand-off shift files behind the inferred gates
     - +98.2
     - 0
     - +13.4 (both modes)
     - \-
     - \-
     - \-
     - r53_shift_handoff.rst
   * - r54
     - 4ed1fd5
     - whole sign-off run of release 2.1, recorded (SIGNOFF PASS)
     - +72.2
     - 0
     - +12.6 (both modes)
     - 0
     - 0
     - 15,893.2
     - r54_record_signoff.rst
   * - r55
     - 3ad5bf8
     - make signoff from a clean checkout (SIGNOFF PASS, record judged; own
       checks 29 passed, the route gate's failing form failed)
     - +72.2
     - 0
     - +12.6 (both modes)
     - 0
     - 0
     - 15,893.2
     - r55_release_signoff_route_gate.rst
   * - r56
     - 0871f37
     - make signoff of release 2.1 at the release commit from a clean
       checkout, record judged (SIGNOFF PASS, 30 own checks passing)
     - +72.2
     - 0
     - +12.6 (both modes)
     - 0
     - 0
     - 15,893.2
     - r56_release_signoff.rst
   * - r57
     - 0871f37
     - release bars on the r56 build (SIGNOFF PASS)
     - +72.2
     - 0
     - +12.6 (both modes)
     - 0
     - 0
     - 15,893.2
     - r57_release.rst
   * - r58
     - 2594ed2
     - first full pass of release 2.2 (SIGNOFF FAIL on the slew after
       scan_mode and the record of release 2.1)
     - +75.5
     - 0
     - +13.0 (both modes)
     - 5
     - 0
     - \-
     - r58_first_pass.rst
   * - r59
     - a4ec58b
     - whole sign-off run of release 2.2, recorded (SIGNOFF PASS)
     - +98.9
     - 0
     - +13.3 (both modes)
     - 5
     - 0
     - 16,030.0
     - r59_record_signoff.rst
   * - r60
     - 98a683a
     - make signoff of release 2.2 at the release commit from a clean
       checkout, record judged (SIGNOFF PASS, 42 own steps passing, the
       rehearsal among them)
     - +98.9
     - 0
     - +13.3 (both modes)
     - 5
     - 0
     - 16,030.0
     - r60_release_signoff.rst
   * - r61
     - 98a683a
     - release bars on the r60 build (SIGNOFF PASS)
     - +98.9
     - 0
     - +13.3 (both modes)
     - 5
     - 0
     - 16,030.0
     - r61_release.rst
   * - r62
     - 68e91cf
     - bench fill_long on release 2.2's RTL at NUM_DEST 64 and 48, bench
       seeds 1 to 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r62_fill_long_allocations.rst
   * - r63
     - 050185a
     - bench sync_meet, short_heads and short_aborted before and after the
       frame-start mend, bench seeds 1 to 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r63_frame_start.rst
   * - r64
     - 4f39e9e, 1671928
     - first layouts of release 2.3: channel-mouth blockages, whole sign-off
       run on the APB mend (SIGNOFF FAIL: bench runs and parameter, port
       skew), timing checks on both mends
     - +86.7
     - 0
     - +11.4
     - 4
     - 0
     - \-
     - r64_first_pass.rst
   * - r65
     - 1d0084d (trial branch)
     - short-queue padding tried against runs of short descriptors, bench
       seeds 1 to 40; not taken (starting utilization 54.7 %)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r65_short_padding.rst
   * - r66
     - 3b65de1, 2d8fed2
     - bench rst_pulse, rst_pulse_swap, presetn_pulse and rst_window before
       and after the APB handshake mend
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r66_apb_reset_pulses.rst
   * - r67
     - d7664d0
     - bench credit-delay sweep, slot loop and fill_long at NUM_DEST 64 and
       48 on the final RTL of release 2.3, bench seeds 1 to 20
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r67_rtl_figures.rst
   * - r68
     - 51bf0b7
     - whole sign-off run of release 2.3, recorded (SIGNOFF PASS)
     - +86.7
     - 0
     - +11.4 (both modes)
     - 4
     - 0
     - 16,141.6
     - r68_record_signoff.rst
   * - r69
     - 7cdd894
     - whole sign-off run of release 2.3 with base revision 2, recorded
       (SIGNOFF PASS)
     - +95.7
     - 0
     - +13.4 (both modes)
     - 3
     - 0
     - 16,159.2
     - r69_record_signoff.rst
   * - r70
     - bbb6bd5
     - make signoff of release 2.3 at the release commit from a clean
       checkout, record judged (SIGNOFF PASS, 44 own steps passing, the
       rehearsal among them)
     - +95.7
     - 0
     - +13.4 (both modes)
     - 3
     - 0
     - 16,159.2
     - r70_release_signoff.rst
   * - r71
     - bbb6bd5
     - release bars on the r70 build (SIGNOFF PASS)
     - +95.7
     - 0
     - +13.4 (both modes)
     - 3
     - 0
     - 16,159.2
     - r71_release.rst
   * - r72
     - 8bf3baf, d81fc2a
     - bench of the release 2.4 mends (frame slot returned twice, output
       queue empty after short descriptors) at NUM_DEST 64 and 48, bench
       seeds 1 to 40
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r72_frame_start_mends.rst
   * - r73
     - d81fc2a, 2929ff4
     - first whole sign-off run of release 2.4 (SIGNOFF FAIL: clocks on port
       skew, record), clock and slack checks after the clock tree change
     - +119.4
     - 0
     - +8.3 (mode not recorded)
     - 4
     - 0
     - \-
     - r73_first_pass.rst
   * - r74
     - 49046e7, b4ab73e
     - whole sign-off run of release 2.4, recorded (SIGNOFF PASS)
     - +87.8
     - 0
     - +13.1 (both modes)
     - 6
     - 0
     - 16,202.3
     - r74_record_signoff.rst
   * - r75
     - 1f037c4
     - make signoff of release 2.4 at the release commit from a clean
       checkout, record judged (SIGNOFF PASS, all 47 own steps passing, the
       rehearsal among them)
     - +87.8
     - 0
     - +13.1 (both modes)
     - 6
     - 0
     - 16,202.3
     - r75_release_signoff.rst
   * - r76
     - 1f037c4
     - release bars on the r75 build (SIGNOFF PASS)
     - +87.8
     - 0
     - +13.1 (both modes)
     - 6
     - 0
     - 16,202.3
     - r76_release.rst
   * - r77
     - 52f813b, 1bf6545
     - bench of the release 2.5 mends (output queue empty after a cut walk,
       idle words of the short-state padding) at NUM_DEST 64 and 48, bench
       seeds 1 to 40, fill_long at seeds 1 to 24
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r77_cut_walk_and_padding_mends.rst
   * - r78
     - 8db2e6e
     - first whole sign-off run of release 2.5 (SIGNOFF FAIL: record, on the
       new bench figures and the wire length)
     - +74.2
     - 0
     - +13.0 (both modes)
     - 3
     - 0
     - \-
     - r78_first_passes.rst
   * - r79
     - acdbf0a
     - whole sign-off run with the lock judged (SIGNOFF FAIL: record, on the
       new bench figures); the clock report's east check failed at FF
     - +87.2
     - 0
     - +12.4 (both modes)
     - 1
     - 0
     - 16,164.3
     - r78_first_passes.rst
   * - r80
     - 5d0843c, 5dc24df
     - whole sign-off run of release 2.5, recorded (SIGNOFF PASS)
     - +87.3
     - 0
     - +13.2 (both modes)
     - 2
     - 0
     - 16,170.5
     - r80_record_signoff.rst
   * - r81
     - 78ce0fa
     - make signoff of release 2.5 at the release commit from a clean
       checkout, record judged (SIGNOFF PASS; 50 of 51 own steps passing,
       held-swap failing on scenarios that the new restart no longer
       reaches)
     - +87.3
     - 0
     - +13.2 (both modes)
     - 2
     - 0
     - 16,170.5
     - r81_release_signoff.rst
   * - r82
     - 78ce0fa
     - release bars on the r81 build (SIGNOFF PASS)
     - +87.3
     - 0
     - +13.2 (both modes)
     - 2
     - 0
     - 16,170.5
     - r81_release_signoff.rst
