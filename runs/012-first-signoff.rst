012: Detailed route of run 011 and the first full sign-off
===========================================================

``make route gds`` at 8 threads, from run 011's global-route database (commit ce99aa9 split the stage there), then ``signoff run signoff/wagtail.toml`` on a copy of the results (``-D build=build/run012``, 7 cores, 34 minutes).

The router ended at five Metal2 spacing markers, all at the ``clk`` pin on the south edge. The tree builder gives the root net a double-spacing rule, and ``clk`` stands one 0.48 um track from ``scan_in[0]`` and ``axi_wdata[30]``:

.. code-block:: none

   violation type: Metal Spacing
           srcs: net:axi_wdata[30] net:clk
           bbox = (1052.2600, 0.0000) - (1052.5400, 0.7200) on Layer Metal2

Sign-off's own router check holds nets to the LEF's spacing and passed them, but port nets now keep the default rule (run 013). Our extraction with the platform's rules gave setup +0.297 ns and hold +0.009 ns.

Sign-off gave SIGNOFF FAIL with 25 checks passing, DRC and LVS among them. The misses:

.. code-block:: none

   FAIL  slack        setup/func/slow_1p08V_125C: -0.062619 ns, u_combiner_out.issue_bank[1]$_DFFE_PN0P_/Q
                      to u_combiner_out.u_interpolator.tap_sample[4][12]$_DFF_P_/D; 2 of 14304 endpoints miss
   FAIL  electrical   slew: u_align_buffer.u_align_second.u_macro/A_DIN[7] 1.272 ns (at most 0.5952)
                      capacitance: u_align_buffer.u_align_second.u_macro/B_DOUT[17] 121.3 fF (at most 64)
                      fanout: clkbuf_0_clk_axi_regs/X 32 (at most 8)
   FAIL  sdc          input_delay/func: scan_in[0] ... no [[timing.port]] gives input_ns
   ERROR record       runs/signoff.csv has no row for wagtail

The 0.36 ns between our +0.297 and sign-off's -0.063 comes from the extraction. Sign-off uses the kit's OpenRCX rules with the technology LEF's cut resistances and scales the capacitance by 1.12 at the slow corner. The failing path runs through a chain of ten ``sg13g2_buf_1`` that placement built for the issue-bank select's fanout, so it is wire-bound and moves with the capacitance. Extracted the same way, the flow reads -0.063 ns and a TNS of -0.095 ns, as sign-off does.

The SRAM pins are the align buffers' read data and write data. Their registers sit beyond the macro from the pin edge, and the routed wires around the macro exceed the SRAM Liberty's 64 fF and 0.595 ns limits. The flow's repairs on estimated parasitics had not seen them. The tree builder left out the middle levels of the ``clk_axi`` register tree, whose 32 leaf buffers lie within 300 um, so its root drove all 32.

Fixes, in run 013: an ECO stage (``flow/lib/eco.tcl``) on the routed database, timed with parasitics extracted as sign-off extracts them. It splits each clock driver over 8 loads, runs the resizer's design and timing repairs and reroutes the nets that changed. The scan ports get a functional budget in signoff/wagtail.toml.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 012
   * - Setup WNS, sign-off, func slow
     - -0.063 ns
   * - Hold WNS, sign-off
     - +0.020 ns
   * - Router markers
     - 5 (clk pin), 0 by sign-off's check
   * - Antenna violations
     - 0
   * - Standard-cell area
     - 919,582 um2, 45.0%
   * - Power, typical corner, workload
     - 69.9 mW
