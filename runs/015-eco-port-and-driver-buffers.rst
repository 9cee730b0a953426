015: Port buffers, driver buffers and a hold round in the ECO
=============================================================

The same routed database as run 014 (its placement, tree and routes), with the ECO stage reworked: round 2 now also buffers the two kinds of net that run 014 left failing, and a third round repairs hold. The rounds ran by hand with the stage's commands in build/eco15/ while run 014's sign-off read build/wagtail/, and the results were then copied there for ``make signoff SIGNOFF_FLAGS=--record``. Threads were pinned at 8.

Round 1 is run 014's, with the same figures (-0.510 ns after its reroute). Round 2 printed:

.. code-block:: none

   port buffer on scan_in[5]
   port buffer on scan_in[6]
   driver buffer eco_drive_0 on _044838_
   driver buffer eco_drive_1 on net19031
   driver buffer eco_drive_2 on u_pulse_store.u_store_l1_even.write_data\[27\]
   driver buffer eco_drive_3 on net20679
   driver buffer eco_drive_4 on u_pulse_store.u_store_l3_odd.read_data\[24\]
   nets to reroute: 77
   [INFO ANT-0002] Found 0 net violations.

Extracted after it, setup was +0.038 ns and no pin broke a slew or capacitance limit, but the driver buffer on ``write_data[27]`` had made its path into the SRAM faster than the macro's 0.83 ns hold:

.. code-block:: none

   u_pulse_store.u_store_l1_even.write_data[27]$_DFFE_PN0P_/Q   1.934
   eco_drive_220697/X (sg13g2_buf_8)                              2.088
   u_pulse_store.u_store_l1_even.u_macro/A_DIN[27]                2.101
   library hold time 0.830, clock at 1.318                       -0.047 slack (VIOLATED)

Round 3 repairs hold only, on a fresh extraction.

Once, round 2 stopped without a message right after ``check_power_grid`` had passed VDD, and wrote nothing. The same command then ran through. The cause was not found.

Round 3 inserted one hold buffer and rerouted two nets. Extracted after it, setup was +0.039 ns and hold +0.050 ns, with no slew, capacitance or fanout violation and no antenna violation.

``make signoff SIGNOFF_FLAGS=--record`` (14 cores, 36 minutes for the sign-off itself) then gave:

.. code-block:: none

   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 1727 s
   SIGNOFF OPEN wagtail (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 014
     - Run 015
   * - Setup, func, slow / typical / fast
     - +0.038 ns at slow; the others were not kept
     - +0.039 / +1.289 / +1.769 ns
   * - Hold, worst (fast)
     - +0.047 ns
     - +0.047 ns
   * - Electrical items failing
     - 6 of 19
     - 0
   * - Antenna violations
     - 1
     - 0
   * - Standard-cell area
     - 918,727 um2
     - 918,890 um2
   * - Power (workload, typical) and IR drop
     - 69.6 mW, 0.086%
     - 69.6 mW, 0.086%

The project's own checks in the same ``make signoff`` passed: the shift through all eight chains and the reset check on the final netlist, insertion delay at every corner and mode, the floorplan check on the routed database (45.0% utilization, with the one register outside its channel open in signoff/pending), and the GDS check. The insertion check in that run read the database's own extraction, because the SPEF copied from build/eco15/ was older than the database. Rerun on the SPEF, it gave 1.906 ns at most (slow corner, ``clk``) against 3.0 ns, and clock-pin slews up to 71 ps.
