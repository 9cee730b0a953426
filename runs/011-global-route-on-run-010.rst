011: Global route of run 010's tree
===================================

``make route`` on run 010's database, at 8 threads. The run reached detailed routing as this record was written, so only the global-route figures exist.

.. code-block:: none

   global route overflow: 0
   setup: worst slack -0.564 ns, total negative slack -33.071 ns
   hold: worst slack -0.053 ns, total negative slack -0.075 ns
   global route overflow after repair: 0
   repair_global took 1790 s
   setup: worst slack -0.050 ns, total negative slack -0.100 ns
   hold: worst slack 0.051 ns, total negative slack 0.000 ns

With the band fence the interpolator's detour is gone: the same stage of run 009 ended at -1.85 ns after repair, this one at -0.050 ns, with zero overflow before and after. The repair at global route took 30 minutes, against about 6 in run 009, because it had many more near-critical paths of RTL logic depth to work on (the correlator's operand fan-out, the estimator's peak tree and division, and ``combiner_out``'s issue row, as in run 008). Fixing those in the RTL before the freeze should shorten it and give margin. The detailed route, the final views, the GDS and a sign-off run of this database were not reached in this session.
