# A constraint on a port that the design lacks
set_output_delay -clock clk -max 1.0 [get_ports dp_spare]
