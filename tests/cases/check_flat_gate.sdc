# Flat timing case: the block's own clock, which every path of the case meets
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_input_delay -clock clk 100 [get_ports in]
set_output_delay -clock clk 0 [get_ports out]
