Run 032: release 1.3's first release run, stopped when CI found a register outside its channel
===========================================================================================

Run 032 was ``make signoff SIGNOFF_RECORD=1 SIGNOFF_FLAGS=--release`` from a clean clone of commit 4c15399 with an empty build folder, 8 threads a revision, started at 09:58 on 2026-12-27. It was stopped at 11:11, with the base in detailed routing and the shrunk revision routed, because CI on a clean clone of the same commit had failed a check that the run's own ``check-final`` repeats.

Cause
-----

``make ci`` on the clean clone ended after 1,463 s in the floorplan check of the base's scan database::

   FAIL channels/registers 635 registers at the SRAM pins in their channels, 1 outside {u_align_buffer.first_write_data\[7\]$_DFF_P_ at 1362.2 476.3}
   CHECK FLOORPLAN FAIL (1) build/wagtail/3_scan.odb

The flow is deterministic, and run 032's placement log shows the same register left outside after every legalization (``legalize: 1 registers still outside their channels``), so its ``check-final`` on the routed database would have failed the same item. The shrunk revision had all 636 registers in their channels.

The register drives ``A_DIN[7]`` of ``u_align_first``, whose channel runs from x = 1,372.4 um and y = 448.4 to 523.6 um. Release 1.3's netlist places a little differently from release 1.1's, and the channel's rows near the macro's west end were full for tens of microns. Each round of the flow's legalization moved the register 30 um and eight rows inside and let ``detailed_placement`` settle it on the nearest free site, with every other cell locked, and that site lay outside. A trial on the scan database with the margin growing by 30 um a round gave these sites:

.. list-table::
   :header-rows: 1

   * - Margin
     - Target (um)
     - Nearest free site (um)
     - In the channel
   * - 30 um
     - 1,402.4, 478.6
     - 1,362.2, 476.3
     - no, west of it
   * - 60 um
     - 1,432.4, 482.2
     - 1,426.6, 540.5
     - no, above it
   * - 90 to 180 um
     - 1,462.4 to 1,552.4, 486.0
     - 1,480.3 to 1,490.9, 525.4
     - no, above it
   * - 240 um
     - 1,612.4, 486.0
     - 1,717.4, 521.6
     - just, in the top row

Fix
---

Commit b66da63 keeps the first two rounds and changes the third. It sets each register that is still outside on the free site of its channel, free of fixed cells and of the other channel registers, nearest to the target a margin inside. The channel registers are then locked, and ``detailed_placement`` moves the ordinary cells out of its way. On the CI clone's scan database the register landed at 1,404.0, 480.1 um, inside the channel, and ``check_placement`` passed. Run 033 is the release run at b66da63.

Flow figures
------------

Both revisions were built up to here with release 1.3's RTL and the flow that reads the SDC after the parasitics. The figures are the flow's own at the slow corner (ns).

.. list-table::
   :header-rows: 1

   * - Stage
     - Base setup, hold
     - Shrunk setup, hold
   * - Placed
     - +0.10, -0.70 (before hold repair)
     - 0.00, -0.72 (before hold repair)
   * - Tree
     - +0.10, +0.04
     - +0.07, +0.04
   * - Global route
     - -0.57, -0.07
     - -0.39, -0.08
   * - Global route after repair
     - -0.08, -0.01
     - +0.03, +0.06

Release 1.1's shrunk revision read -0.29 ns after global-route repair (runs/026), on its ``bf_valid`` to ``bf_ready`` path, whose budget then counted from a register picked on unloaded clock wires.

Hand-off SDC on a routed database
---------------------------------

The new view scripts were tried on a copy of this run's routed shrunk database (5_route.odb, before the ECO rounds), extracted with flow/lib/extract.tcl as the final stage extracts. The hand-off func.sdc was written once by release 1.2's flow/lib/mode_sdc.tcl (commit 4bf30d7), which reads the SDC before any SPEF, and once by release 1.3's, which reads the slow and fast SPEF first. flow/check_sdc_reference.tcl then measured each named register against each corner's mean arrival, in a session a corner:

.. list-table::
   :header-rows: 1

   * - Reference register, offset from the mean (ps) at slow, typical, fast
     - Release 1.2's mode_sdc.tcl
     - Release 1.3's mode_sdc.tcl
   * - ``clk``
     - ``u_lag_estimator.half_best[142]``: -20.7, -14.1, -6.1 (FAIL at slow and typical)
     - ``u_lag_estimator.slot[365]``: -0.1, -2.6, -0.2
   * - ``clk_axi``
     - ``axi_arready``: -10.6, -8.7, -8.1 (FAIL at slow)
     - ``u_axi_regs.held_data[11]``: -4.7, -3.0, -1.8
   * - ``clk_shift`` (shift.sdc)
     - not written
     - ``u_lag_estimator.slot[369]``: -0.6, -2.3, +0.7

tests/cases/far_reference.tcl moved the 168 ``clk`` budgets of func.sdc to ``u_pulse_store.u_store_l3_even.write_data[6]``, 162.2 ps from the mean, and the check failed on it at the slow corner, as it must.

Not done
--------

No ECO round, final database, view, own check after placement or sign-off ran in this run. The flow figures above are the only results of its layouts.
