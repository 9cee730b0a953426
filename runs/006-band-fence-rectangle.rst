006: Band fence as one rectangle
================================

The fence became one rectangle between the two-port macros' pin edges, reaching west as far as the units' area at the band's density needs. The first attempts stopped in legalization, and the fence was then dissolved after global placement. Three placements of one netlist were compared at global route.

.. code-block:: none

   [ERROR DPL-0017] cannot place instance _140326_.                  (band and combiner fenced, density 0.5)
   [ERROR DPL-0036] Detailed placement failed.  _088409_             (interpolator alone fenced)

   run              placed WNS   routed WNS   routed TNS   failing endpoints at route
   no fence           +0.126       -0.532       -12.84         66
   band at 0.5        -0.023       -0.714       -34.21        171
   band at 0.6        +0.107       -0.485       -16.72         94

Diagnosis
---------

The legalizer's handling of groups failed on a member inside a fence that it had placed legally (DPL-0017, reproduced alone on the saved database in 98 s). With the interpolator alone fenced, a combiner gate on ``hf_ready`` was drawn to the east pins inside the fence and could not leave it. The combiner's east buffer sits at the ``hf_`` pins, inside the band, so the two units belong in one fence.

Dissolving the fence after global placement avoids the legalizer's group code, and the repair and tree buffers that join no group legalize where they are put, so later stages need no fence handling. Average displacement fell to 2.7 um.

At density 0.5 the band reached 320 um west of the two-port macros and pushed the correlator apart from the estimator: 116 endpoints from ``snapshot_correlation`` to ``u_lag_estimator.half_best`` failed at route. At 0.6 the band starts at x = 1,264.8 um, 150 um west of the macros, and the interpolator's own paths, which failed at route without the fence by up to 0.37 ns in run 004 and 0.21 ns (from ``issue_bank`` into the taps) here, pass.

Fix
---

The band is fenced at density 0.6 and dissolved after global placement.
