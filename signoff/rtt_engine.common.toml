# Patience multiplies every tool's time-out. Two power-enable mutants of the memory wrappers are
# proved equivalent in about 11 s of CPU on an idle machine, and ran out of the proof's CPU limit
# at 4 (15 s, on CI) and at 8 (20 s, on a loaded sign-off run), so each counted as a survivor.
patience = 16

# corners
# The standard cells are timed with the kit's Liberty (revision 0.1.4), the one that the flow reads.
# With no corner listed, sign-off reads the flow platform's copy (revision 0.1.3), whose input pins
# carry one capacitance where the kit's carry a range: on trial t7 the worst setup path,
# u_control.own_mag_search[0] to ACC's B_MEN, read -0.060 ns on the platform's Liberty and -0.224 ns
# on the kit's, on the same parasitics.
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_512x16_c2_bm_bist.sv", "tb/sram/rtt_sram_array.sv"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_64x64_c2_bm_bist.sv", "tb/sram/rtt_sram_array.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_256x32_c2_bm_bist.sv", "tb/sram/rtt_sram_array.sv"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_2P_256x32_c2_bm_bist.sv", "tb/sram/rtt_sram_array.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/sram/RM_IHPSG13_1P_512x64_c2_bm_bist.sv", "tb/sram/rtt_sram_array.sv"]

# budgets of the ports that the specification leaves to the project
[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "tck"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "t*"
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_2"
load_ff = 10

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/constraints/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted in layout; the ports are declared in the RTL with outputs tied low"

# crossings from the register domain
[[crossing]]
scheme = "other"
from = ["u_reg_reset.second_stage"]
to = ["u_core_config.bist_cleared"]
reason = "The BIST flag is cleared only while the register reset and the core reset are both asserted. While the core is in reset the logic that sets or clears the flag is held, so the asynchronous release of the register reset can't change it, and the core reset releases on clk_core."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_ack", "u_regs.cal_req", "u_reg_reset.second_stage"]
stages = 2
reason = "The configuration acknowledge, the calibration request and the register domain's released reset are single levels of a four-phase handshake, each sampled by a two-stage rtt_sync on clk_core."

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_hold"]
to = ["u_core_config.staging"]
reason = "The holding register is loaded in the clk_reg edge that raises cfg_ack and held until the next request. The core loads its staging register only while the synchronized acknowledge is high."

[[crossing]]
scheme = "qualified"
from = ["u_regs.cal_write", "u_regs.cal_addr", "u_regs.cal_wdata_low", "u_regs.cal_wdata_high"]
reason = "The command, address and write data are held while cal_req is high, because the register port withholds reg_ack of the CAL_CMD write until the handshake is complete, and are cleared asynchronously by the register reset. The core loads them only when the synchronized request is high, and performs the access only after the synchronized register-alive level has stayed high for four cycles after the accept, so a command loaded across the clear is dropped."

# crossings from the core to the register domain
[[crossing]]
scheme = "synchroniser"
from = ["u_core_config.cfg_req", "u_core_config.cal_ack", "u_core_reset.u_port_reset.second_stage"]
stages = 2
reason = "The configuration request, the calibration acknowledge and the core's port reset (seen as the core being alive) are single levels, each sampled by a two-stage rtt_sync on clk_reg."

[[crossing]]
scheme = "qualified"
from = ["u_core_config.status_hold"]
to = ["u_regs.status_copy"]
reason = "The status snapshot is loaded in the cycle that raises cfg_req and held until the next loop starts. It has no reset, so a core reset that clears cfg_req leaves it still for the two clk_reg edges in which the synchronized request can still be high. The register side copies it only when the synchronized request rises, and clears the copy while the synchronized core-alive level is low."

[[crossing]]
scheme = "qualified"
from = ["u_core_config.cal_rdata_hold", "u_core_config.cal_refused"]
reason = "The read data and the refusal flag are loaded no later than the clk_core edge that raises cal_ack and stay still until the next command. They have no reset, so a core reset that clears cal_ack leaves them still while the synchronized acknowledge can still be high. The register side samples them only while the synchronized acknowledge is high."

# crossings with the test access port
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_req"]
to = ["u_mbist.u_request_sync.first_stage"]
stages = 2
reason = "The TAP's start request is a level from a falling-edge tck register, sampled by a two-stage rtt_sync on clk_core. A start is its rising edge after the synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.bist_done"]
to = ["u_tap.u_done_sync.first_stage"]
stages = 2
reason = "The done flag is a single register, sampled by a two-stage rtt_sync on tck."

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.busy"]
to = ["u_tap.u_busy_sync.first_stage"]
stages = 2
reason = "The run's busy level (bist_status[1]) comes straight from the flop u_mbist.busy, is sampled by a two-stage rtt_sync on tck and is read by the TAP only as a status bit."

[[crossing]]
scheme = "qualified"
from = ["u_mbist.signature_hold", "u_mbist.fail_hold"]
to = ["u_tap.data_shift"]
reason = "The signatures and fail flags are loaded in the last cycle of a run, in the same edge that sets bist_done, and held until the next run ends. They have no reset, so a core reset that clears bist_done leaves them still while the synchronized done bit can still be high. The TAP captures them only while the synchronized done bit is high."

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func", "mbist"]
reason = "The core reset asserts the port reset synchronizer asynchronously and is sampled by a second two-stage synchronizer that drops the memory enables one edge before the core logic is reset. Both release on clk_core."

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
modes = ["func", "mbist"]
reason = "The register reset asserts asynchronously and is released through a two-stage reset synchronizer on clk_reg. Its assertion clears the held calibration command asynchronously, and the core performs a command's access only after the synchronized register-alive level has stayed high for four cycles after the accept, so a command loaded across the clear is dropped."

[[crossing]]
scheme = "reset"
from = ["trst_n"]
to = ["u_tap.u_done_sync.*", "u_tap.u_busy_sync.*"]
modes = ["func", "mbist"]
reason = "The two status synchronizers of the TAP are reset by trst_n."

[[crossing]]
scheme = "other"
from = ["trst_n"]
modes = ["func", "mbist"]
reason = "The TAP is reset directly, without a release synchronizer, as IEEE 1149.1 allows. tms is held at 1 while trst_n rises, so the controller stays in Test-Logic-Reset and every TAP register keeps its reset value on the first tck edge after release."

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_reg_n", "trst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so each reset port drives the reset pins of its own domain directly. The tester holds the resets high through shift and capture and changes them only with the clocks stopped."

# ignored input bits
[[allow]]
what = "unread_input"
names = ["desc_data[7]", "desc_data[10]", "desc_data[11]", "desc_data[14]", "desc_data[15]", "desc_data[16]", "desc_data[17]", "desc_data[18]", "desc_data[19]", "desc_data[20]", "desc_data[21]", "desc_data[22]", "desc_data[23]"]
reason = "These descriptor bits lie outside the CHANNEL, LENGTH, FIRST, LAST and TAG fields, and the interface specification defines them as ignored."

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "Register addresses are byte addresses of 32-bit words, and the interface specification ignores reg_addr[1:0]."

[power]
workload = "test=workload"

# The kit's extra rules are left out, as a release leaves them out on a block of over 10,000 cells,
# because they take three hours on one thread. Run once on the final GDS of 1d150a3 with this
# setting true, the maximal deck (latch-up included) found no marker (runs/18_extra_drc.rst).
[decks]
extra_rules = false
