# clocks
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_reg -period 25.0 [get_ports clk_reg]
create_clock -name tck -period 50.0 [get_ports tck]

# functional use: test inputs are tied low by the chip
set_case_analysis 0 [get_ports test_mode]
# functional use: scan shift disabled
set_case_analysis 0 [get_ports scan_en]

# scan port budget, as for the other core ports
set scan_budget 3.0

source flow/constraints/interfaces.sdc
