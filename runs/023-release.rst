023: Release 1.0
================

``make signoff SIGNOFF_FLAGS=--release`` in run 022's clone and build folder, with the clone pulled from 1aa4a24 to ed46db9 (the third ECO round's driver buffers, and runs/signoff.csv with run 022's recorded figures), at 8 threads for each revision, from 01:38 on 2026-12-26.

Make reran what had changed in content: the ECO stage of both revisions (its script changed), and after it the GDS, every project check, the views and sign-off. Synthesis, floorplans, placement, scan, tree and routing were those of run 022.

Flow
----

.. list-table::
   :header-rows: 1

   * - Extracted
     - Base ``wagtail``
     - Shrunk ``wagtail_shrink``
   * - Before ECO rounds 1, 2 and 3
     - -0.968, +0.089, +0.132 ns
     - -0.421, -0.158, +0.056 ns
   * - Final
     - setup +0.132 ns, hold +0.057 ns
     - setup +0.061 ns, hold +0.051 ns

The shrunk revision's third round buffered the two drivers that run 022 had left over their limits (``eco_drive_3_0`` on ``u_pulse_store.u_store_l3_even.write_data[24]``, ``eco_drive_3_1`` on ``...read_data[10]``). The base's third round found nothing to buffer, and its figures equal runs 019 and 022.

Project checks
--------------

.. code-block:: none

   (wagtail) PASS shift: 8 chains, each walking one and 1986 random bits exactly one chain length later; FAIL lines in the log: 0
   PASS reset_x: every control output known from the reset's third edge on, 408 samples over 34 cycles, 0 unknown
   PASS insertion func  slow clk        6798 pins  late arrival 1.044 to 1.936 ns, mean 1.637, limit 3.000  (SPEF final_slow.spef)
   PASS utilization 47.8 % of 1922000 um2, wanted 48 +/- 0.5 %
   CHECK FLOORPLAN PASS build/wagtail/6_final.odb
   CHECK GDS PASS build/wagtail/6_final.gds
   check_gds fails on a GDS with a TopMetal2 box, as it must
   check_insertion fails on a 0.1 ns limit, as it must
   check_insertion fails on a stale SPEF, as it must
   check_insertion fails on a missing SPEF, as it must
   check_floorplan fails the routed utilization against 55 +/- 0.5 %, as it must
   CHECK VIEWS PASS build/wagtail/views/wagtail.lef
   CHECK VIEWS PASS build/wagtail/views/wagtail_slow.lib
   CHECK VIEWS PASS build/wagtail/views/wagtail_typ.lib
   CHECK VIEWS PASS build/wagtail/views/wagtail_fast.lib
   check_views fails on a LEF without hf_valid, as it must
   check_views fails on a Liberty cut in half, as it must
   (wagtail_shrink) PASS shift: 8 chains, each walking one and 1986 random bits exactly one chain length later; FAIL lines in the log: 0
   PASS reset_x: every control output known from the reset's third edge on, 408 samples over 34 cycles, 0 unknown
   PASS insertion func  slow clk        6798 pins  late arrival 1.112 to 2.056 ns, mean 1.737, limit 3.000  (SPEF final_slow.spef)
   PASS utilization 54.9 % of 1674603 um2, wanted 55 +/- 0.5 %
   CHECK FLOORPLAN PASS build/wagtail_shrink/6_final.odb
   CHECK GDS PASS build/wagtail_shrink/6_final.gds
   check_gds fails on a GDS with a TopMetal2 box, as it must
   check_insertion fails on a 0.1 ns limit, as it must
   check_insertion fails on a stale SPEF, as it must
   check_insertion fails on a missing SPEF, as it must
   check_floorplan fails the routed utilization against 48 +/- 0.5 %, as it must
   CHECK VIEWS PASS build/wagtail_shrink/views/wagtail_shrink.lef
   CHECK VIEWS PASS build/wagtail_shrink/views/wagtail_shrink_slow.lib
   CHECK VIEWS PASS build/wagtail_shrink/views/wagtail_shrink_typ.lib
   CHECK VIEWS PASS build/wagtail_shrink/views/wagtail_shrink_fast.lib
   check_views fails on a LEF without hf_valid, as it must
   check_views fails on a Liberty cut in half, as it must
   PASS pins/outline north edge 120.960 um lower, west, east and south edges as in the base
   PASS pins/all 187 signal pins compared, 160 in place, 27 dp_ pins 120.960 um lower
   CHECK PINS PASS build/wagtail_shrink/6_final.odb against build/wagtail/6_final.odb
   compare_pins fails on a copy of the shrunk revision with bf_valid moved, as it must

Sign-off
--------

.. code-block:: none

   SIGNOFF PASS wagtail: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS wagtail_shrink: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Base ``wagtail``
     - Shrunk ``wagtail_shrink``
   * - Setup, slow / typical / fast (``func``)
     - +0.132 / +1.271 / +1.760 ns
     - +0.061 / +1.164 / +1.688 ns
   * - Setup, ``shift``, slow
     - +3.712 ns
     - +3.208 ns
   * - Hold, worst; fast corner in ``func``
     - +0.057 ns; +0.057 ns
     - +0.051 ns; +0.063 ns
   * - Cell area, utilization by the plan
     - 918,564 um2, 47.8%
     - 919,360 um2, 54.9%
   * - Die area
     - 2,961,035 um2
     - 2,706,323 um2
   * - Workload power, static IR drop
     - 69.2 mW, 0.104% (1.24 mV)
     - 69.2 mW, 0.106% (1.28 mV)
   * - Clock-pin slew (sign-off)
     - 57 ps
     - 66 ps
   * - Insertion, latest at slow (project check)
     - 1.936 ns
     - 2.056 ns

Pictures: runs/023-layout.png (base, the same as run 019's) and runs/023-layout-shrink.png.
