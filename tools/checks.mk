# Simulator commands of the check scripts (scripts/checks.mk). Each takes a file list last.

CHECK_SIM_THREADS ?= 2

# Scan shift on a netlist, with the kit's cell models and their timing left out.
SCAN_SIM ?= poppy sim --threads $(CHECK_SIM_THREADS) --timescale 1ns/1ps -nospecify --top scan_shift_tb -f

# Control outputs after reset, on the RTL in four states
RESET_SIM ?= poppy sim --threads $(CHECK_SIM_THREADS) --timescale 1ns/1ps --top reset_outputs_tb -f
