# Implementation constraints for the stages from the clock tree on: the functional clocks and
# budgets with the scan enable left free, so that repair buffers its net and shift paths get hold
# repair. Sign-off times each mode with its own SDC.

# clocks
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_reg -period 25.0 [get_ports clk_reg]
create_clock -name tck -period 50.0 [get_ports tck]

# functional use: test inputs are tied low by the chip
set_case_analysis 0 [get_ports test_mode]

# scan port budget, as for the other core ports
set scan_budget 3.0

source flow/constraints/interfaces.sdc

# scan enable, switched by the tester between shift and capture with the core port budget
set_input_delay {*}[at_mean_arrival clk_core] -max $scan_budget [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports scan_en]
