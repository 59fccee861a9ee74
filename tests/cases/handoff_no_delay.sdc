# Hand-off SDC case: the good file without the input delays of d
current_design handoff_block
create_clock -name clk -period 833.0000 [get_ports {clk}]
set_clock_uncertainty -setup 25.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_propagated_clock [get_clocks {clk}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_first/CLK}] [get_ports {q}]
set_output_delay 550.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_first/CLK}] [get_ports {q}]
set_load -pin_load 4.0000 [get_ports {q}]
