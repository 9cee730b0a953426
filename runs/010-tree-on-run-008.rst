010: Scan and clock tree on run 008's placement
===============================================

``make scan cts`` on run 008's placement: 8 chains of 864 and 865 flops with 4 lockup latches, then the tree (164 s at 8 threads).

.. code-block:: none

   tree  slow   registers  6922 pins  min 1.474  mean 1.680  max 1.984  spread 0.510 ns
   gated slow   registers  6922 pins  min 1.474  mean 1.631  max 1.717  spread 0.243 ns
   u_correlator.u_bank_gate.u_gate     1168 registers  offset +0.281 -> +0.017 ns  moved 2  pads 0
   u_clock_divider.u_gate               122 registers  offset +0.308 -> -0.015 ns  moved 2  pads 1
   u_align_buffer.u_align_first.u_macro  B_CLK slow  0.975 ns, capture bank from 1.628 ns, lead +0.654 ns

After the tree and the repair that follows it, setup is +0.12 ns and hold +0.03 ns with estimated parasitics, and utilization is 44.9%. Balancing the gates brought the register spread at the slow corner from 0.510 to 0.243 ns. The SRAM clocks lead their capture banks, as the plan asks. Routing of this database had not finished when this record was written, so no routed figure exists for it.
