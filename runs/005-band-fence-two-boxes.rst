005: Band fence of two boxes
============================

The interpolator and combiner (17,000 cells, 275,000 um2, found as the registers of both units and the gates that only they use) were fenced into the band between the two-port macros plus a column west of them, two boxes at a density of 0.55. Global placement ran in its routability mode, as before.

.. code-block:: none

   [INFO GPL-1012] Total routability artificial inflation: 343416.62 (+38.63%)
   [INFO DPL-0034] Detailed placement failed on the following 12 instances:   (first attempt)
   average displacement       53.4 u                                         (second attempt)
   setup: worst slack -15.566 ns, total negative slack -2716.299 ns

Diagnosis
---------

Three faults in turn. The routability mode reads the router's layer adjustments (Metal2 at 0.65), saw the fenced band as congested and inflated the cells by 28 to 39%, although global routing of the same design overflows nowhere. The placer spreads a group over its region's bounding box, which here took in the two-port macros, so the cells were placed over them and the legalizer moved them 53 um on average, in the diamond pattern of its search. And buffers that timing-driven placement inserts join no group, so twelve of them, left deep inside the fence, could not be moved out within the legalizer's window.

Fix
---

The routability mode is off, the fence is one rectangle, and the buffers are dealt with in run 006.
