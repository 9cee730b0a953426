021: The first make signoff of both revisions, with the align buffer in the shrunk revision's fence
====================================================================================================

A fresh clone of commit 6cb7c47 with an empty build folder ran ``make signoff SIGNOFF_RECORD=1 SIGNOFF_FLAGS=--release`` (8 threads for each revision, side by side). It was the first run in which the shrunk revision went through every step, and it found three faults, which commits 68c697b, 1ccec08 and 1aa4a24 fix. It is not the release run.

Base
----

The base repeated run 019 to the picosecond at every stage that it reached: global route -0.020 ns after repair, extracted setup +0.089 ns after the first ECO round and +0.132 ns after the second, hold +0.057 ns, 47.8% utilization. Its own checks and views all passed. Its recording sign-off run was stopped in DRC to free the cores, since it would only repeat run 019.

Shrunk revision
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Floorplan
     - Band fence with the align buffer, x 846.72 to 2,075.52 um
   * - Global route
     - Overflow 0; setup -0.646 ns before repair, -0.086 ns after it; hold -0.056 ns
   * - Detailed route
     - 1,583 s, no router or antenna violation
   * - ECO round 1
     - Extracted -0.421 ns before it; 316 nets rerouted in 422 s
   * - ECO round 2
     - Extracted -0.158 ns before it; 141 nets rerouted
   * - ECO round 3 (hold)
     - Extracted -0.068 ns before it, on ``u_align_buffer.second_read_enable_q``; hold +0.049 ns

Its own checks then gave:

.. code-block:: none

   PASS insertion func  slow clk        6798 pins  late arrival 1.113 to 2.058 ns, mean 1.738, limit 3.000  (SPEF final_slow.spef)
   INFO slew      func  slow clk       clock pins up to 99 ps
   PASS utilization 54.9 % of 1674603 um2, wanted 55 +/- 0.5 %
   PASS channels/registers 636 registers at the SRAM pins in their channels, 0 outside
   PASS band/fence 99.45 % of 24005 cells of combiner_out interpolator align_buffer inside 846.7 449.8 2075.5 835.4
   CHECK FLOORPLAN PASS build/wagtail_shrink/6_final.odb
   CHECK GDS PASS build/wagtail_shrink/6_final.gds
   check_floorplan did not fail the routed utilization against 55 +/- 0.5 %
   check-final-fails failed
   CHECK VIEWS PASS build/wagtail_shrink/views/wagtail_shrink.lef     (and the three Liberty models)

The shift simulation, the reset check and the views' negative cases passed. The recording sign-off run:

.. code-block:: none

   OPEN  slack        38 of 39 items passed
   FAIL  frozen       3 of 4 items passed
   SIGNOFF FAIL wagtail_shrink (not signed off): 28 passed; failed: frozen; open: slack; not applicable: rebuilt, levels, faults, record

- slack: -0.0676 ns at the slow corner in ``func`` (the flow's extraction read -0.068 ns), one endpoint of 14,304. Typical +1.163 ns, fast +1.688 ns, ``shift`` +3.213 ns at the slow corner. Hold +0.061 ns at worst (``shift``, fast).
- frozen: ports, pins and pin order passed with 0 changes, but the item ``listed`` failed: "2 frozen.except names that match no change: VDD, VSS". Sign-off's pin comparison reads the signal pins only.
- Every other check passed, DRC and LVS among them. Workload power 69.2 mW, static IR drop 0.106% (1.28 mV), clock-pin slew 66 ps, die 2,706,322.752 um2 against the goal of 2,706,324.

Faults and fixes
----------------

1. The negative case of the routed utilization failed every revision against 55%, which is the shrunk revision's own limit. It now fails each revision against the other's (commit 68c697b).
2. The -0.068 ns path runs through two gates that have no larger size and drive long wires. The second ECO round now buffers such stages (runs/020, commit 1ccec08).
3. The frozen table listed VDD and VSS under ``except``. They are gone, and with them the ``wagtail_shrink:slack`` row of signoff/pending (commit 1aa4a24).

A release run at commit 04e8fba (fixes 1 and 2) was started while the recording run went on, and stopped after 30 minutes, in detailed routing, once the frozen failure was known. The release run is run 022, at commit 1aa4a24.
