025: Spare islands and the revision field, first builds of both revisions
=========================================================================

This run built both revisions with the spare islands and the revision field of release 1.1 in a development folder, from the RTL to the GDS, and ran the base's own checks and sign-off there. It also tried sign-off's logic checks on spares before the flow placed any, and judged the shrunk revision's global placement in five trials. Commits ccfe382 to a21fa02.

Sign-off's logic checks with spares
-----------------------------------

Before the flow placed spares, three islands of the first mix (19 cells each, inputs tied low, outputs open) were added by script to release 1.0's final base database, and sign-off ran ``--only equiv,rtl,structure,gatesim,crossings,power`` on it with release 1.0's synthesized netlist, which holds no spares:

.. code-block:: none

   PASS  structure    7 of 7 items passed, 16 s
   PASS  equiv        6 of 6 items passed, 22 s
   PASS  crossings    4 of 4 items passed, 34 s
   PASS  rtl          6 of 6 items passed, 103 s
   PASS  gatesim      24 of 24 items passed, 147 s
   PASS  power        3 of 3 items passed, 170 s

So the spares need no entry in either configuration, and they can enter after placement rather than at synthesis. The first try failed in yosys, because each tie net had the name of its tie cell (``Cannot add cell `\spare_00_tie_0' because a signal with the same name was already created``), and the tie nets are now ``spare_NN_low_N``. A second finding was that ``global_connect`` passes over dont_touch cells, so the flow connects the spares' supplies before it makes them dont_touch.

The revision field
------------------

With ``revision_field``'s sixteen tie cells, synthesis gave 45,763 logic cells and 699,579 um2, against 45,178 cells and 696,336 um2 for release 1.0, and 18 ties where there were 2. The floorplan stage gave 825,548 um2 against 822,350 um2. The cells survive tie repair as dont_touch, and placement fixes them at the centre of their eight loads, at (1,191.84, 302.40) um in the base.

Base
----

The base's placement reported its islands as planned: 54 bins eligible, 74 left out near macros, 12 sparse, 20 near the worst paths (1,242 cells of the 100 worst paths), 20 blocks on the pitch, and one island each for the register file and the input stage, and two in dense bins. In all, 24 islands with 504 cells and 5,399.7 um2.

.. list-table::
   :header-rows: 1

   * - Stage (flow's figures)
     - Release 1.0 (run 022)
     - This run
   * - Placed
     - +0.135 ns, 860,142 um2
     - -0.00 ns, 869,796 um2
   * - Global route after repair
     - -0.02 ns
     - -0.27 ns, three endpoints, worst ``u_combiner_out.u_interpolator.tap_sample[4][1]`` to ``g_tap[4].product_low[22]``
   * - ECO, extracted after round 1 and round 2
     - +0.102 and +0.132 ns
     - -0.012 and +0.170 ns
   * - Final
     - 918,564 um2, 47.8%
     - 928,742 um2, 48.3%, +0.172 ns, hold +0.05 ns

The worst path at the end runs from ``issue_row[0]`` to ``u_combiner_out.u_interpolator.tap_sample[4][6]`` (+0.172 ns), where release 1.0's was ``u_combiner_out.bank_fetch[12]`` to ``u_align_buffer.second_read_address_q[5]`` (+0.132 ns). Every own check of ``make signoff-revision`` passed on it: the shift through all eight chains (6,918 scan flops, the 24 spare flops out of them), the reset check, insertion delay, the floorplan check on the routed database with the islands and the revision field (utilization 48.3% of 1,922,000 um2), the GDS check, the views and their read-back, and every negative case.

Shrunk revision
---------------

The shrunk revision's first placement ended at -5.99 ns and 948,666 um2. Its global placement had stalled: after the placer's second timing-driven step at an overflow of 0.193 (iteration 409), the main region's overflow rose to 0.41 and then stayed between 0.29 and 0.35 until the limit.

.. code-block:: none

   [INFO GPL-0100] Timing-driven iteration 2/2, virtual: false.
   [INFO GPL-0101]    Iter: 409, overflow: 0.194, keep resizer changes at: 1, HPWL: 2097636108
   ...
   [WARNING GPL-1010] GPL reached the maximum number of iterations for nesterov 5000. Placement may have failed to converge.

Every earlier placement of either revision went through the same second step and ended only because the divergence guard reverted to a snapshot from just after it (``Revert to iter: 413 overflow: 0.195`` in run 022's shrunk revision, ``420 overflow: 0.196`` in its base). With the new netlist the shrunk run did not diverge, so no snapshot was taken back. The step applies its virtual repair's buffer changes (4,703 created, 6,890 removed) to a placement that is already spread, and the wire length rose four to five times within 20 iterations in every run.

Trials from the same floorplan, 4 threads, placement stage only, with 22 islands of the first mix (A, B, C) or 18 of the final one (T2, T3):

.. list-table::
   :header-rows: 1

   * - Trial
     - Placer's end
     - Placed
   * - Default (the first build)
     - no divergence, 5,000 iterations at 0.29 to 0.35
     - -5.99 ns, 948,666 um2
   * - A: one timing-driven step, at 0.64
     - revert to 0.249
     - -0.34 ns, 886,853 um2
   * - B: both steps, resizing undone (``-keep_resize_below_overflow 0``)
     - revert to 0.181
     - -0.82 ns, 871,413 um2
   * - C: stop at an overflow of 0.2
     - finished at iteration 418, before the second step
     - -0.22 ns, 887,207 um2
   * - T2: second step at 0.30
     - step at 0.294 removes 17,455 um2, revert to 0.195
     - -0.12 ns, 868,493 um2
   * - T3: second step at 0.40
     - step at 0.394 removes 16,665 um2, revert to 0.194
     - -0.06 ns, 869,996 um2

A and C keep the first step's buffers (about 53,600 um2 before pruning) and come out 15,000 um2 larger, which the shrunk revision's band cannot take. B, with 18 islands of the final mix (placed at -0.82 ns and 870,792 um2), was built to the end before T2 and T3 were tried: it routed to 934,135 um2 (55.8%, over the band's 55.5%) at -0.61 ns, its worst path an ``sg13g2_o21ai_1`` driving 0.169 pF with 2.5 ns of slew from ``u_combiner_out.issue_bank[1]`` to ``u_combiner_out.u_interpolator.tap_sample[3][14]``. T2 and T3 are the only trials that come out near release 1.0's placement (861,735 um2 and +0.01 ns, plus the new netlist's 4,250 um2 and 4,050 um2 of islands). T2 leaves more room in the band, so the shrunk revision takes its second step at 0.30 (commit a21fa02). The base keeps the default, since its run diverged and returned the usual snapshot.

Not done here
-------------

The base's sign-off ran in the development folder without ``--release``. The shrunk revision with T2 was not built past placement here: the release run (runs/026) is its first full build.
