# Hand-off SDC bad case: the port delays count from a register behind a clock gate whose scan enable is held
# at 1, which OpenSTA takes as a gate that passes no edge, so the reference pin carries no clock
current_design handoff_block
create_clock -name clk -period 833.0000 [get_ports {clk}]
set_clock_uncertainty -setup 25.0000 clk
set_clock_uncertainty -hold 8.0000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_first/CLK}] [get_ports {d}]
set_input_delay 450.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_first/CLK}] [get_ports {d}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {u_first/CLK}] [get_ports {q}]
set_output_delay 550.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_first/CLK}] [get_ports {q}]
set_load -pin_load 4.0000 [get_ports {q}]
set_case_analysis 1 [get_ports {se}]
