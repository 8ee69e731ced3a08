SIM_NETLIST ?= build/rtt_engine/final.v
SIM_DIR ?= build/rtt_engine/sim
SCAN_SEED ?= 1
FOURSTATE_CYCLES ?= 2000
FOURSTATE_CORE_RESET_NS ?= 160
FOURSTATE_REG_RESET_NS ?= 150
FOURSTATE_TAP_RESET_NS ?= 100

sim_kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref
sim_macros := RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
  RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
sim_models := $(sim_kit)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(sim_kit)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(sim_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(sim_kit)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(sim_macros),$(sim_kit)/sg13g2_sram/verilog/$(macro).v)
sim_design := $(sim_models) $(SIM_DIR)/register_delays.v $(SIM_DIR)/netlist.v
sim_sta := sta -no_init -no_splash -exit

# Icarus reports every edge-sensitive ifnone path of the kit's flops as unsupported. Those paths
# carry no delay and leave the function as it is, so this message is accepted and any other fails.
sim_accepted := ^$(sim_kit)/sg13g2_stdcell/verilog/sg13g2_stdcell.v:[0-9]+: sorry: ifnone with an edge-sensitive path is not supported\.

# compile log, run log, report, name
define sim_verdict
@if grep -v -E '$(sim_accepted)' $(1) | grep .; then echo "$(4) FAIL: iverilog reported the above"; exit 1; fi
@if grep -E '^(ERROR|WARNING|Error|Warning|error|warning)|VPI|\$$fatal' $(2); then echo "$(4) FAIL: vvp reported the above"; exit 1; fi
@test -s $(3) || { tail -20 $(2); echo "$(4) FAIL: no report"; exit 1; }
@tail -1 $(3)
@tail -1 $(3) | grep -q ': PASS' || { grep '^FAIL' $(3) | head -20; exit 1; }
endef

.PHONY: scan-check fourstate-check
.DELETE_ON_ERROR:

# registers with a clock-to-output delay
$(SIM_DIR)/netlist.v $(SIM_DIR)/register_delays.v &: $(SIM_NETLIST) scripts/fourstate/register_delays.tcl
	@mkdir -p $(SIM_DIR)
	NETLIST=$(SIM_NETLIST) OUT_DIR=$(SIM_DIR) $(sim_sta) scripts/fourstate/register_delays.tcl \
	  > $(SIM_DIR)/register_delays.log 2>&1 || { tail -20 $(SIM_DIR)/register_delays.log; exit 1; }
	@tail -1 $(SIM_DIR)/register_delays.log

# scan shift
scan_dir := $(SIM_DIR)/scan

scan-check: $(SIM_DIR)/netlist.v $(SIM_DIR)/register_delays.v scripts/scan/scan_chains.tcl scripts/scan/scan_tb.sv
	@rm -rf $(scan_dir) $(SIM_DIR)/scan.rpt
	@mkdir -p $(scan_dir)
	@start=$$(date +%s); \
	NETLIST=$(SIM_NETLIST) REPORT=$(scan_dir)/chains.rpt ARGS=$(scan_dir)/chains.args \
	  $(sim_sta) scripts/scan/scan_chains.tcl > $(scan_dir)/chains.log 2>&1 \
	  || { grep -v '^$$' $(scan_dir)/chains.log | tail -20; exit 1; }; \
	tail -1 $(scan_dir)/chains.log; \
	iverilog -g2012 -o $(scan_dir)/scan.vvp -s scan_tb scripts/scan/scan_tb.sv $(sim_design) \
	  > $(scan_dir)/compile.log 2>&1 \
	  || { grep -v -E '$(sim_accepted)' $(scan_dir)/compile.log | tail -20; echo "SCAN SHIFT FAIL: iverilog"; exit 1; }; \
	vvp -n $(scan_dir)/scan.vvp $$(cat $(scan_dir)/chains.args) +seed=$(SCAN_SEED) \
	  +report=$(scan_dir)/shift.rpt > $(scan_dir)/run.log 2>&1 \
	  || { tail -20 $(scan_dir)/run.log; echo "SCAN SHIFT FAIL: vvp"; exit 1; }; \
	{ cat $(scan_dir)/chains.rpt; echo; cat $(scan_dir)/shift.rpt; } > $(SIM_DIR)/scan.rpt; \
	echo "scan-check: $$(( $$(date +%s) - start )) s, report $(SIM_DIR)/scan.rpt"
	$(call sim_verdict,$(scan_dir)/compile.log,$(scan_dir)/run.log,$(SIM_DIR)/scan.rpt,SCAN SHIFT)

# four-state reset
fourstate_dir := $(SIM_DIR)/fourstate

fourstate-check: $(SIM_DIR)/netlist.v $(SIM_DIR)/register_delays.v scripts/fourstate/fourstate_tb.sv
	@rm -rf $(fourstate_dir) $(SIM_DIR)/fourstate.rpt
	@mkdir -p $(fourstate_dir)
	@start=$$(date +%s); \
	iverilog -g2012 -o $(fourstate_dir)/fourstate.vvp -s fourstate_tb scripts/fourstate/fourstate_tb.sv $(sim_design) \
	  > $(fourstate_dir)/compile.log 2>&1 \
	  || { grep -v -E '$(sim_accepted)' $(fourstate_dir)/compile.log | tail -20; echo "FOURSTATE FAIL: iverilog"; exit 1; }; \
	vvp -n $(fourstate_dir)/fourstate.vvp +cycles=$(FOURSTATE_CYCLES) +core_reset_ns=$(FOURSTATE_CORE_RESET_NS) \
	  +reg_reset_ns=$(FOURSTATE_REG_RESET_NS) +tap_reset_ns=$(FOURSTATE_TAP_RESET_NS) \
	  +report=$(SIM_DIR)/fourstate.rpt > $(fourstate_dir)/run.log 2>&1 \
	  || { tail -20 $(fourstate_dir)/run.log; echo "FOURSTATE FAIL: vvp"; exit 1; }; \
	echo "fourstate-check: $$(( $$(date +%s) - start )) s, report $(SIM_DIR)/fourstate.rpt"
	$(call sim_verdict,$(fourstate_dir)/compile.log,$(fourstate_dir)/run.log,$(SIM_DIR)/fourstate.rpt,FOURSTATE)

# the project's SRAM models against the kit's under the same random stimulus
.PHONY: sram-model-check

sram-model-check: scripts/sram/sram_compare.sh scripts/sram/sram_compare_tb.sv $(wildcard tb/sram/*.sv)
	@start=$$(date +%s); \
	scripts/sram/sram_compare.sh $(SIM_DIR)/sram_compare || exit 1; \
	echo "sram-model-check: $$(( $$(date +%s) - start )) s"
