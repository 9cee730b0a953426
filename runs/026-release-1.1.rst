026: Release run of release 1.1 at a21fa02
=========================================

One ``make signoff SIGNOFF_RECORD=1 SIGNOFF_FLAGS=--release`` from a clean clone of commit a21fa02 with an empty build folder, 8 threads a revision. It built both revisions with their spare islands and the revision field from the RTL to the GDS, ran every own check, built the views, and ran a recording sign-off and then a ``--release`` sign-off of each.

Base
----

The base reproduced run 025's development build exactly: the same placement report, the same final area (928,742.4 um2) and slack. Its recording run gave ``SIGNOFF PASS wagtail: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`` and wrote runs/signoff.csv, and the ``--release`` run gave ``SIGNOFF PASS wagtail: 30 passed; not applicable: frozen, rebuilt, levels, faults``. Every own check passed: the shift through all eight chains and the reset check on the final netlist, the insertion check, the floorplan check with the islands and the revision field, the GDS check, the views and their read-back, and every negative case.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 023)
     - This run
   * - Setup, slow / typical / fast (``func``)
     - +0.132 / +1.271 / +1.760 ns
     - +0.172 / +1.270 / +1.747 ns, ``shift`` +3.257 ns
   * - Hold, worst
     - +0.057 ns
     - +0.050 ns
   * - Utilization (plan's definition)
     - 47.8% (918,564 um2)
     - 48.3% (928,742 um2), of which 24 islands take 5,399.7 um2
   * - Power, IR drop
     - 69.2 mW, 0.104%
     - 69.1 mW, 0.114% (1.36 mV)
   * - Insertion delay, latest (slow, ``clk``)
     - 1.936 ns
     - 1.972 ns

The worst setup path runs from ``issue_row[0]`` to ``u_combiner_out.u_interpolator.tap_sample[4][6]`` at the flow's extraction (+0.172 ns). Release 1.0's ran from ``u_combiner_out.bank_fetch[12]`` to ``u_align_buffer.second_read_address_q[5]`` (+0.132 ns). No island lies on either: the islands keep 20 um from the cells of the 100 worst paths at the placement estimate, and the placement report listed 20 bins left out for them.

Shrunk revision
---------------

The shrunk revision placed as trial T2 of run 025 (-0.12 ns, 868,493 um2, 18 islands) and routed to 926,157 um2 (55.3%, inside the band). Its timing did not close.

.. list-table::
   :header-rows: 1

   * - Stage (flow's figures)
     - Release 1.0 (runs 022 and 023)
     - This run
   * - Placed
     - +0.01 ns
     - -0.12 ns
   * - Tree
     - +0.13 ns
     - -0.18 ns
   * - Global route after repair
     - -0.09 ns
     - -0.29 ns, ``bf_valid`` to ``bf_ready``
   * - ECO, extracted after round 1
     - +0.096 ns
     - -0.414 ns
   * - ECO, extracted after round 2
     - +0.056 ns
     - -1.080 ns, TNS -59.26 ns, on recovery checks
   * - Final
     - +0.061 ns at sign-off, 54.9%
     - -1.080 ns, 55.3%

After round 2's repairs, before its reroute, the worst path was the input path from ``bf_valid`` to the ``bf_ready`` register at -0.248 ns: the port's budget counts from the tree's mean arrival (1.763 ns at the slow corner), and the tree clocks ``bf_ready`` at 1.470 ns, 0.29 ns early. Extracted as routed, that path passes at sign-off. What round 2's reroute left instead is the recovery checks from ``u_reset_core.stage_second`` to the pulse store's capture registers, at -1.080 ns, through a reset fan-out in which an ``sg13g2_buf_1`` drives 0.251 pF with 1.58 ns of slew and an ``sg13g2_dlygate4sd3_1`` drives ten loads and 0.255 pF in 2.16 ns.

.. code-block:: none

     6    0.158    0.991    0.889    2.902 ^ _137239_/X (sg13g2_mux2_1)
     4    0.284    0.229    0.511    3.414 ^ place18931/X (sg13g2_buf_8)
     3    0.251    1.582    1.305    4.719 ^ fanout21538/X (sg13g2_buf_1)
    10    0.255    1.610    2.163    6.881 ^ fanout21546/X (sg13g2_dlygate4sd3_1)
                                    -1.080   slack (VIOLATED)

A trial that padded each early input capture register's clock pin in the tree stage up to the mean arrival padded only ``u_stream_in.capture_data[5]`` (-0.115 ns), because ``bf_ready`` was not early when the tree was built, and its global route read -0.34 ns on a correlator path. It was stopped, and the change was not kept. 

Sign-off's recording run of the shrunk revision confirmed both faults in its own terms and found a third, four capture registers whose output nets exceed the capacitance limit:

.. code-block:: none

   FAIL  electrical   15 of 19 items passed, 113 s
           fail capacitance/func/slow_1p08V_125C: 4 pins over; worst u_pulse_store.captured[151]$_DFF_PN0_/Q 367.6 fF (at most 300), u_pulse_store.captured[140]$_DFF_PN0_/Q 360.3 fF (at most 300)
   FAIL  slack        37 of 39 items passed, 120 s
           fail recovery/func/slow_1p08V_125C: -1.0798 ns (at least 0), u_reset_core.stage_second$_DFF_P_/Q to u_pulse_store.captured[178]$_DFF_PN0_/RESET_B; 168 of 4807 endpoints miss, by 59.03 ns in all
           fail recovery/shift/slow_1p08V_125C: -0.57553 ns (at least 0), rst_n to u_pulse_store.captured[184]$_DFF_PN0_/RESET_B; 48 of 4807 endpoints miss, by 13.56 ns in all
   SIGNOFF FAIL wagtail_shrink (not signed off): 28 passed; failed: slack, electrical; not applicable: rebuilt, levels, faults, record

Setup on data paths passed, so the ``bf_valid`` path closed once extracted as routed. Hold was +0.046 ns, power 69.0 mW and the static drop 0.092%. DRC, LVS, equivalence with the base's netlist, the frozen pins and every other check passed. signoff/pending now lists the two open items.

Not done
--------

Release 1.1 is not declared, since the shrunk revision is not signed off. The shrunk revision's reset fan-out into the pulse store and the capture registers' output loads are the next work. Its ``--release`` run gave ``SIGNOFF FAIL wagtail_shrink (not signed off): 29 passed; failed: slack, electrical; not applicable: rebuilt, levels, faults``, with the same misses. The pin comparison of the two revisions passed (160 pins in place, 27 ``dp_`` pins 120.96 um lower), and make exited with an error for the shrunk revision's sign-off.
