002: Syntheses at L = 9 and L = 7
=================================

The plan sets ``LAG_COUNT`` to the odd value whose first synthesis comes nearest 32,000 cells, counted without ABC's buffers and the ties.

.. code-block:: none

   L = 9 (da2d374)   logic  48578 cells  740755.8 um2   buffer  53186 cells  554123.2 um2
   L = 7 (41f39a2)   logic  45215 cells  690671.3 um2   buffer  49630 cells  515579.9 um2

Both are far above 32,000, and 7 is the lowest value the plan allows, so ``LAG_COUNT`` is 7. The correlator shrank by about 3,400 cells, and the rest of the block is as large as before. The 32,000 of the plan is therefore not reachable by ``LAG_COUNT`` alone.

The L = 7 netlist has moved a little with later RTL: 45,019 cells (689,482 um2) on the working RTL of run 003 and 45,178 (696,336 um2) at 41f39a2 in run 008.
