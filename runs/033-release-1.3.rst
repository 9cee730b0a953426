Run 033: release 1.3's release run, in which the base missed hold at one SRAM input
=================================================================================

Run 033 was ``make signoff SIGNOFF_RECORD=1 SIGNOFF_FLAGS=--release`` from a clean clone of commit b66da63 with an empty build folder, 8 threads a revision, started at 10:51 on 2026-12-27. It built both revisions from release 1.3's RTL to the GDS, ran every own step of each revision, and then the recording sign-off of each. Run 032's clone was still routing until 11:11 and CI ran beside it at low priority, so its stage times are longer than run 028's.

Own steps
---------

Every own step of both revisions passed in this run: the shift and reset checks on the final netlist, the insertion check, the floorplan check on the routed database with its spares and revision 0x03, the GDS check, their negative cases, the layout picture, the views with their read-back checks, and ``check-sdc-reference`` with its failing case. The comparison of the two revisions' pins, which ``make signoff`` runs last, had not run when the session ended. The legalization of run 032's fault put ``u_align_buffer.first_write_data[7]`` at 1,404.0, 480.1 um, inside its channel, and all 636 channel registers of both revisions were in place.

.. list-table::
   :header-rows: 1

   * - Own check
     - Base
     - Shrunk
   * - Utilization (plan's definition)
     - 48.3%
     - 55.4%
   * - Spare islands, revision field
     - 24 islands of 21 cells; 16 tie cells, revision 0x03
     - 18 islands; the same field
   * - Insertion, latest at the slow corner (``clk``, ``clk_axi``)
     - 1.849 ns, 1.780 ns
     - 1.768 ns, 1.820 ns
   * - Hand-off SDC reference registers, largest offset from each corner's mean
     - 2.1 ps (``clk_shift`` at typical)
     - 2.9 ps (``clk_shift`` at typical)

Sign-off
--------

The base's recording sign-off ended ``SIGNOFF FAIL wagtail (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record``. Every other group passed, DRC and LVS with no waiver, with setup +0.172 ns at the slow corner (``func``; +1.436 and +1.893 ns at typical and fast, ``shift`` +3.791 ns), 69.0 mW and 0.105% of IR drop, and mutants 26 of 30 and 18 of 20 in control. The shrunk revision's recording run gave ``SIGNOFF PASS wagtail_shrink: 30 passed; not applicable: rebuilt, levels, faults, record``, with setup +0.160 ns at the slow corner (``func``; +1.239 and +1.774 ns at typical and fast, ``shift`` +3.032 ns), hold +0.0526 ns, 69.1 mW and 0.145% of IR drop. Release 1.2's shrunk revision had +0.013 ns, on the ``bf_valid`` to ``bf_ready`` path that the flow had timed from a reference register 141.5 ps late. The base failed one item in six sessions::

   FAIL  slack        33 of 39 items passed, 641 s
           fail hold/func/slow_1p08V_125C: -0.13926 ns (at least 0), u_pulse_store.u_store_l3_even.write_data[4]$_DFFE_PN0P_/Q to u_pulse_store.u_store_l3_odd.u_macro/A_DIN[4]; 1 of 14300 endpoints miss,
           fail hold/func/typ_1p20V_25C: -0.072603 ns (at least 0), ...
           fail hold/func/fast_1p32V_m40C: -0.029242 ns (at least 0), ...

and the same three in ``shift``. The path is one register, a buffer and the SRAM's data pin, whose hold time is 0.851 ns at the slow corner::

       1.503 ^ u_pulse_store.u_store_l3_even.write_data[4]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
       1.816 ^ .../Q
       1.962 ^ eco_drive_3_021269/X (sg13g2_buf_8)
       1.968 ^ u_pulse_store.u_store_l3_odd.u_macro/A_DIN[4]
       2.107   data required time (A_CLK at 1.207, uncertainty 0.050, hold 0.851)
      -0.139   slack (VIOLATED)

Cause
-----

Round 2's reroute left the register's net over a limit, so round 3 put the ``sg13g2_buf_8`` beside it (``driver buffer eco_drive_3_0 on u_pulse_store.u_store_l3_even.write_data\[4\]``) and then ran its hold repair, which found no violation (``hold: worst slack 0.055 ns``). The buffer's new net had no parasitics until it was routed, and the SPEF could not be mixed with estimates, so that repair could not judge the path. The flow's own final extraction showed the miss (``worst slack min -0.14``), but no round followed it.

Fix and trial
-------------

The ECO stage gains a fourth round, which repairs hold alone on the third round's routed and extracted layout (flow/lib/eco.tcl, Makefile). It was tried on a copy of run 033's base: the final database as the third round's output, its final SPEF as the fourth round's parasitics. The round found the one endpoint, inserted one hold buffer, rerouted six nets with no router or antenna violation, and the flow's extraction then read setup +0.17 ns and hold +0.05 ns. Sign-off on the copy (``signoff run signoff/wagtail.toml --only slack,electrical,parasitics,corners -D build=...``) passed all four groups::

   PASS  electrical   19 of 19 items passed, 168 s
   PASS  slack        39 of 39 items passed, 170 s
   figures: period_ns=8.333 setup_slack_ns=0.17178 hold_slack_ns=0.054833

On the same copy, with its GDS written by flow/lib/gds.py, ``--only routing,antenna,lvs,drc`` passed ``antenna`` (1 of 1), ``routing`` (6 of 6) and ``lvs`` (11 of 11). Its DRC had not ended when this record was written. The rest of sign-off was not run on the copy, and no clean release run has been made with the fourth round.

Not done
--------

Both ``--release`` runs were stopped at 14:20, before they ended, since they could not finish within the session, so they gave no verdict. The base's would have failed on the same hold miss. The recording runs rewrote runs/signoff.csv in run 033's clone, and neither that record nor this run's views are committed, since release 1.3 is not signed off. Release 1.3 is not signed off, and signoff/pending lists the base's hold miss.
