018: The shrunk revision up to global route
===========================================

The shrunk revision's first build ran under make from the base's netlist and floorplan pins of run 016 (build/wagtail_shrink, 8 threads). Its floorplan lowers the north edge by 120.96 um (core 2,045.28 x 1,224.72 um, die 2,105.76 x 1,285.20 um), and all 187 signal pins matched the base's under the plan's rule. Placement and scan went as in the base: 51.3% placed, 52.0% stitched, all 636 channel registers in their channels. The tree read -0.119 ns of setup and +0.013 ns of hold.

Global route then took six minutes and failed in its repair:

.. code-block:: none

   [INFO GRT-0101] Running extra iterations to remove overflow.   (60 rounds, base: 11)
   global route overflow: 0
   setup: worst slack -2.137 ns, total negative slack -70.186 ns
   hold: worst slack -1.719 ns, total negative slack -386.175 ns
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The worst setup path launched from ``u_pulse_store.captured[159]`` with 3.49 ns of clock latency against 1.64 ns at its capture register. Expanded, the clock path spent 1.49 ns on ``clknet_3_4_1_clk_regs``: its driver stands in the 85 um channel above ``u_align_second`` and its four loads in the band below it, and the router took the net 3.6 mm round the macro. The base has such nets too, but shorter.

A first global route without extra rounds showed where the overflow lies (5 s on the tree database). It is vertical, over the two-port macros, where every north-south net must go round: the captured registers of the single-port channels above and below them, the first pulse's ``delay_data``, the align buffers' write data, clock and scan nets. The shrunk die has the same crossings as the base in 121 um less height.

.. list-table::
   :header-rows: 1

   * - Trial (tree database, global route only)
     - Overflow before rounds
     - Rounds, overflow left
     - Setup / hold at global route
   * - Base, run 016
     - 5,214
     - 11, 0
     - -0.710 / -0.171 ns
   * - Shrunk, band fence at 0.69, base adjustments
     - 7,154
     - 60, 0
     - -2.137 / -1.719 ns
   * - Shrunk, band fence at 0.6
     - 10,491
     - 60, 1,708
     - -4.37 / -0.94 ns
   * - Shrunk, 0.6 with a 60 um corridor east of the two-port macros
     - 12,480
     - 60, 2,901
     - -5.82 / -0.61 ns
   * - Shrunk, 0.69, clock nets on Metal4 and Metal5 only
     - 
     - 93, 0
     - -2.42 / -0.85 ns
   * - Shrunk, 0.69, adjustments Metal2 0.5, Metal3 0.35, 0.1 above
     - 6,866 (at 0.5, 0.4, 0.15)
     - 19, 0
     - -1.92 / -0.45 ns

The fence at 0.69 (plan review finding DR-39) stays, since both trials at 0.6 were worse. With the lighter adjustments the router keeps its detours short: the worst path is a long data net (``_128364_``, 0.388 pF) that repair buffers, and its launch and capture clocks differ by 0.2 ns. The shrunk revision therefore routes with Metal2 at 0.5, Metal3 at 0.35 and Metal4 and Metal5 at 0.1 (flow/wagtail_shrink/setup.tcl, commit cbcff6d). Detailed routing may take longer with less headroom on Metal2.

The trials ran outside make with flow/lib/design.tcl's ``FLOW_TRIAL_SETTINGS``, on placements made by the same stage scripts, 4 threads each.
