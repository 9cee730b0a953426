008: Trial placement on the derived outline
===========================================

The flow of this run is the one committed with it: core 2,088.48 x 1,375.92 um from A = 977,000 um2, band fence at density 0.6 dissolved after global placement, registers at the SRAM pins pulled into their channels, routability mode off, eight threads.

.. code-block:: none

   band fence: 16994 cells, 274989 um2, x 1264.80 to 2118.72, y 449.82 to 986.58
   302 of 472 registers at the single-port macros' pins moved into their channels
   cell_area    860406.6 um2
   utilization  42.1 % of the core less macros
   setup: worst slack 0.107 ns, total negative slack 0.000 ns
   hold: worst slack -0.488 ns, total negative slack -65.987 ns
   Total          1630152        326991           20.06%             0 /  0 /  0
   setup: worst slack -0.481 ns, total negative slack -15.521 ns   (trial global route)

.. image:: 008-place.png
   :width: 600

Against run 004, with the outline alone:

.. list-table::
   :header-rows: 1

   * - 
     - Run 004
     - Run 008
   * - WNS placed
     - +0.020 ns
     - +0.107 ns
   * - WNS routed
     - -0.690 ns
     - -0.481 ns
   * - TNS routed
     - -22.94 ns
     - -15.52 ns
   * - Overflow
     - 0
     - 0
   * - SRAM pin registers in their channels
     - not checked
     - 472 of 472
   * - Interpolator and combiner cells in the band
     - not fenced
     - 99.6%

Paths long in the RTL
---------------------

The 93 endpoints that fail at route fall in four groups, and each is long before any wire. Placed figures:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Cells (buffers)
     - Arrival placed
     - Slack routed
   * - ``u_correlator.operand_second[3]``
     - ``snapshot_correlation[39]``
     - 35 (4)
     - 7.45 ns
     - -0.481 ns
   * - ``snapshot_correlation[113]``
     - ``u_lag_estimator.half_best[147]``
     - 31 (6)
     - 7.26 ns
     - -0.277 ns
   * - ``u_combiner_out.issue_bank[1]``
     - ``issue_row[6]``
     - 28 (4)
     - 7.62 ns
     - -0.267 ns
   * - ``u_lag_estimator.remainder[0]``
     - ``u_lag_estimator.remainder[4]``
     - 41 (4)
     - 7.47 ns
     - -0.220 ns

The first starts with a four-level fan-out tree of 2.2 ns, because one reduced sample feeds all seven products: a copy of ``operand_second`` for each lag or two would remove most of it. The others need a register inside the peak search, the issue logic and one division step per cycle less.

Not checked
-----------

Clocks are ideal, and no tree, hold repair or detailed route has run, so hold (-0.488 ns) is not judged. The scan chains are not stitched (listed open). The global router reads about 0.6 ns worse than extraction on this kit, so the routed figures are pessimistic, but by an amount that is not yet our own measurement.
