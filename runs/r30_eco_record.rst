===============================================
Run r30: first whole sign-off of the ECO, recorded
===============================================

The ECO of release 1.2 was built with ``make eco`` at commit 834fa9a and
judged with ``signoff run signoff/ds_mapper_eco.toml --record``, to write
the ECO configuration's figures into runs/signoff.csv, which had no row for
it. The build is the one that ``make eco`` gives from committed files: the
final DEF has the same SHA-256 (082ce818...) in three builds, two by hand
and one by make.

Result
======

The run ends with::

    SIGNOFF OPEN ds_mapper_eco (not signed off): 28 passed; open: mutants; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Figure
   * - frozen
     - ports, pins, pin order, outline, placement and clock tree unchanged
       but the listed exceptions; 4,148 cells added, 244 removed, none
       resized or moved, 6,905 nets rerouted
   * - slack
     - setup +90.9 ps (fec_frame_sync, SS), hold +12.9 ps (FF), every mode
       and corner
   * - rtl, equiv
     - 9,733 of 9,733 registers and 109 of 109 outputs proved equal to the
       patched RTL; the final netlist proved equal to the ECO's synthesized
       netlist
   * - clocks
     - clock slew at the registers 59.1 ps at TT (at most 60), at a
       clk_div4 leaf that took added registers
   * - bench, gatesim
     - 12 runs on the patched RTL with the case in the single run
       (removed_fill_pct 100); 24 of 24 gate-level items
   * - power, ir
     - 60.25 mW at TT; drop 1.08 % on VDD, 0.95 % on VSS
   * - coverage
     - 99.2 % of lines, 98.9 % of branches
   * - mutants
     - 25 of 30 caught over all modules (at least 26 needed), 19 of 20 in
       control logic: open

The mutant survivors are 7, 23, 24, 27 and 29 over all modules and 92 in
control logic::

    note: survivor 29 (all): .../scheduler.sv:1326: '~staged' stuck at 0, in the logic of u_scheduler.park_ready

Each was made by hand and run through the twelve runs. Survivor 7 lets
context 37 be written in the first cycle of a reset, which the following
reset cycles clear; 23 disables a lookahead match that cannot occur while
the current length is not valid; 92 redirects only a MAP read that waits
after presetn, whose answer is dropped. 24 and 29 disable parking for one
queue position or one lookahead entry, and one held entry of a removed
destination changes no fill at delays 9 to 20. 27 removes the second frame's
early release at the first frame's commit and changes only which credit
carries a slot, which the Interface, section 3.2, leaves open. With
patience = 10 the command's proof still decides none of them. The item is
listed in signoff/pending as ds_mapper_eco:mutants.

The earlier partial runs of the ECO found the bench reaching inside the
design for its timing ("fail bench/inside: 5 places where the bench reaches
inside the design"), which also stopped every gate-level run. The bench
case now times its swaps from what the bench model knows (commit f588cf1).
