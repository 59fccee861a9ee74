# Flat timing case: a 120 ps clock, which the path from one slice into the next cannot meet
create_clock -name clk -period 120 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_input_delay -clock clk 0 [get_ports in]
set_output_delay -clock clk 0 [get_ports out]
