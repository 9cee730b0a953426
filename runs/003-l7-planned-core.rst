003: L = 7 on the planned core
==============================

The L = 7 netlist went through floorplan and placement on the plan's core, unchanged otherwise, to measure the placed area from which the outline is derived.

.. code-block:: none

   synthesis   logic 45019 cells  689481.5 um2
   floorplan   cells 48460        813538.9 um2   56.8 %
   place       cells 52929        849505.7 um2   59.3 %
   setup: worst slack 0.121 ns, total negative slack 0.000 ns
   hold: worst slack -0.722 ns, total negative slack -76.478 ns

Diagnosis
---------

Scan flops and ties add 18% to the synthesized logic (689,482 to 813,539 um2), and placement repair another 4.4% (4,469 buffers, 35,967 um2). The clock tree, the hold buffers (about 460 SRAM inputs alone need one or two delay cells each) and repair after the tree and routing are still to come, and on this kit they add 15 to 20%.

Fix
---

The routed standard-cell area A is set to the placed area plus 15%, which is also 20% over the floorplan's area:

.. code-block:: none

   A = 849,506 x 1.15 = 976,900, taken as 977,000 um2
   W x H = A / 0.48 + 830,300 = 2,865,717 um2
   W + 60 = 1.5 (H + 60)  gives  H = 1,372.2 um, W = 2,088.3 um

The floorplan snaps this to a core of 2,088.48 x 1,375.92 um and a die of 2,148.96 x 1,436.40 um. The outline stays a trial until the RTL is frozen.

Not checked
-----------

The 15% is the kit's experience and not yet our own. Run 008 placed 860,407 um2, which with the same 15% would be 989,500 um2 and 48.4% routed.
