028: Release run of release 1.1 at 38cd4e0
==========================================

One ``make signoff SIGNOFF_RECORD=1 SIGNOFF_FLAGS=--release`` from a clean clone of commit 38cd4e0 with an empty build folder, 8 threads a revision, on 2026-12-26 from 10:36 to 13:04 (147 minutes). It built both revisions from the RTL to the GDS, ran every own check with its negative cases, built and read back the views, and ran a recording sign-off and then a ``--release`` sign-off of each. Commit 38cd4e0 is run 026's commit a21fa02 plus the second ECO round's fix of run 027 and the records in between; nothing before the ECO stage changed.

Verdicts
--------

- Base, recording run: ``SIGNOFF PASS wagtail: 30 passed; not applicable: frozen, levels, faults, record``.
- Base, ``--release``: ``SIGNOFF PASS wagtail: 31 passed; not applicable: frozen, levels, faults``. Its four ``[[rebuilt]]`` rows, for the views committed from run 026, passed.
- Shrunk revision, recording run: ``SIGNOFF PASS wagtail_shrink: 30 passed; not applicable: rebuilt, levels, faults, record``.
- Shrunk revision, ``--release``: ``SIGNOFF PASS wagtail_shrink: 31 passed; not applicable: rebuilt, levels, faults``.
- Pins: ``CHECK PINS PASS``, 187 signal pins compared, 160 in place, 27 ``dp_`` pins 120.960 um lower, and compare_pins fails on a copy with ``bf_valid`` moved, as it must.

The recording runs wrote runs/signoff.csv, which is committed from this run.

After the run, the shrunk revision's LEF, Liberty models and placement digest were copied into views/wagtail_shrink/ (``make views-commit`` with this run's build folders), with four ``[[rebuilt]]`` rows in signoff/wagtail_shrink.toml. ``signoff run signoff/wagtail_shrink.toml --only rebuilt`` on this run's build passed 4 of 4. The base's files from this run are byte for byte those committed from run 026.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Shrunk
   * - Setup, slow / typical / fast (``func``)
     - +0.172 / +1.270 / +1.747 ns
     - +0.014 / +1.043 / +1.623 ns (``bf_valid`` to ``bf_ready`` at each)
   * - Recovery, slow (``func``)
     - +2.876 ns
     - +0.374 ns (run 026: -1.080 ns)
   * - ``shift``, slow
     - +3.257 ns (recovery)
     - +0.878 ns (recovery; run 026: -0.576 ns)
   * - Hold, worst
     - +0.050 ns (fast)
     - +0.046 ns (fast)
   * - Utilization (plan's definition, spares counted)
     - 48.3% (928,742 um2, 24 islands, 5,399.7 um2)
     - 55.3% (926,402 um2, 18 islands, 4,049.7 um2)
   * - Power, IR drop
     - 69.1 mW, 0.114% (1.36 mV)
     - 69.0 mW, 0.093% (1.12 mV)
   * - Insertion delay, latest at slow (``clk``)
     - 1.972 ns
     - 1.789 ns
   * - Mutants
     - 26 of 30, control 18 of 20
     - the same

Sign-off's figures are from the recording runs' reports (build/signoff/REVISION_record/report.json), which the ``--release`` runs matched, their ``record`` check passing 20 of 20. Utilization, islands and insertion delay are the project's checks in the same run (check_floorplan on the routed databases, ``make check-insertion``).

The base
--------

The base's final DEF, netlist, views and layout picture are those of run 026: with the second ECO round's new bars and pin lookup, the base's rounds made the same buffers as in run 026 (runs/027). Its worst setup path is still ``issue_row[0]`` to ``u_combiner_out.u_interpolator.tap_sample[4][6]``.

The shrunk revision
-------------------

Every stage up to the ECO matched run 026 (the same placement, tree and global-route reports), and the ECO rounds and final database matched run 027's trial on a copy of run 026, whose rounds 2 and 3 ran at 7 threads: the final DEF and netlist are byte for byte the same. The worst setup path, ``bf_valid`` to ``bf_ready``, keeps +0.014 ns at sign-off, as in run 027 (run 026: +0.019 ns). Run 027 explains why the ECO rounds do not recover it.

Stage times at 8 threads (base / shrunk): detailed route 21 / 26 minutes, ECO round 1 17 / 14, round 2 30 / 14, round 3 6 / 13.

.. image:: 028-layout-shrink.png
   :width: 480
   :alt: Routed layout of wagtail_shrink, run 028

The base's picture is runs/026-layout.png, which this run drew again byte for byte.
