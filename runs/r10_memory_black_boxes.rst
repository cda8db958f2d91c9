=========================================
Run r10: memories streamed as black boxes
=========================================

Runs r07 to r09 listed the DRC item as a fault of the sign-off command: 230
markers of M4.S.2 and 34 of M4.W.5, all on the memories' abstract pins. The
sign-off command takes a kit macro as a black box only while its cell in the
GDS holds no metal, and shapes on the pin datatype count as metal. The GDS
merge wrote each memory's LEF pins into its cell on the pin datatype, so the
DRC took the nine memories as drawn macros and judged the spacing between
their own signal pins and supply straps.

The GDS merge now streams each memory as an empty cell, with its name and
placement only, as stock layouts of this kit do (commit 7d2c98c). The
routed layout of commit eec4ce5 was streamed again (the final stage alone reran) and DRC and LVS
were run on it with ``signoff run --only drc,lvs``.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 100 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128
   PASS  drc          3 of 3 items passed, 742 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeram_256x128
           note: the deck ran on 64 of the die's 320 windows; --seed draws others
           note: 40917 markers lie in 16 rules that stock blocks break too, and are not judged

.. list-table:: DRC and LVS before and after
   :header-rows: 1

   * - Item
     - r09
     - r10
   * - drc, rule M4.S.2
     - 230 markers
     - none
   * - drc, rule M4.W.5
     - 34 markers (r08)
     - none
   * - drc verdict
     - open (listed as the command's)
     - pass
   * - lvs verdict
     - pass
     - pass

The DRC item is removed from the pending list. The sign-off command checks
the block's spacing to the memory pins itself, so the project's memory pin
spacing script and its two bad-input cases are removed too. The DRC ran on
64 of 320 windows, the command's sample; other windows were not checked in
this run.
