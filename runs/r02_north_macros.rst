=========================================
Run r02: first placement, floorplan check
=========================================

The first placement of the real design (commit d81a97b) completed, but the
floorplan check failed on the three north macros.

.. code-block:: text

   FAIL floorplan: u_map_pages.gen_page\[0\].u_ram.u_macro is not on the north core edge
   FAIL floorplan: u_length_memory.u_ram.u_macro has no placement keep-out

The macros were asked for at the core's top edge minus their height, 148.890
um, and the placer snapped the origin up to the 0.048 um grid, 148.896 um. The
macros then stood 6 nm above the core and outside their clipped keep-outs.
The origin is now rounded down to the grid, and the check accepts one grid
step of distance from the edge (commit 351cc82). The next run passed the
check.
