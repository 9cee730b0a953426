022: Both revisions from a clean clone, with the recording sign-off runs
=========================================================================

A fresh clone of commit 1aa4a24, with an empty build folder, ran ``make signoff SIGNOFF_RECORD=1 SIGNOFF_FLAGS=--release`` at 8 threads for each revision, from 23:40 on 2026-12-25. A CI run of ``bash .ci/run`` on a clean clone of main went on beside it for part of the time.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Base ``wagtail``
     - Shrunk ``wagtail_shrink``
   * - Global route, after repair
     - -0.020 ns, hold +0.042 ns
     - -0.086 ns, hold -0.056 ns
   * - Detailed route
     - 1,066 s
     - 1,503 s
   * - Extracted before ECO rounds 1, 2 and 3
     - -0.968, +0.089, +0.132 ns
     - -0.421, -0.158, +0.056 ns
   * - Final, extracted
     - setup +0.132 ns, hold +0.057 ns
     - setup +0.056 ns, hold +0.063 ns

The shrunk revision's second ECO round put its two stage buffers where the trial of runs/020 had put them (``eco_stage_0`` after ``_136375_``, 0.861 ns, and ``eco_stage_1`` after ``_136411_``, 0.798 ns). The base's figures equal run 019's at every stage.

Both revisions passed every project check and every negative case: the shift simulation and the reset check on the final netlist, insertion delay, the floorplan and GDS checks, the views and their read-back.

Recording sign-off runs
-----------------------

.. code-block:: none

   SIGNOFF PASS wagtail: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF FAIL wagtail_shrink (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

The shrunk revision failed four items of ``electrical``, the same two pins in ``func`` and ``shift`` at the slow corner:

.. code-block:: none

   slew/func/slow_1p08V_125C 1 pins over; worst u_pulse_store.u_store_l3_even.u_macro/A_DIN[24] 0.5962 ns (at most 0.5952)
   capacitance/func/slow_1p08V_125C 1 pins over; worst u_pulse_store.u_store_l3_even.u_macro/A_DOUT[10] 67.58 fF (at most 64)

Both were already over their limits in the flow's own report after the second ECO round's reroute (reports/eco_3_timing.txt), which no later step repaired, since the third round repaired hold only. In run 021 the same revision had passed ``electrical``, with a different second round. Its other figures: setup +0.0563 ns, hold +0.0616 ns, frozen 4 of 4 (ports, pins, pin order, listed), 69.2 mW, static IR drop 0.106%, clock-pin slew 66 ps, DRC and LVS clean.

Both recording runs wrote their figures to runs/signoff.csv, which commit ed46db9 holds: the base's rows did not change, and the shrunk revision's 18 rows are new. The shrunk revision's release run had started when the failure was read, and it was stopped, so this run gave no ``--release`` verdict and no pin comparison.

Fix
---

The third ECO round now first puts an ``sg13g2_buf_8`` beside each driver that breaks a slew or capacitance limit on its extraction, the step that the second round already had (commit ed46db9). Rerun outside make from this run's second-round database, 4 threads: ``driver buffer eco_drive_3_0 on u_pulse_store.u_store_l3_even.write_data[24]`` and ``eco_drive_3_1 on ...read_data[10]``, then on the final extraction setup +0.061 ns, hold +0.051 ns and no limit broken. The base lists no violator after its second round, so the step does nothing there. Run 023 is ``make signoff SIGNOFF_FLAGS=--release`` in this clone and build, pulled to ed46db9.
