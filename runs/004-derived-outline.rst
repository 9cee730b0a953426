004: The derived outline without a fence
========================================

The same kind of netlist as run 003 was placed on the derived core (2,088.48 x 1,375.92 um), with nothing else changed, and routed globally.

.. code-block:: none

   utilization  41.7 % of the core less macros
   setup: worst slack 0.020 ns, total negative slack 0.000 ns
   Total          1630152        304571           18.68%             0 /  0 /  0
   setup: worst slack -0.690 ns, total negative slack -22.936 ns   (trial global route)

Diagnosis
---------

The router found room everywhere (Metal4 and Metal5 at 9% and 5%), and with the larger core the interpolator stayed in the band. The 0.7 ns lost at global route is spread evenly over the cells of each path: the router's layer assignment gives 10 to 15% more capacitance than the placement estimate, which on a 35-cell path adds 0.6 to 0.7 ns. None of the failing paths detours. The worst path runs from ``u_correlator.operand_second[2]`` through a four-level fan-out tree (2.3 ns, the flop feeds every lag's product) and 33 more cells to ``snapshot_correlation[58]``.

Fix
---

None in the floorplan for this path, which is long in the RTL. Its start and end go to the correlator's owner (see run 008). The band fence follows, so that the interpolator cannot spill into the channels again when the RTL grows.
