Run 031: release run of release 1.2
===================================

Run 031 is release 1.2's release run: one ``make signoff SIGNOFF_RECORD=1 SIGNOFF_FLAGS=--release`` from a clean clone of commit 3627b4b with an empty build folder, 8 threads a revision, started at 18:00 and ended at 20:41 (161 minutes).

Release 1.1's layouts
---------------------

``check-frozen-sources`` passed (51 files as at commit 38cd4e0), and make built release 1.1's databases of both revisions again. Their final DEF files hash to run 028's (``b36d9344...`` and ``364cb522...``), which the metal stage checked before it started, and their placements matched the committed digests (153,040 and 131,439 instances).

The metal change
----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Base
     - Shrunk
   * - Islands (near, far)
     - FRAMING ``spare_11``, ``spare_12``; ORPHANS ``spare_13``, ``spare_14``
     - FRAMING ``spare_12``, ``spare_10``; ORPHANS ``spare_13``, ``spare_07``
   * - First round: rewired nets, antenna mends, time
     - 82; ``spare_13_diode_0`` on ``eco_orphans_low_all_n``, ``spare_12_diode_0`` on ``counter[23]``; 558 s
     - 82; ``spare_10_diode_0`` on ``counter[18]``, ``spare_07_diode_0`` on ``counter[1]``, ``spare_10_xor2_0/A`` on ``counter[20]``; 579 s
   * - Second round: nets over a limit, routed again with double spacing, time
     - ``net21580`` (``fanout21584/X``); 323 s
     - ``_064064_`` (``_150280_/Y``); 338 s
   * - Grid's special shapes
     - 47,747, unchanged
     - 42,147, unchanged

Checks
------

The recording runs wrote runs/signoff.csv and gave ``SIGNOFF PASS wagtail_eco: 31 passed; not applicable: levels, faults, record`` and ``SIGNOFF PASS wagtail_shrink_eco: 31 passed; not applicable: levels, faults, record``. The ``--release`` runs gave::

   SIGNOFF PASS wagtail_eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS wagtail_shrink_eco: 32 passed; not applicable: levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Shrunk
   * - ``frozen``: cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 94 (goal at most 100)
     - 0, 0, 0, 0; 95
   * - Setup, slow corner (``func``): ``clk``, ``clk_axi``, recovery
     - +0.1719, +0.3810 (``axi_wvalid`` to ``counter[15]``), +2.8755 ns
     - +0.0131 (``bf_valid`` to ``bf_ready``), +0.6119 (``axi_awvalid`` to ``counter[15]``), +0.3681 ns
   * - Setup at typical and fast; ``shift`` at slow
     - +1.2698, +1.7468; +3.2570 ns
     - +1.0423, +1.6228; +0.8765 ns
   * - Hold, worst
     - +0.0504 ns
     - +0.0455 ns
   * - Power, IR drop
     - 69.10 mW, 0.114% (1.36 mV)
     - 69.01 mW, 0.093% (1.12 mV)
   * - Utilization (floorplan check), spares used
     - 48.3%; 30 spare cells
     - 55.3%; 31 spare cells
   * - Mask layers changed (``check-masks``)
     - Metal1 to Metal5, Via1 to Via4
     - the same
   * - Coverage, mutants (release 1.2's RTL)
     - 100% of lines, 99.7% of branches; 26 of 30, control 18 of 20
     - the same

Of the project's own steps, these passed in run 031 itself for both revisions: the insertion check, the layout picture, the views and their read-back with negative cases, the mask comparison (``PASS compare_layers: changed Metal1.drawing (8/0), ..., Metal5.drawing (67/0)``) and its negative case, and the metal stage's refusal of a moved filler and of an edited DEF. The pin comparison of the two changed revisions gave ``CHECK PINS PASS``, and its negative case failed as it must.

Three steps failed at 3627b4b, and so make ended with an error:

- ``check-scan-final`` (both revisions): ``FAIL scan_shift: no build/wagtail_shrink_eco/reports/scan_chains.txt``.
- ``check-final`` (shrunk): ``couldn't open "build/wagtail_shrink_eco/base_pins.txt"``.
- ``check-final-fails`` (both): the stale-SPEF case hashed ``build/REVISION_eco/5_route.odb``, which a metal build does not have.

The metal builds lacked release 1.1's scan chain report and the base's pins, which these checks read, and the stale case named a database that only the flow's stages write. Commit 2a10c37 copies the two files into the metal build and gives the stale case the first metal round's database. The three steps were then run again on run 031's build with 2a10c37's Makefile and passed: the shift simulation through all eight chains and the reset check (0 unknown outputs) in both revisions, ``CHECK FLOORPLAN PASS`` and ``CHECK GDS PASS`` in both (utilization 48.3% and 55.3%, 30 and 31 spares used, revision 0x02), and every negative case of ``check-final-fails``.

One mishap is recorded here. While run 031 was signing off, a first attempt to run those steps from a second clone that shared the build folder saw that clone's newer file dates and started the base's metal stage again. It was stopped within a minute. It had rewritten build/wagtail_eco/1_synth.v, with the same content as run 031's (compared byte for byte, and its date set back), overwritten the base's first-round log (logs/6_metal_1.log) and removed build/wagtail_eco/6_metal_1.odb. The final database, its GDS, SPEF, reports and views are run 031's own, from 19:42 and later. Because the first round's database was gone, the base's rerun of ``check-final-fails`` took release 1.1's database as the stale case's other database (``STALE_DB=build/wagtail/6_final.odb``).

Every figure agrees with run 030's trial: setup, hold, power, IR, the rerouted nets, the net tables and the views. The release run built the committed views again, and their ``[[rebuilt]]`` rows passed. The net tables (doc/metal_nets_*.rst), the insertion table and the layout pictures (runs/031-layout.png, runs/031-layout-shrink.png) were generated from this run's build.

Two checks of the edit itself were run once by hand on a copy of eco/edit.json with the FRAMING clear's pin renamed to ``_999999_/A``: eco/patch_netlist.py stopped with ``PATCH FAIL: no instance _999999_``, and eco/metal.tcl, started on run 031's release 1.1 base database, passed its start checks and stopped with ``FLOW FAIL: no instance _999999_`` before any edit. Neither is part of ``make``.
