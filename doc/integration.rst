Wagtail-PIC integration
=======================

Wagtail-PIC is a flat hard block for IHP SG13G2, top cell ``wagtail``, running at 120 MHz. We deliver it in two revisions with the same netlist, ports and timing budgets. The base revision ``wagtail`` has a die of 2,105.76 x 1,406.16 um. The shrunk revision ``wagtail_shrink`` gives the Doppler processor to our north a strip of 120.96 um, so its die is 2,105.76 x 1,285.20 um. The function and the ports are in interface.rst, and the floorplan in plan.rst.

Views
-----

``make views`` writes each revision's views into build/REVISION/views/, from the final database and the parasitics extracted from it. ``make check-views`` reads each one back with the tool that integration would use and fails when a read fails. Each revision's LEF, its three Liberty models and its placement digest are committed in views/REVISION/ (``make views-commit``), and sign-off's ``rebuilt`` check holds them to the views of the build that it judges. They are release 1.4's, from its release build (run 036).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Read back by
   * - Layout
     - build/REVISION/6_final.gds
     - the sign-off DRC and LVS runs
   * - Abstract
     - REVISION.lef (outline, signal pins on Metal2 and Metal3, supply pins on TopMetal1, obstructions on Metal1 to Metal5)
     - OpenROAD with the kit's technology LEF: size equal to the die, every port a pin of its direction, supply pins, obstruction layers
   * - Timing models
     - REVISION_slow.lib, REVISION_typ.lib, REVISION_fast.lib
     - OpenSTA: every port, and an arc from ``clk`` for every timed port
   * - Netlist
     - REVISION.v
     - 
   * - Parasitics
     - REVISION_slow.spef, REVISION_typ.spef, REVISION_fast.spef
     - 
   * - Constraints
     - func.sdc, shift.sdc, with the port budgets written out as numbers
     - 

Each timing model is written in an OpenSTA session of its own with one corner loaded, because with two corners loaded the fast model took the slow corner's clock-to-output times. The models are written without the SDC's driving cell, which would otherwise be counted once in the model and again at the top. The models hold the functional mode only.

The AXI ports are timed against ``clk`` in the models, because a timing model holds no internal generated clock. The block launches and captures them only on the ``clk`` edges that end a cycle with ``clk_axi_en`` high, so the chip times ``axi_*`` as paths of its own ``clk_axi`` (two ``clk`` cycles), with the models' arcs as the block's share.

Supplies
--------

The block has one supply pair, ``VDD`` and ``VSS`` at 1.2 V nominal (1.08 V at the slow corner). Their pins are the vertical TopMetal1 straps over the core, 2.2 um wide at a 75.6 um pitch (the first 13.6 um from the core's west edge), and the TopMetal1 ring 4.5 um outside the core, 5 um wide. TopMetal2 belongs to the chip and is not used inside the block. The chip's horizontal TopMetal2 grid must cross the straps and land TopVia2 on each one it crosses, so that the straps are fed along their length and not only at the ring. With only the ring fed, the north and south sides of the ring would carry the whole current, about 4% of drop.

Sign-off's static analysis, with the straps fed where TopMetal2 crosses them, gives 0.105% (1.26 mV) of drop inside the base revision at 69.1 mW of workload power, and 0.129% (1.55 mV) inside the shrunk revision at 69.2 mW (typical corner, run 036). The chip adds this to its own grid's drop against its budget.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Notes
   * - ``clk``
     - port ``clk``
     - 8.333 ns (120 MHz)
     - Core clock. The block's tree balances every register and SRAM clock pin to it.
   * - ``clk_axi``
     - ``clk`` gated inside the block by ``clk_axi_en``
     - 16.667 ns
     - ``clk_axi_en`` is the chip divider's phase, high in each ``clk`` cycle that ends on a ``clk_axi`` rising edge, with an input budget of 3.75 ns.
   * - ``clk_shift``
     - port ``clk`` in test mode
     - 40 ns (25 MHz)
     - Scan shift and capture.

The chip balances its clock network at 3.0 ns, and no clock pin of the block may arrive later. The table gives the insertion delay from the ``clk`` pin as ``make check-insertion`` measures it on the final database and the SPEF extracted from it at each corner. ``make insertion-table`` writes the table into insertion.rst from both revisions' reports, and names there the database each report was measured on. The table holds run 036's figures, release 1.4's release build.

.. include:: insertion.rst

The port budgets count from the mean arrival of ``clk``, so the chip sees the block's ports as if clocked that long after its own ``clk`` pin.

Resets
------

``rst_n`` (core) and ``rst_axi_n`` (bus, shared with the AXI master) are active low and asynchronous at the pins. Each passes a two-flop synchronizer on ``clk``, so both are asserted and released on ``clk`` edges. Each must be low for at least 4 rising edges of ``clk``, with the clocks running. In test mode the synchronizers are bypassed, and both resets must be applied after ``test_mode`` falls. The reset pins are bounded by a maximum delay of 8.333 ns to the synchronizers, with no hold relation.

Port budgets
------------

Budgets are the delay outside the block, counted from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Edge and ports
     - Clock
     - Input delay
     - Output delay
   * - West, ``bf_data``, ``bf_valid``, ``bf_start``, ``bf_second`` in, ``bf_ready`` out
     - ``clk``
     - 5.4 ns
     - 5.4 ns
   * - East, ``hf_ready`` in, ``hf_data``, ``hf_valid``, ``hf_start`` out
     - ``clk``
     - 3.75 ns
     - 3.75 ns
   * - North, ``dp_*`` out
     - ``clk``
     - 
     - 3.3 ns
   * - South, ``axi_*``
     - ``clk_axi``
     - 7.5 ns
     - 7.5 ns
   * - South, ``clk_axi_en``
     - ``clk``
     - 3.75 ns
     - 
   * - Every port in shift mode
     - ``clk_shift``
     - 10 ns
     - 10 ns

Every input is driven by an ``sg13g2_buf_4`` and every output loads 10 fF in the block's sign-off. Setup uncertainty is 0.25 ns and hold uncertainty 0.05 ns, with a 5% derate on cells and nets.

Scan
----

The block has eight scan chains of 864 and 865 flops, from ``scan_in[7:0]`` to ``scan_out[7:0]``, with four lockup latches where a chain passes between clock-gate branches. ``test_mode`` high bypasses the reset synchronizers and holds the ``clk_axi`` gate open, and ``scan_en`` high shifts the chains and opens every functional clock gate. Shift and capture run at 25 MHz on ``clk``. Each ``scan_out`` is gated by ``scan_en`` and reads low in functional mode. The SRAM macros are not in the chains. Both test inputs must be low in functional operation.

Shrunk revision
---------------

The shrunk revision is the same synthesized netlist, placed, stitched, clocked and routed again on the lower outline.

- The north edge is 120.96 um lower. Width, south edge and core margin are unchanged.
- The ``dp_`` pins keep their x positions, order and layer, 120.96 um lower. Every west, east and south pin keeps the base's coordinates exactly (``make check-pins``).
- The supply straps keep their x positions and are 120.96 um shorter.
- Port budgets, clocks, resets and scan are unchanged. The scan chains are restitched, so the flops' order in each chain differs from the base's.
- Its own figures are below.

Spare cells and metal-only changes
----------------------------------

Both revisions carry islands of spare cells and a revision field that the metal layers can set, so that a fault found after the base layers are fixed can be mended in metal. The plan's section of the same name gives the reasons.

A metal-only change follows these rules.

- It redraws signal wiring on Metal1 to Metal5 and Via1 to Via4 only. It leaves every layer below Metal1 (Activ, GatPoly, the implants and Cont), every cell and its place, the filler cells, the power grid (Metal1 rails, Metal5 ring and straps, TopVia1, TopMetal1) and the pins as they are.
- It starts from the released database rebuilt by make, and stops if that database's placement digest differs from the one committed in views/REVISION/REVISION.placement.sha256.
- It only reconnects pins of placed cells: spares (``spare_*``), the revision field's tie cells and the logic being mended. Each island holds two ``sg13g2_inv_1``, two ``sg13g2_nand2_1``, two ``sg13g2_nor2_1``, an ``sg13g2_a21oi_1``, an ``sg13g2_o21ai_1``, an ``sg13g2_nand4_1``, an ``sg13g2_nor4_1``, an ``sg13g2_xor2_1``, an ``sg13g2_mux2_1``, an ``sg13g2_buf_4``, an ``sg13g2_dfrbpq_1``, an ``sg13g2_tiehi`` and an ``sg13g2_antennanp``, with their inputs on the island's five ``sg13g2_tielo`` cells. An input freed by the change goes back to a tie.
- A spare flop that is used takes its clock from a leaf of its own clock branch that has at most six sinks, and its reset from its domain's reset buffers. It stays out of the scan chains, so its fan-out cone must be masked in scan test.
- The revision in ID bits 7:0 is set by moving a bit's wire between the two tie cells of its pair (``u_axi_regs.u_revision.g_bit[N].u_high`` and ``.u_low``), which abut. Releases 1.0 and 1.1 read 0x01, release 1.2 reads 0x02 and release 1.3 0x03.
- The change is signed off with its own configuration, whose ``[frozen]`` table starts from the released database and keeps ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``, with ``layers = ["TopVia1", "TopMetal1"]``.

Each revision's islands, from the final databases of run 036 (``make spare-table``), follow.

.. include:: spares_wagtail.rst

.. include:: spares_wagtail_shrink.rst

Release 1.4
-----------

Release 1.4 is release 1.3's netlist function, ports, outlines and pins, laid out again. Release 1.3's GDS breaks the antenna ratio on SRAM address nets once the SRAMs' own gates and wire are counted, which the SRAMs' LEFs hide from the router and from sign-off (design_review.rst, R9-1). Release 1.4 has an ``sg13g2_antennanp`` beside every SRAM input that logic or the clock tree drives and beside every capture flop that an SRAM output drives, 784 or more in each revision, and the tie cell of every tied-off SRAM input beside its pin. The kit's antenna deck, made strict so that a driver or diode counts only from the metal that joins it, finds no marker in either GDS with the SRAMs' layouts in it (``make check-antenna-strict``, run 036). Every mask layer is new, since the diodes and the moved tie cells change placement and routing. The LEFs are byte for byte release 1.3's; the timing models, netlists, SPEF and SDCs are new. ID still reads revision 0x03, so the ID register does not tell release 1.3 from release 1.4. The scan stage takes the same inputs as release 1.3's, but the final netlist has new cells, so test patterns must be generated from release 1.4's netlist; their fault coverage was not measured.

The diodes put the utilization of both revisions above the plan's band, 48.57% and 55.66% against 48 and 55 +/- 0.5%, which the floorplan check of the routed database fails. The outlines and every other floorplan item are unchanged.

Release 1.3
-----------

Release 1.3 keeps release 1.2's function and mends two faults at the ports (README.rst lists them, interface.rst gives the rules). The base layers of both revisions are built again from the RTL, so every mask layer is new, and ID reads revision 0x03 from the revision field's tie cells. Release 1.3's views, tables and figures are at commit ff851f3.

The hand-off SDCs count the port budgets from the register that sign-off counts from. The flow writes them after the final SPEF of the slow and the fast corner is read, because the SDC picks each budget's reference register from the clock arrivals when it is read, and ``make check-sdc-reference`` fails when a named register lies more than 10 ps from any corner's mean arrival. In run 034 every named register lay within 2.9 ps of the mean, in both revisions, modes and corners, and in run 036 within 2.4 ps. Release 1.2's func.sdc counted the shrunk revision's budgets from a register 141.5 ps after the mean (runs/029), so every ``clk`` output budget and every ``clk`` input's hold in it was that much looser than the specification's.

The scan chains are stitched again, so the flops' order in each chain differs from release 1.2's, and test patterns must be generated again from release 1.3's netlist (views/REVISION/REVISION.v from the build). Their fault coverage was not measured.

Release 1.2 made FRAMING and ORPHANS saturate and set revision 0x02 in the metal layers alone, on release 1.1's base layers (plan.rst, Release 1.2 in metal). This document at commit 4bf30d7 describes that release, with the nets, cells and mask layers that its change altered in each revision.

Figures
-------

The figures of the current release come from its release run's record, runs/signoff.csv, which ``make figures-table`` turns into the table below and names the run and commit. Utilization, IR drop and insertion delay are in the README's table of the same run and in Clocks above.

.. include:: figures.rst

``make views`` builds the views of both revisions, and ``make check-views`` reads each back (run 036).

Pins
----

The pin tables are generated from each revision's final database by ``make pin-table`` (flow/pin_table.tcl).

.. include:: pins_wagtail.rst

.. include:: pins_wagtail_shrink.rst
