027: The shrunk revision's recovery and capacitance misses, found and mended on a copy of run 026
=================================================================================================

Run 026 left the shrunk revision with two sign-off misses: recovery at -1.080 ns into 168 of the pulse store's capture registers, and four capture-register outputs over the 300 fF limit (runs/026-release-1.1.rst). This run found the cause of each in run 026's databases, changed flow/lib/eco.tcl (commit 38cd4e0), and ran ECO rounds 2 and 3 and the final extraction again on a copy of run 026's build, for both revisions. Rounds 2 and 3 of the shrunk revision ran at 7 threads, the base's at 8.

Causes
------

Recovery. The path runs from ``u_reset_core.stage_second`` through the scan reset mux and a fan-out tree to the capture registers' ``RESET_B``. Reading the instances in each stage's database:

- ``fanout21538``, an ``sg13g2_buf_1`` with 10 loads, came from round 1's ``repair_design``.
- Round 2 runs ``repair_design`` with ``sg13g2_buf_1`` and ``sg13g2_buf_2`` barred, so that its buffers drive the wires that it cannot see. It split ``fanout21538``'s net with ``fanout21546``, an ``sg13g2_dlygate4sd3_1``: the resizer takes delay cells for buffers too. Run 026's shrunk revision ended with two such delay cells named ``fanout*``; the base had none.
- Round 2's own report timed the delay cell at 0.020 pF and 1.118 ns, on a net that was not yet routed (recovery +0.356 ns). After the reroute, round 3's extraction gave it 0.255 pF and 2.163 ns, and ``fanout21538`` 0.251 pF and 1.305 ns (-1.080 ns). Round 3 repairs only hold, so nothing mended it.

Capacitance. ``report_check_types`` on run 026's round 2 database with round 3's extraction lists ``u_pulse_store.captured[151]$_DFF_PN0_/Q`` at 0.37 pF, and ``captured[140]``, ``[152]`` and ``[154]`` over 0.30 pF. Round 3's driver buffers look each reported pin up in the database by the reported name, and the database holds the register's bus brackets escaped (``captured\[151\]$_DFF_PN0_``), so the lookup found nothing and the pin was passed over without a message. Round 2 had passed over the same pins.

Changes (commit 38cd4e0)
------------------------

- Round 2 bars the three delay cells as well as the two small buffers during ``repair_design``, and frees all five again for hold repair.
- The driver buffers find a pin under its escaped name too, and the stage stops with ``FLOW FAIL: no database pin for ...`` on a reported pin that matches nothing either way. On run 026's round 2 database the lookup found ``captured[151]``'s ``Q``, a plain gate pin and an SRAM pin, and it stopped on the made-up name ``no_such[1]$_DFF_PN0_/Q``, as it must.
- signoff/pending loses the shrunk revision's two rows.

Results on the copy of run 026's build
--------------------------------------

Shrunk revision:

- Round 2 put driver buffers on ``captured[151]``, ``[153]``, ``[140]``, ``[152]``, ``[154]`` and ``[155]`` among 19 nets, and ``fanout21546`` is now an ``sg13g2_buf_4``. No ``fanout*`` delay cell is left. 412 nets were rerouted in round 2 and 25 in round 3, with no router or antenna violation at the end.
- The flow's final extraction: recovery +0.374 ns at ``captured[178]`` (run 026: -1.080 ns). The worst path by the flow's own port timing is ``bf_valid`` to ``bf_ready`` at -0.128 ns (run 026: -0.124 ns), which sign-off, whose input budget follows the tree, times at +0.014 ns.
- Cell area 926,402 um2, 55.3% of the core less the macros.
- ``signoff run signoff/wagtail_shrink.toml --only slack,electrical`` on this build: every timing and electrical item passed. Each check failed only its ``pending/*`` item, because the pending rows were still in the file ("nothing fails under the pending row ...: remove the row"). Setup +0.014 ns at slow (``bf_valid`` to ``bf_ready``; run 026 +0.019 ns), +1.043 ns at typical and +1.623 ns at fast in ``func``; ``shift`` +0.878 ns at slow (recovery from ``rst_n``); hold +0.046 ns at worst.

Base: round 2 made the same stage buffers and driver buffers as in run 026, and the final DEF and netlist are byte for byte run 026's, as is the slow SPEF but for its date line. The base's committed views from run 026 therefore stand.

The sign-off margin of the shrunk revision's worst setup path, +0.014 ns, is on a port path that run 026 already had at +0.019 ns: the change did not cause it, and the ECO rounds do not mend it, because the flow's port timing reads it at -0.128 ns and sizing alone cannot recover that. This run is a trial on a copy: the release is run 028, a clean build at 38cd4e0.
