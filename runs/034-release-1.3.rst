Run 034: release 1.3's release run
==================================

Run 034 was one ``make signoff SIGNOFF_RECORD=1 SIGNOFF_FLAGS=--release`` from a clean clone of commit 40f5e8a with an empty build folder, 8 threads a revision, started at 15:32 on 2026-12-27. It built both revisions from release 1.3's RTL to the GDS, ran every own step of each revision with its negative cases, built and read back the views, and ran a recording sign-off and then a ``--release`` sign-off of each. Commit 40f5e8a is run 033's commit b66da63 with the fourth ECO round. Every stage up to detailed routing gave a database byte for byte run 033's, in both revisions.

Verdicts
--------

- Base, recording run: ``SIGNOFF PASS wagtail: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.
- Shrunk revision, recording run: ``SIGNOFF PASS wagtail_shrink: 30 passed; not applicable: rebuilt, levels, faults, record``.
- Base, ``--release``: ``SIGNOFF PASS wagtail: 30 passed; not applicable: frozen, rebuilt, levels, faults``.
- Shrunk revision, ``--release``: ``SIGNOFF PASS wagtail_shrink: 31 passed; not applicable: rebuilt, levels, faults``.

The recording runs wrote runs/signoff.csv, which is committed from this run. Every own step of both revisions passed: ``check-scan-final``, ``check-insertion``, ``check-final`` and its negative cases, the layout picture, ``views``, ``check-views`` and its negative cases, and ``check-sdc-reference`` and its negative case. The comparison of the two revisions' pins, which ``make signoff`` runs last, gave ``CHECK PINS PASS`` (187 signal pins compared, 160 in place, 27 ``dp_`` pins 120.96 um lower), and its negative case failed as it must. The make ended at 19:40, 247 minutes after the start, with no failed step.

Fourth ECO round
----------------

In the base the fourth round found the endpoint that run 033 missed, inserted one hold buffer and rerouted six nets. Its final DEF is byte for byte that of run 033's trial on a copy. In the shrunk revision the round found no hold violation and rerouted no net. Its detailed route cleared 23 markers of the router's own check in existing wiring, with no cell moved, and the flow's extraction read the same slack as in run 033::

   base     6_eco_4: Found 1 endpoints with hold violations.  nets to reroute: 6
            6_final_extract: setup: worst slack 0.172 ns  hold: worst slack 0.055 ns
   shrunk   6_eco_4: No hold violations found.  nets to reroute: 0
            6_final_extract: setup: worst slack 0.160 ns  hold: worst slack 0.053 ns

The base's worst hold at the slow corner is now +0.125 ns, on ``u_align_buffer.first_write_data[26]`` to ``A_DIN[26]`` of ``u_align_first``. Its worst hold at any corner is +0.0548 ns at the fast corner.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, run 033
     - Base, run 034
     - Shrunk, run 033
     - Shrunk, run 034
   * - Sign-off ``slack``
     - 33 of 39 (hold -0.139 ns)
     - 39 of 39
     - 39 of 39
     - 39 of 39
   * - Setup at slow, typical and fast (``func``)
     - +0.172, +1.436, +1.893 ns
     - +0.172, +1.436, +1.893 ns
     - +0.160, +1.239, +1.774 ns
     - +0.160, +1.239, +1.774 ns
   * - Hold at worst
     - -0.139 ns
     - +0.0548 ns
     - +0.0526 ns
     - +0.0527 ns
   * - Workload power, IR drop
     - 69.0 mW, 0.105%
     - 69.0 mW, 0.105%
     - 69.1 mW, 0.145%
     - 69.1 mW, 0.145%
   * - Standard-cell area, utilization
     - 48.3%
     - 929,241 um2, 48.3%
     - 55.4%
     - 927,021 um2, 55.4%
   * - Insertion, latest at slow (``clk``)
     - 1.849 ns
     - 1.849 ns
     - 1.768 ns
     - 1.768 ns
   * - Hand-off SDC reference registers, largest offset
     - 2.1 ps
     - 2.1 ps
     - 2.9 ps
     - 2.9 ps

Sign-off's figures are from the recording runs' reports (build/signoff/REVISION_record/report.json). Utilization, islands, SDC reference registers and insertion delay are the project's checks in the same run. Coverage was 99.6% of lines and 99.2% of branches, and mutants 26 of 30 and 18 of 20 in control, with the same six survivors as in run 033 (doc/design_review.rst, R8-7). Stage times at 8 threads (base / shrunk): detailed route 39 / 46 minutes, ECO rounds 1 to 4 21 / 25, 24 / 24, 12 / 11 and 10 / 11.

After the run, ``make views-commit`` copied both revisions' views into views/, and ``signoff run signoff/REVISION.toml --only rebuilt`` with the new ``[[rebuilt]]`` rows passed 4 of 4 in each revision on this run's build. The pin, spare and insertion tables of doc/ and the layout pictures (runs/034-layout.png, runs/034-layout-shrink.png) were generated from this run's build, in the release clone while its ``--release`` runs went on. They wrote only doc/ and views/ there, which no sign-off input of this run reads, since signoff/REVISION.toml at 40f5e8a has no ``[[rebuilt]]`` rows.

Not checked
-----------

No test patterns were generated from the new netlist, so the fault coverage of release 1.3 is unmeasured.
