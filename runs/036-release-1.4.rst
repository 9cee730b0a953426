Run 036: release 1.4's release build, with the ECO limits round
===============================================================

Run 036 was ``make signoff SIGNOFF_RECORD=1 SIGNOFF_FLAGS=--release`` in run 035's clone and build, pulled to commit 0062150, 8 threads a revision, started at 08:18 on 2026-12-28. Commit 0062150 adds the ECO limits round (flow/lib/eco_limits.tcl) and makes rounds 1 to 4 end in 6_eco_4.odb. Rounds 1 to 4 and their inputs are e5bc327's, so before the make each revision's round-4 database, which run 035 had written as 6_final.odb, was copied to 6_eco_4.odb (same sha256: 133e11a0... in the base, e25e0b66... in the shrunk revision). The make then reran every stage from the limits round's extraction on, in both revisions, and no stage before it. CI ran beside it at low priority from 08:19 and passed (``make ci passed in 2621 s``, ``ci: 16 passed, 0 failed``).

Limits round
------------

::

   base     no net breaks a slew or capacitance limit; driver buffers 0
   shrunk   over a limit: u_pulse_store.u_store_l3_even.u_macro/A_DOUT[13]
            driver buffer eco_drive_5_0 on u_pulse_store.u_store_l3_even.read_data[13]
            driver buffers 1, macro pin diodes 1, rerouted nets 5, router violations 0, antenna violations 0

The base's final database is byte for byte run 035's (sha256 133e11a0de4ed973...), and so is its layout picture. In the shrunk revision the final extraction read setup +0.136 ns and hold +0.052 ns.

Own steps
---------

Every own step of both revisions passed except the utilization of ``check-final``, as in run 035, with every other item of the floorplan check passing (50 in each)::

   base     FAIL utilization 48.6 % of 1922000 um2, wanted 48 +/- 0.5 %
   shrunk   FAIL utilization 55.7 % of 1674603 um2, wanted 55 +/- 0.5 %

The routed standard-cell areas are 933,570 um2 (48.573%) and 932,144 um2 (55.664%). ``check-final`` stops at the floorplan check, so its GDS check did not run in the make; ``klayout -zz -r flow/check_gds.py`` on each GDS of this run, after the make, gave ``CHECK GDS PASS`` (no TopMetal2 shape). ``check-antenna-strict`` found no marker in either GDS::

   base     PASS antenna_strict: 0 items over the rule, 0 Ant.b items at most 220
   shrunk   PASS antenna_strict: 0 items over the rule, 0 Ant.b items at most 220

The comparison of the two revisions' pins, which ``make signoff`` runs last, gave ``CHECK PINS PASS`` (187 signal pins compared, 160 in place, 27 ``dp_`` pins 120.96 um lower), and its negative case failed as it must. The make ended at 09:57 with status 2, from the two utilization misses alone.

Sign-off
--------

- Base, recording run: ``SIGNOFF PASS wagtail: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``.
- Shrunk revision, recording run: ``SIGNOFF PASS wagtail_shrink: 30 passed; not applicable: rebuilt, levels, faults, record``.
- Base, ``--release``: ``SIGNOFF PASS wagtail: 30 passed; not applicable: frozen, rebuilt, levels, faults``.
- Shrunk revision, ``--release``: ``SIGNOFF PASS wagtail_shrink: 31 passed; not applicable: rebuilt, levels, faults``.

The recording runs wrote runs/signoff.csv, which is committed from this run. After the run, ``make views-commit`` copied both revisions' views into views/; the LEFs are byte for byte release 1.3's, and the Liberty models and placement digests are new. ``signoff run signoff/REVISION.toml --only rebuilt`` with the four ``[[rebuilt]]`` rows again passed 4 of 4 in each revision on this run's build. The pin, spare and insertion tables of doc/ were generated from this build; the pin and spare tables are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure (recording runs)
     - Base
     - Shrunk
   * - Setup at slow, typical and fast (``func``); ``shift`` at slow
     - +0.109, +1.440, +1.896 ns; +3.715 ns
     - +0.136, +1.292, +1.803 ns; +2.941 ns
   * - Recovery at slow (``func``)
     - +2.863 ns
     - +2.426 ns
   * - Hold at worst (at slow)
     - +0.0727 ns (+0.152 ns)
     - +0.0525 ns (+0.161 ns)
   * - Workload power, IR drop
     - 69.06 mW, 0.105% (1.26 mV)
     - 69.19 mW, 0.129% (1.55 mV)
   * - Standard-cell area, utilization
     - 933,570 um2, 48.57%
     - 932,144 um2, 55.66%
   * - Insertion, latest at slow (``clk``)
     - 1.885 ns
     - 1.762 ns
   * - Hand-off SDC reference registers, largest offset
     - 2.2 ps
     - 2.4 ps
   * - Antennas: sign-off ``antenna``; strict deck on the GDS
     - 0 nets; 0 markers
     - 0 nets; 0 markers

Coverage was 99.6% of lines and 99.2% of branches, and mutants 26 of 30 and 18 of 20 in control, as in run 034. No test patterns were generated from the new netlists, so their fault coverage is unmeasured.
