# Wagtail clock tree settings, read by flow/lib/cts.tcl and flow/check_insertion.tcl

# Tree
# Liberty's fanout limit of 8 holds on clock nets too, so no leaf cluster takes more than 8 sinks.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
set cts_root_buffer sg13g2_buf_16
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_leaf_buffer sg13g2_buf_8

# Insertion delay
# The chip balances its clock network at 3.0 ns, so no register or macro clock pin may arrive later at any corner.
set insertion_limit_ns 3.0

# Clock gates
# The tree builder hangs the gates on its macro branch and pads that branch
# with chains of delay buffers, which overshoot: 2.4 ns went in ahead of the
# clk_axi gate. We take every such chain out and balance each gate ourselves,
# moving it up the tree when its registers are late and padding its clock pin
# with buffers when they are early. A nested gate comes after its parent.
set clock_gates {
  u_clock_divider.u_gate
  u_axi_regs.u_settings_gate.u_gate
  u_correlator.u_bank_gate.u_gate
  u_combiner_out.u_interpolator.u_clock_gate.u_gate
}
set gate_cell sg13g2_slgcp_1
set gate_tolerance_ns 0.1
set gate_pad_buffer sg13g2_buf_2
set gate_pad_limit 8

# SRAM clocks
# The macros stay on the macro branch without its delay chains, each behind a
# driver of its own, and arrive 0.4 to 0.55 ns ahead of their capture banks
# at the slow corner. The banks gain that much on the single-port read (clock
# to A_DOUT is about 6.4 ns of 8.333), and most macro inputs then meet their
# hold of 0.85 to 0.92 ns without a delay cell. Each macro clock must arrive
# no later than its earliest capture register, at every corner.
set sram_clock_pins {A_CLK B_CLK}
set sram_data_pins {A_DOUT B_DOUT}
set sram_lead_min_ns 0.0

# Repair after the tree
set hold_margin 0.05
