# clocks
create_clock -name clk_core -period 8.333 [get_ports clk_core]
create_clock -name clk_reg -period 25.0 [get_ports clk_reg]
create_clock -name tck -period 50.0 [get_ports tck]

# memory bist: test inputs low as in functional use
set_case_analysis 0 [get_ports test_mode]
# memory bist: scan shift disabled
set_case_analysis 0 [get_ports scan_en]

# memory bist: every macro port runs from its bist inputs
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  set_case_analysis 1 [get_pins -of_objects $macro -filter "lib_pin_name =~ *_BIST_EN"]
}

# scan port budget, as for the other core ports
set scan_budget 3.0

source flow/constraints/interfaces.sdc
