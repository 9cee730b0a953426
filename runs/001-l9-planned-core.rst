001: L = 9 on the planned core
==============================

The first trial placed the L = 9 netlist on the plan's core of 1,860 x 1,220 um with the flow of da2d374. Placement met timing, and a trial global route then read -2.67 ns.

.. code-block:: none

   cells        57159
   cell_area    913844.3 um2
   utilization  63.8 % of the core less macros
   setup: worst slack 0.096 ns, total negative slack 0.000 ns
   hold: worst slack -0.717 ns, total negative slack -71.466 ns

Diagnosis
---------

The utilization was already well above the plan's 48%, because the plan sized the core from the synthesized logic (690,000 um2) and not from what is placed: scan flops, ties and placement repair took the area from 740,756 um2 at synthesis to 913,844. In the picture (red for the interpolator, magenta for the combiner) part of the interpolator sits in the south register channel below ``u_align_first``, and its nets had to go round that macro to reach the rest of the interpolator in the band. The estimator's paths were about 0.3 ns short on logic depth alone.

.. image:: 001-place.png
   :width: 600

Fix
---

Size the core from the placed area (run 003), and keep the interpolator and combiner in the band between the two-port macros (runs 005 to 008).

Not kept
--------

The trial route was run by hand, and its log and congestion report were not kept, so the -2.67 ns and the detour stand without tool lines here.
