Run 029: why the flow reads the shrunk revision's bf_ready path 142 ps worse than sign-off
==========================================================================================

Run 028 signed off the shrunk revision with +0.014 ns of setup on its worst path, from ``bf_valid`` to the ``bf_ready`` register, while the flow's own timing of the same database read -0.128 ns (runs/027). The ECO rounds steer by the flow's figure, so they tried to mend a path that sign-off passed and could not tell how thin it really was. This run read both reports of that path on run 028's build of the shrunk revision and rebuilt the flow's report in a session of its own. Nothing was built or changed.

Cause
-----

The data path, the capture clock, uncertainty, derates, parasitics, driver and load agree to 0.1 ps. The difference is the register that the input delay counts from. func.sdc sets every ``core_outside`` input budget with ``-reference_pin`` on the register nearest the mean clock arrival, and it picks that register when the SDC is read. eco.tcl and extract.tcl read the SDC before any SPEF, when the clock wires have no delay, and so picked ``delay_data[31]``. That register hangs behind a clock-pin buffer of ECO round 1 on a 0.237 pF net and arrives 135 ps late once the parasitics are loaded. Sign-off reads its SPEF first and picked ``u_combiner_out.bank_word[3][64]``, which is on the mean.

.. code-block:: none

   sign-off   1.6139 ^ clkbuf_leaf_426_clk_regs/X (sg13g2_buf_8)
              1.6147 ^ u_combiner_out.bank_word[3][64]$_DFFE_PP_/CLK
              7.0147 ^ input external delay
              0.0138   slack (MET)
   flow       1.7559 ^ eco_clock_1_021533/X (sg13g2_buf_8)
              1.7562 ^ delay_data[31]$_DFFE_PN0P_/CLK
              7.1562 ^ input external delay
             -0.1277   slack (VIOLATED)

.. list-table::
   :header-rows: 1

   * - Item
     - Flow
     - Sign-off
     - Difference
   * - Reference register's late arrival, slow corner
     - 1.7562 ns
     - 1.6147 ns
     - 141.5 ps (134.8 ps nominal and 6.7 ps of the 5% derate)
   * - Data path, ``bf_valid`` to D
     - 2.1780 ns
     - 2.1780 ns
     - 0
   * - Capture clock, uncertainty, CRPR, setup time
     - 1.4642, 0.250, 0, 0.3407 ns
     - the same
     - 0

In a scratch session, reading the SPEF before the SDC (or the SDC again after it) picked a register on the mean and gave +0.0139 ns, sign-off's figure to 0.1 ps. The flow's own reports show the reference at 1.674 to 1.827 ns at every routed stage, so the flow has timed the ``core_outside`` port paths pessimistically since routing.

The path itself is logic depth. It holds the input buffer, seven gates and six repair buffers (2.178 ns). ``bf_ready`` depends on this cycle's ``bf_valid`` through ``start_waiting_next`` in rtl/stream_in.sv, the hold of ``bf_ready`` for a combined start, which is decided at the accepting edge.

Fix and what stays open
-----------------------

The fixes change the base layers, so they belong to the next release that rebuilds them. Release 1.2 must build release 1.1's databases exactly (plan.rst, Release 1.2 in metal), and the flow is left as it is.

- flow/lib/eco.tcl and flow/lib/extract.tcl read the parasitics before the SDC, or read the SDC again after them, as sign-off does. mode_sdc.tcl, timing_model.tcl, check_insertion.tcl and the estimates in cts.tcl, global_route.tcl and route.tcl read the SDC the same way and would change with them. The hand-off func.sdc of both revisions names ``delay_data[31]`` too.
- ``bf_ready`` comes from registered state alone, so that the west port's budget no longer meets seven gates of this cycle's input.

Not established: what the wrong reference changed in the ECO rounds' repairs, and what it did to hold at the fast corner. Sign-off's own STA script was not rerun, because its output folder is fixed inside the build; its saved report and the rebuilt one agree to 0.002 ps.
