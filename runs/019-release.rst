019: Release run, both revisions from a clean clone
===================================================

A fresh clone of commit c50e344 with an empty build folder ran ``make signoff SIGNOFF_FLAGS="--record --release" SIGNOFF_JOBS=7``, 8 threads a flow. After the base floorplan, the base and the shrunk revision built side by side, each with its own checks, views and sign-off (build/signoff_REVISION.log).

How the sign-off of the base was run
------------------------------------

The whole base flow, the three ECO rounds, the project's checks, the views and their read-back ran under that one ``make signoff``, and every one passed. Its ``signoff run`` then stopped at once:

.. code-block:: none

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So the sign-off of the same build folder ran by hand in two more commands. The first, ``signoff run signoff/wagtail.toml --record --only`` with every check but ``drc`` and ``lvs``, wrote runs/signoff.csv (27 passed). The second, ``signoff run signoff/wagtail.toml --release``, ran every check against that record. The Makefile now does the same in ``make signoff SIGNOFF_RECORD=1 SIGNOFF_FLAGS=--release`` (commit after c50e344). That fix has not itself run end to end.

.. code-block:: none

   PASS  slack        39 of 39 items passed, 96 s
   PASS  clocks       13 of 13 items passed, 154 s
   PASS  ir           2 of 2 items passed, 389 s
   PASS  drc          3 of 3 items passed, 474 s
   PASS  lvs          11 of 11 items passed, 481 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS wagtail: 30 passed; not applicable: frozen, rebuilt, levels, faults

Base revision
-------------

Stage times (peak memory): synthesis 41 s, floorplan 41 s, placement 145 s, scan 82 s, tree 158 s, global route with repair 82 s, detailed route 922 s (4.8 GB), ECO rounds 528, 507 and 315 s (5.4 GB at most), four extractions of about 60 s, GDS 8 s, views 73 s.

Global route, after repair:

.. code-block:: none

   Metal2          186281         92440           49.62%             0 /  0 /  0
   Metal3          329011        158335           48.12%             0 /  0 /  0
   Metal4          461002         69724           15.12%             0 /  0 /  0
   Metal5          564093         74104           13.14%             0 /  0 /  0
   Total          1540387        394603           25.62%             0 /  0 /  0
   setup: worst slack -0.020 ns   hold: worst slack 0.042 ns

ECO round 1 put buffers beside the three clock pins over 100 ps (``delay_data[13]`` 122 ps, ``first_read_address[7]`` 228 ps, ``u_pulse_store.captured[156]`` 130 ps), and split ``clkbuf_0_clk_axi_regs``. The flow's extraction read +0.089 ns after round 1, and +0.132 ns of setup and +0.057 ns of hold after rounds 2 and 3.

Sign-off's worst paths:

.. code-block:: none

   setup, slow   +0.132  u_combiner_out.bank_fetch[12] -> u_align_buffer.second_read_address_q[5]
   setup, fast   +1.760  bf_valid (port) -> bf_ready
   hold, fast    +0.057  u_pulse_store.u_store_l0_even.write_data[15] -> u_store_l0_odd.u_macro
   hold, slow    +0.147  the same path

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 016
     - Run 019
   * - Setup, func, slow / typical / fast
     - +0.154 / +1.271 / +1.760 ns
     - +0.132 / +1.271 / +1.760 ns
   * - Hold, fast / typical / slow
     - +0.048 / +0.078 / +0.147 ns
     - +0.057 / +0.078 / +0.147 ns
   * - Clock-pin slew at typical
     - 185.6 ps on one pin (fail)
     - 57 ps at most (pass)
   * - Standard-cell area, utilization
     - 918,467 um2, 47.8%
     - 918,564 um2, 47.8%
   * - Power (workload), IR drop
     - 69.1 mW, 0.104%
     - 69.2 mW, 0.104% (1.24 mV)
   * - Insertion delay, latest
     - 1.936 ns
     - 1.936 ns
   * - Mutants, all / control
     - 25 of 30 / 18 of 20
     - 26 of 30 / 18 of 20
   * - Verdict
     - SIGNOFF FAIL (clocks), mutants open
     - SIGNOFF PASS, with ``--release``

The project's checks in the make run: shift through all eight chains (864 and 865 flops, 4 lockups) and the reset check on the final netlist, insertion delay at every corner and mode on the ECO stage's SPEF (1.936 ns at most, clock-pin slew 82 ps at slow), the floorplan check on the routed database (47.8% against 48 +/- 0.5%, every channel register in its channel), the GDS check, and the views with their read-back (LEF, three Liberty models with 213 arcs each), each with its negative cases.

Shrunk revision
---------------

The shrunk revision placed at 54.5% after the tree, and global route converged in 18 rounds with the lighter adjustments of run 018 (-1.923 ns before repair, -1.753 ns and -0.270 ns of hold after it). Detailed routing took 1,336 s plus a 378 s antenna round and ended with no router or antenna violation.

Extracted as routed, setup read -3.503 ns, all of it on three endpoints, ``u_align_buffer.second_write_data[7]``, ``[2]`` and ``[4]``. The placer put their last gate, ``_128525_`` (``sg13g2_o21ai_1``), in the north channel above ``u_align_second`` at (1,756, 1,017) um, and the registers below the macro at (1,555, 798) um, so the net runs 0.54 pF round it with 8 ns of slew. ECO round 1 resized the rest of the path and added buffers beside two clock pins (``held_sample[53]`` at 723 ps), but did not buffer that net and left -1.773 ns. Its reroute of 1,680 nets took the detailed router past 30 minutes.

flow/compare_pins.tcl, run by hand on the routed database against the base's final one, passed: 160 pins in place and the 27 ``dp_`` pins 120.96 um lower.

The release was declared while the shrunk revision's ECO was still running, so its later rounds, its checks, views and sign-off have no result here. The shrunk revision is not signed off, and signoff/pending lists its setup.
