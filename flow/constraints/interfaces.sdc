set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# transition limits
# Data pins stay under a fifth of the core period, well inside the Liberty's 2.507 ns at the slow
# corner. Clock pins take sign-off's 0.15 ns at the typical corner carried to the slow one, where
# the cells' output slews are 1.54 (rise) to 1.64 (fall) times as long.
set_max_transition 1.6 [current_design]
set_max_transition -clock_path 0.25 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads of the neighbours
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {clk_core clk_reg tck}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_core_n rst_reg_n trst_n tms tdi test_mode scan_en scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {smp_valid smp_data[*] ref_valid ref_data[*] desc_valid desc_data[*] res_ready}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_load 0.010 [get_ports {smp_ready ref_ready}]
set_load 0.020 [get_ports {desc_ready res_valid res_data[*] reg_ack reg_rdata[*]}]
set_load 0.010 [get_ports {tdo scan_out[*]}]

source /opt/signoff/sdc.tcl

# clk_core: modem streams, west edge
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 3.3 [get_ports {smp_valid smp_data[*] ref_valid ref_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {smp_valid smp_data[*] ref_valid ref_data[*]}]
set_output_delay {*}$core_outside -max 3.3 [get_ports {smp_ready ref_ready}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {smp_ready ref_ready}]

# clk_core: controller streams, east edge
set_input_delay {*}$core_outside -max 3.8 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_outside -max 3.8 [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports desc_ready]
set_input_delay {*}$core_outside -max 4.2 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 4.2 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {res_valid res_data[*]}]

# clk_core: scan chains 0 to 6
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# clk_reg: register port, east edge
set reg_outside [at_mean_arrival clk_reg]
set_input_delay {*}$reg_outside -max 11.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -min 0.0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max 11.0 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0.0 [get_ports {reg_ack reg_rdata[*]}]

# clk_reg: scan chain 7
set_input_delay {*}$reg_outside -max $scan_budget [get_ports scan_in[7]]
set_input_delay {*}$reg_outside -min 0.0 [get_ports scan_in[7]]
set_output_delay {*}$reg_outside -max $scan_budget [get_ports scan_out[7]]
set_output_delay {*}$reg_outside -min 0.0 [get_ports scan_out[7]]

# tck: test access port, south edge
set tap_outside [at_mean_arrival tck]
set_input_delay {*}$tap_outside -max 10.0 [get_ports {tms tdi}]
set_input_delay {*}$tap_outside -min 0.0 [get_ports {tms tdi}]
set_output_delay {*}$tap_outside -max 10.0 [get_ports tdo]
set_output_delay {*}$tap_outside -min 0.0 [get_ports tdo]

# resets: each is timed from the edge of its own clock, so that the paths into its synchronizers exist and take the bound below
set_input_delay 0.0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0.0 -clock clk_reg [get_ports rst_reg_n]
set_input_delay 0.0 -clock tck [get_ports trst_n]
# resets are asynchronous inputs; each only feeds reset synchronizers, so a bound of one core period is enough
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n trst_n}]
# resets: no hold relation to any clock
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n trst_n}]

# crossings between clk_core and clk_reg go through synchronizers or held data qualified by them, so one core period bounds the skew between bits
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# crossings: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# crossings from the core to the register side, as above
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# crossings: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
# crossings between the test access port and the core: the bist request and the held bist status, as above
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk_core]
# crossings: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk_core]
# crossings from the core to the test access port, as above
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks tck]
# crossings: no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks tck]
