MEASURE_DIR ?= build/rtt_engine/measure
MEASURE_NETLIST ?= build/rtt_engine/synth.v
MEASURE_SPEF ?=
MEASURE_ODB ?=
MEASURE_RTL ?= $(wildcard rtl/*.sv)
MEMDUTY_NETLIST ?=
MEASURE_JOBS ?= 3

measure_kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref
measure_typ_lib := $(measure_kit)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
measure_macros := RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
  RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
measure_sram_models := $(measure_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(measure_kit)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(foreach macro,$(measure_macros),$(measure_kit)/sg13g2_sram/verilog/$(macro).v)
measure_runs := workload partial idle
MEASURE_BENCH ?= tb/rtt_engine_tb.sv
MEASURE_CASES ?= tests/cases
measure_bench := $(MEASURE_BENCH) scripts/bench_run.sv
measure_cases := $(wildcard $(MEASURE_CASES)/*.hex)
measure_verilator := verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style --build-jobs $(MEASURE_JOBS) \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"

.PHONY: power gating memduty

# power
# A database gives its own netlist, with the clock tree, and a placement estimate of the nets
# unless an extracted SPEF comes with it.
power_name := power$(if $(MEASURE_ODB),_layout)
power_dir := $(MEASURE_DIR)/$(power_name)
ifeq ($(MEASURE_ODB),)
power_netlist := $(MEASURE_NETLIST)
power_spef := $(MEASURE_SPEF)
else
power_netlist := $(power_dir)/layout.v
power_spef := $(if $(MEASURE_SPEF),$(MEASURE_SPEF),$(power_dir)/layout_estimate.spef)
endif
power_parasitics := $(if $(MEASURE_SPEF),extracted,$(if $(MEASURE_ODB),placement,none))
power_tables := $(foreach run,$(measure_runs),$(power_dir)/$(run).tsv)
power_windows := $(foreach run,$(measure_runs),$(power_dir)/$(run).window.saif)

$(power_dir)/cells.v: $(measure_typ_lib)
	mkdir -p $(power_dir)
	TMPDIR=/tmp yosys -q -l $(power_dir)/cells.log -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@.tmp"
	mv $@.tmp $@

$(power_dir)/layout.v: $(MEASURE_ODB) scripts/power/layout_netlist.tcl
	mkdir -p $(power_dir)
	ODB=$(MEASURE_ODB) NETLIST=$@ ESTIMATE_SPEF= openroad -no_init -exit scripts/power/layout_netlist.tcl \
	  > $(power_dir)/layout.log 2>&1 || { tail -20 $(power_dir)/layout.log; exit 1; }

$(power_dir)/layout_estimate.spef: $(MEASURE_ODB) scripts/power/layout_netlist.tcl
	mkdir -p $(power_dir)
	ODB=$(MEASURE_ODB) NETLIST= ESTIMATE_SPEF=$@ openroad -no_init -exit scripts/power/layout_netlist.tcl \
	  > $(power_dir)/layout_estimate.log 2>&1 || { tail -20 $(power_dir)/layout_estimate.log; exit 1; }

$(power_dir)/obj/sim: $(power_netlist) $(power_dir)/cells.v scripts/sg13g2_slgcp_1.v scripts/power/power_top.sv $(measure_bench)
	rm -rf $(power_dir)/obj
	$(measure_verilator) --trace-saif --trace-underscore --Mdir $(power_dir)/obj --top-module power_top -o sim \
	  $(measure_sram_models) $(power_dir)/cells.v scripts/sg13g2_slgcp_1.v $(power_netlist) \
	  $(measure_bench) scripts/power/power_top.sv > $(power_dir)/build.log 2>&1 \
	  || { tail -20 $(power_dir)/build.log; exit 1; }

$(power_dir)/workload.saif $(power_dir)/idle.saif: $(power_dir)/%.saif: $(power_dir)/obj/sim $(measure_cases)
	rm -f $@
	$(power_dir)/obj/sim +test=$* +saif=$@ > $(power_dir)/$*.sim.log 2>&1 || { tail -20 $(power_dir)/$*.sim.log; exit 1; }

# The workload's power run stops where its window closes, before the bench prints step_cycles, so
# the workload runs once more to its end without SAIF. The partial run starts its steps at that
# interval, and the report fails unless the partial run states the same one.
$(power_dir)/workload.steps.log: $(power_dir)/obj/sim $(measure_cases)
	$(power_dir)/obj/sim +test=workload > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

$(power_dir)/partial.saif: $(power_dir)/obj/sim $(measure_cases) $(power_dir)/workload.steps.log
	rm -f $@
	interval=$$(sed -n 's/^FIGURE step_cycles \([0-9][0-9]*\)$$/\1/p' $(power_dir)/workload.steps.log); \
	[ $$(echo $$interval | wc -w) -eq 1 ] \
	  || { echo "POWER FAIL: $(power_dir)/workload.steps.log holds no single step_cycles figure"; exit 1; }; \
	$(power_dir)/obj/sim +test=partial +step_interval=$$interval +saif=$@ > $(power_dir)/partial.sim.log 2>&1 \
	  || { tail -20 $(power_dir)/partial.sim.log; exit 1; }

$(power_windows): $(power_dir)/%.window.saif: $(power_dir)/%.saif scripts/power/saif_window.py
	python3 scripts/power/saif_window.py --log $(power_dir)/$*.sim.log --saif $< --out $@

$(power_tables): $(power_dir)/%.tsv: $(power_dir)/%.window.saif $(power_spef) scripts/power/power.tcl
	NETLIST=$(power_netlist) SPEF="$(power_spef)" SAIF=$< OUT=$@ \
	  sta -no_init -no_splash -exit scripts/power/power.tcl > $(power_dir)/$*.sta.log 2>&1 \
	  || { tail -20 $(power_dir)/$*.sta.log; exit 1; }

power: $(power_tables) $(power_dir)/workload.steps.log scripts/power/power_report.py
	python3 scripts/power/power_report.py --netlist $(power_netlist) --spef "$(power_spef)" \
	  --parasitics $(power_parasitics) --runs $(power_dir) --report $(MEASURE_DIR)/$(power_name).rpt

# gated flops
gating: $(MEASURE_NETLIST)
	mkdir -p $(MEASURE_DIR)
	NETLIST=$(MEASURE_NETLIST) REPORT=$(MEASURE_DIR)/gating.rpt \
	  sta -no_init -no_splash -exit scripts/gating/gating.tcl > $(MEASURE_DIR)/gating.log 2>&1 \
	  || { tail -20 $(MEASURE_DIR)/gating.log; exit 1; }
	tail -1 $(MEASURE_DIR)/gating.log

# memory enables
memduty_dir := $(MEASURE_DIR)/memduty$(if $(MEMDUTY_NETLIST),_netlist)
memduty_logs := $(foreach run,$(measure_runs),$(memduty_dir)/$(run).log)
ifeq ($(MEMDUTY_NETLIST),)
memduty_design := $(MEASURE_RTL)
memduty_source := RTL
else
memduty_design := $(power_dir)/cells.v $(MEMDUTY_NETLIST)
memduty_source := netlist $(MEMDUTY_NETLIST)
endif

$(memduty_dir)/obj/sim: $(memduty_design) scripts/sg13g2_slgcp_1.v $(wildcard scripts/memduty/*.sv) $(measure_bench)
	mkdir -p $(memduty_dir)
	rm -rf $(memduty_dir)/obj
	$(measure_verilator) --Mdir $(memduty_dir)/obj --top-module memduty_top -o sim \
	  $(measure_sram_models) scripts/sg13g2_slgcp_1.v $(memduty_design) $(measure_bench) \
	  scripts/memduty/memory_port_monitor.sv scripts/memduty/memduty_top.sv > $(memduty_dir)/build.log 2>&1 \
	  || { tail -20 $(memduty_dir)/build.log; exit 1; }

$(memduty_logs): $(memduty_dir)/%.log: $(memduty_dir)/obj/sim $(measure_cases)
	$(memduty_dir)/obj/sim +test=$* > $@.tmp 2>&1 || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

memduty: $(memduty_logs) scripts/memduty/memduty_report.py
	python3 scripts/memduty/memduty_report.py --source "$(memduty_source)" --runs $(memduty_dir) \
	  --report $(MEASURE_DIR)/memduty.rpt
