# clocks, every clock pin driven at the 20 MHz shift rate
create_clock -name clk_core -period 50.0 [get_ports clk_core]
create_clock -name clk_reg -period 50.0 [get_ports clk_reg]
create_clock -name tck -period 50.0 [get_ports tck]

# scan shift: reset synchronizers bypassed, memories held off
set_case_analysis 1 [get_ports test_mode]
# scan shift: clock gates open, chains connected
set_case_analysis 1 [get_ports scan_en]

# scan port budget at the 50 ns shift period
set scan_budget 10.0

source flow/constraints/interfaces.sdc
