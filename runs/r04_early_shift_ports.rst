=================================================
Run r04: first early sign-off run, shift budgets
=================================================

The first early run on the stitched placement (commit 351cc82) passed lock,
placement, constrained and exceptions, and failed sdc in shift mode.

.. code-block:: text

   FAIL  sdc  20 of 22 items passed
     fail input_delay/shift: fec_frame_sync, fec_take, paddr[10] and 123 more: no [[timing.port]] gives input_ns
     fail output_delay/shift: credit_dest[0], ... and 114 more: no [[timing.port]] gives output_ns

The shift constraints give every port a delay of half the scan_clk period, so
that no endpoint is left unconstrained, but the specification's port budgets
are stated for the functional mode only. The sign-off configuration now
states the shift-mode budget of 5 ns each way for those ports (commit
3897639).
