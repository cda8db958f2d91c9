=====================================================================
Run r53: shift timing behind the inferred gates, hand-off shift files
=====================================================================

In shift mode scan_mode and scan_en are held at 1, and each inferred gate's
test enable is scan_en. OpenSTA passes no rising edge through a clock gate
whose test enable is held at 1, so a timer of that kind leaves every register
behind such a gate unconstrained. The run, on the gated layout of commit
87a5e21 (final DEF a1fc72a4...), asked where that happens.

The flow's shift stages
=======================

The layout tool passes scan_clk through the inferred gates, with the credit
for the shared clock path: in the shift hold repair and the routed ECO all
9,731 registers and 9 memories have a scan_clk arrival, and a hold path into
u_ingress.pending_data[4] runs through clockgate$_1 with 26.0 ps of
reconvergence credit. The stages were not changed, but each now stops when a
register or memory has no rising scan_clk arrival (commit 8eb262e), so that
a gate the timer does not pass can't leave registers out of hold repair
unseen. The layout stayed the same (final DEF a1fc72a4...), with 107 and 86
hold buffers in the two stages. ``make test-shift-clocks`` stops scan_clk at
clockgate$_1 and sees both stages stop:

.. code-block:: text

   shift_hold: FAIL 12 of 9740 registers and memories have no rising scan_clk arrival, first u_ingress.pending_data[0]$_DFFE_PP_, ...
   PASS test-shift-clocks: scan_clk stopped at a gate stopped the shift hold stage and the routed ECO

The hand-off shift files
========================

With the shift files of release 2.0, which hold scan_en at its port and
clock only the three divider gates, the read-back of the gated layout left
7,071 of 9,731 registers without a rising clock and 8,313 endpoints
unconstrained at SS. The shift files now hold scan_en at 1 on the 9,721
scan flops' test enables and not at the port, so the 747 inferred gates keep
a free test enable and pass scan_clk with the shared-path credit; the divider
gates keep their clocks, and scan_en takes scan_in[0]'s input delays, so it
is timed at each gate (commit 890c8ba). The read-back then has no
unconstrained endpoint in either mode at SS, TT and FF.

The worst shift setup of the read-back is now a gating check from scan_en to
an inferred gate's test enable (clockgate$_104), which sign-off does not
make; the register paths alone read 4,178.8 / 4,340.8 / 4,430.0 ps against
sign-off's 4,181.3 / 4,340.8 / 4,429.3 ps at SS / TT / FF. ``make
test-handoff`` gains a copy with clockgate$_1's test enable held at 1, which
must leave the registers behind that gate unconstrained:

.. code-block:: text

   FAIL handoff: 12 unconstrained endpoints in shift at SS, first u_ingress.pending_data[39]$_DFFE_PP_/SI
   unconstrained endpoints behind clockgate$_1: 5

A pin without a net, which the timer names NULL (an unconnected adder carry
of the gated netlist), had failed every read-back session on an object not
found; it is no longer looked up (commit 8bc53ea).

The read-back of the released layout against the record of run r54 is
given there.
