# Wagtail functional mode (test_mode and scan_en low)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 8.333 [get_ports clk]

# The bus clock is clk gated on one cycle in two by the chip's divider phase (clk_axi_en).
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} [get_pins u_clock_divider.u_gate/GCLK]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode pins
# Functional mode keeps test_mode low, which closes the reset bypass and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports test_mode]
# scan_en low selects the functional data input of every scan flop.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# West edge, beamformer stream
set core_outside [at_mean_arrival clk]
set stream_in [get_ports {bf_data[*] bf_valid bf_start bf_second}]
set_input_delay {*}$core_outside -max 5.4 $stream_in
set_input_delay {*}$core_outside -min 0.0 $stream_in
set_output_delay {*}$core_outside -max 5.4 [get_ports bf_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports bf_ready]

# East edge, combined stream
set stream_out [get_ports {hf_data[*] hf_valid hf_start}]
set_output_delay {*}$core_outside -max 3.75 $stream_out
set_output_delay {*}$core_outside -min 0.0 $stream_out
set_input_delay {*}$core_outside -max 3.75 [get_ports hf_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports hf_ready]

# North edge, lag and quality
set lag_out [get_ports {dp_valid dp_weak dp_line[*] dp_segment[*] dp_lag[*] dp_quality[*]}]
set_output_delay {*}$core_outside -max 3.3 $lag_out
set_output_delay {*}$core_outside -min 0.0 $lag_out

# South edge, AXI4-Lite on clk_axi
set bus_outside [at_mean_arrival clk_axi]
set bus_in [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set bus_out [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_input_delay {*}$bus_outside -max 7.5 $bus_in
set_input_delay {*}$bus_outside -min 0.0 $bus_in
set_output_delay {*}$bus_outside -max 7.5 $bus_out
set_output_delay {*}$bus_outside -min 0.0 $bus_out

# South edge, divider phase on clk
set_input_delay {*}$core_outside -max 3.75 [get_ports clk_axi_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports clk_axi_en]

# South edge, scan data
# Functional mode never shifts, but the scan ports get the east edge's budget on clk so that none is left unconstrained.
set scan_data_in [get_ports {scan_in[*]}]
set scan_data_out [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 3.75 $scan_data_in
set_input_delay {*}$core_outside -min 0.0 $scan_data_in
set_output_delay {*}$core_outside -max 3.75 $scan_data_out
set_output_delay {*}$core_outside -min 0.0 $scan_data_out

# Resets
set resets [get_ports {rst_n rst_axi_n}]
# Both resets are asynchronous at the pins and reach only the first stage of their reset_sync, so they get a bound instead of a clocked budget.
set_max_delay 8.333 -ignore_clock_latency -from $resets
# reset_sync samples each reset on clk, so no hold relation to the outside exists.
set_false_path -hold -from $resets
