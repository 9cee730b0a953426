# Wagtail scan shift mode (test_mode and scan_en high)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk_shift -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Mode pins
# test_mode high opens every clock gate, the bus clock's too, and passes the reset pins straight to the registers.
set_case_analysis 1 [get_ports test_mode]
# scan_en high selects the scan input of every scan flop.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Every port against the tester's clock
set shift_outside [at_mean_arrival clk_shift]
set resets [get_ports {rst_n rst_axi_n}]
set timed_in {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {rst_n rst_axi_n}} {
    lappend timed_in $port
  }
}
set_input_delay {*}$shift_outside -max 10.0 $timed_in
set_input_delay {*}$shift_outside -min 0.0 $timed_in
set_output_delay {*}$shift_outside -max 10.0 [all_outputs]
set_output_delay {*}$shift_outside -min 0.0 [all_outputs]

# Resets
# Both resets stay asynchronous in test mode, where reset_sync passes them straight to the registers' clear pins.
set_max_delay 8.333 -ignore_clock_latency -from $resets
# The tester holds each reset for many shift cycles, so removal is not timed against clk_shift.
set_false_path -hold -from $resets
