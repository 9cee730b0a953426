009: Clock tree, routing and GDS on the pre-fence placement
===========================================================

This run proves the back-end stages (flow/lib/cts.tcl, route.tcl, gds.py and the insertion check) end to end. It starts from the placement of run 001, at ``LAG_COUNT`` 9 on the planned core and without the band fence, which was the placed database at hand. Its timing therefore says little about the current placement, but the tree, the router and the checks behave as follows.

.. code-block:: none

   global route overflow  0
   router violations      0
   antenna violations     1
   detailed_route         1572 s
   PASS insertion func  slow clk        7220 pins  late arrival 0.999 to 1.962 ns, mean 1.558, limit 3.000  (SPEF)
   PASS insertion func  slow clk_axi     134 pins  late arrival 1.675 to 1.769 ns, mean 1.714, limit 3.000  (SPEF)

.. list-table::
   :header-rows: 1

   * - Stage
     - Slow setup WNS / TNS (ns)
     - Slow hold (ns)
     - Fast hold (ns)
   * - After the tree
     - +0.019 / 0
     - +0.076
     - +0.038
   * - Global route, after repair
     - -1.85 / -28.3
     - 
     - -0.048
   * - Routed and extracted, func
     - -1.992 / -45.7
     - +0.016
     - +0.008

Every failing path runs through interpolator tap logic placed on both sides of ``u_align_first``, whose nets detour around the macro. That is the defect that the band fence of runs 005 to 008 removes, so the next routed run starts from run 008's placement. The tree keeps the SRAM clocks at least 0.387 ns ahead of their capture banks at the slow corner, and only 130 of the 274 hold cells sit on macro pins, far fewer than the plan's estimate of about 460. Clock-pin slew is at most 118 ps at the typical corner. Utilization is 67.2% on the planned core.

Open after this run: one antenna net (``scan_en_buffered3579``) after two repair rounds, the bank gate 0.106 ns late against a 0.1 ns balance tolerance, ``clk_axi``'s mean 0.156 ns after ``clk``'s at the slow corner, one nominal extraction for both corners in the flow (signoff extracts max and min RC), and no signoff run, DRC or LVS deck on this database. The picture is runs/009-route.png.
