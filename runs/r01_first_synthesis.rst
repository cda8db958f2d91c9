==========================================
Run r01: first synthesis at full size
==========================================

The first synthesis of the complete RTL at 64 destinations (commit 67726c6)
gave 33,721 cells, 8,737 of them registers, and 14,313.6 um2 of area, of
which 9,480.2 um2 are the nine macros. The logic alone is 4,833 um2, below the
plan's estimate of 6,000 um2. The synthesis estimate met the 941 ps clock by
39 ps, with the latest path from the fec_data output register to its pin.

.. code-block:: text

   cells 33721
   registers 8737
   area 14313.604
   worst slack 38.8752

The block came out near the planned 31,000 synthesized cells, but the
placed count stayed under the planned 48,000 (see run r03). NUM_DEST is
already at 64, the largest value that a 6-bit TDEST allows, so the size is
not raised. The planned size is corrected in the specification instead, as
the plan asks when the block is off its planned size.
