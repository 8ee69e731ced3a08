DESIGN := rtt_engine
BUILD := build/$(DESIGN)
SDC_FILE ?= flow/constraints/func.sdc

YOSYS ?= yosys
OPENROAD ?= openroad

export SDC_FILE
# the flow's scripts build in the folder that BUILD names (an ECO's, say)
export BUILD_DIR = $(BUILD)
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

RTL := $(sort $(wildcard rtl/*.sv))
SDC_ALL := $(sort $(wildcard flow/constraints/*.sdc))

.PHONY: synth floorplan pdn place cts groute route eco hold setup final gds views signoff clean FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/grid.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
route: $(BUILD)/routed.odb
eco: $(BUILD)/eco.odb
hold: $(BUILD)/hold.odb
setup: $(BUILD)/setup.odb
final: $(BUILD)/final.odb
gds: $(BUILD)/final.gds

# the final database is the setup stage's, or the hold stage's, the ECO's or the routed one with
# FINAL_SOURCE=hold, eco or routed
FINAL_SOURCE ?= setup
SRAM_MACROS := RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
PYTHON_EXE ?= python3

# A stage runs again only when the content of its inputs changes. Each stage has a signature file
# of input hashes that is rewritten only when a hash differs, so a rebuilt upstream file with the
# same content stops the chain there.
define signature
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
@echo "$(1): $(2) > $(BUILD)/$(1).log"
@start=$$(date +%s); $(2) > $(BUILD)/$(1).log 2>&1 || { tail -n 20 $(BUILD)/$(1).log; exit 1; }; \
  echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(BUILD)/$(1).time
endef

$(BUILD)/synth.sig: $(RTL) flow/config.tcl flow/synth.tcl flow/abc.script FORCE
	$(signature)

$(BUILD)/synth.v: $(BUILD)/synth.sig
	$(call run_stage,synth,$(YOSYS) -c flow/synth.tcl)

$(BUILD)/floorplan.sig: $(BUILD)/synth.v $(SDC_ALL) flow/config.tcl flow/floorplan.tcl flow/scan.tcl flow/pins.tcl FORCE
	$(signature)

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.sig
	$(call run_stage,floorplan,$(OPENROAD) -no_init -exit flow/floorplan.tcl)

$(BUILD)/grid.sig: $(BUILD)/floorplan.odb $(SDC_ALL) flow/config.tcl flow/load.tcl flow/pdn.tcl FORCE
	$(signature)

$(BUILD)/grid.odb: $(BUILD)/grid.sig
	$(call run_stage,pdn,$(OPENROAD) -no_init -exit flow/pdn.tcl)

$(BUILD)/placed.sig: $(BUILD)/grid.odb $(SDC_ALL) flow/config.tcl flow/load.tcl flow/wire_rc.tcl flow/scan.tcl flow/pins.tcl flow/place.tcl flow/spares.tcl FORCE
	$(signature)

$(BUILD)/placed.odb: $(BUILD)/placed.sig
	$(call run_stage,place,$(OPENROAD) -no_init -exit flow/place.tcl)

$(BUILD)/cts.sig: $(BUILD)/placed.odb $(SDC_ALL) flow/implementation.sdc flow/config.tcl flow/load.tcl flow/wire_rc.tcl flow/corners.tcl flow/routing.tcl flow/scan.tcl flow/clock_tree.tcl flow/cts.tcl flow/cts_repair.tcl flow/repair_chains.tcl FORCE
	$(signature)

$(BUILD)/cts.odb: $(BUILD)/cts.sig
	$(call run_stage,cts,$(OPENROAD) -no_init -exit flow/cts.tcl)
	$(call run_stage,cts_repair,$(OPENROAD) -no_init -exit flow/cts_repair.tcl)

$(BUILD)/groute.sig: $(BUILD)/cts.odb $(SDC_ALL) flow/implementation.sdc flow/config.tcl flow/load.tcl flow/wire_rc.tcl flow/corners.tcl flow/routing.tcl flow/groute.tcl FORCE
	$(signature)

$(BUILD)/groute.odb: $(BUILD)/groute.sig
	$(call run_stage,groute,$(OPENROAD) -no_init -exit flow/groute.tcl)

$(BUILD)/routed.sig: $(BUILD)/groute.odb $(SDC_ALL) flow/implementation.sdc flow/config.tcl flow/load.tcl flow/wire_rc.tcl flow/corners.tcl flow/routing.tcl flow/route.tcl FORCE
	$(signature)

$(BUILD)/routed.odb: $(BUILD)/routed.sig
	$(call run_stage,route,$(OPENROAD) -no_init -exit flow/route.tcl)

$(BUILD)/eco.sig: $(BUILD)/routed.odb $(SDC_ALL) flow/implementation.sdc flow/config.tcl flow/load.tcl flow/wire_rc.tcl flow/corners.tcl flow/routing.tcl flow/clock_tree.tcl flow/eco_clock.tcl flow/eco_clock_early.tcl flow/eco.tcl flow/extract_corner.tcl flow/eco_ripup.tcl flow/eco_fix.tcl flow/eco_check.tcl flow/eco_electrical.tcl FORCE
	$(signature)

# A second ECO round repairs the ECO's own database when its extraction finds pins over a slew or
# capacitance limit. What is left after it is left to sign-off's electrical check.
$(BUILD)/eco.odb: $(BUILD)/eco.sig
	$(call run_stage,eco,env ECO_INPUT=routed $(OPENROAD) -no_init -exit flow/eco.tcl)
	$(call run_stage,eco_fix,$(OPENROAD) -no_init -exit flow/eco_fix.tcl)
	@for round in 1 2; do \
	  $(OPENROAD) -no_init -exit flow/eco_electrical.tcl > $(BUILD)/eco_electrical_$$round.log 2>&1; status=$$?; \
	  grep '^eco electrical:' $(BUILD)/eco_electrical_$$round.log || { tail -n 20 $(BUILD)/eco_electrical_$$round.log; exit 1; }; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ]; then tail -n 20 $(BUILD)/eco_electrical_$$round.log; exit 1; fi; \
	  if [ $$round -eq 2 ]; then echo "eco electrical: left to sign-off after a second round"; break; fi; \
	  echo "eco round $$((round + 1)): $(BUILD)/eco_$$round.log"; \
	  env ECO_INPUT=eco $(OPENROAD) -no_init -exit flow/eco.tcl > $(BUILD)/eco_$$round.log 2>&1 || { tail -n 20 $(BUILD)/eco_$$round.log; exit 1; }; \
	  $(OPENROAD) -no_init -exit flow/eco_fix.tcl > $(BUILD)/eco_fix_$$round.log 2>&1 || { tail -n 20 $(BUILD)/eco_fix_$$round.log; exit 1; }; \
	done

$(BUILD)/hold.sig: $(BUILD)/eco.odb $(SDC_ALL) flow/implementation.sdc flow/config.tcl flow/load.tcl flow/corners.tcl flow/routing.tcl flow/extract_corner.tcl flow/eco_ripup.tcl flow/eco_check.tcl flow/eco_hold.tcl flow/eco_hold_check.tcl flow/eco_reroute.tcl FORCE
	$(signature)

$(BUILD)/hold.odb: $(BUILD)/hold.sig
	$(call run_stage,hold,$(OPENROAD) -no_init -exit flow/eco_hold.tcl)

# Setup repair by sizing on the hold stage's database, timed in every sign-off corner and mode
# (flow/eco_setup.tcl).
$(BUILD)/setup.sig: $(BUILD)/hold.odb $(SDC_ALL) flow/implementation.sdc flow/config.tcl flow/load.tcl flow/corners.tcl flow/routing.tcl flow/extract_corner.tcl flow/eco_ripup.tcl flow/eco_check.tcl flow/eco_reroute.tcl flow/eco_setup.tcl flow/eco_setup_check.tcl FORCE
	$(signature)

$(BUILD)/setup.odb: $(BUILD)/setup.sig
	$(call run_stage,setup,$(OPENROAD) -no_init -exit flow/eco_setup.tcl)

$(BUILD)/final.sig: $(BUILD)/$(FINAL_SOURCE).odb $(SDC_ALL) flow/implementation.sdc flow/config.tcl flow/load.tcl flow/corners.tcl flow/final.tcl flow/extract_corner.tcl FORCE
	$(signature)

$(BUILD)/final.odb: $(BUILD)/final.sig
	$(call run_stage,final,env FINAL_SOURCE=$(FINAL_SOURCE) $(OPENROAD) -no_init -exit flow/final.tcl)

$(BUILD)/final.gds: $(BUILD)/final.odb flow/gds.py
	$(call run_stage,gds,$(PYTHON_EXE) flow/gds.py $(BUILD)/final.def $@ $(SRAM_MACROS))

# hand-off views of the final database
VIEW_DIR := $(BUILD)/views
VIEW_MODES := func shift capture mbist
VIEW_CORNERS := slow typ fast
VIEWS := $(addprefix $(VIEW_DIR)/rtt_engine,.gds .lef .v _physical.v _slow.lib _fast.lib \
  $(VIEW_CORNERS:%=_%.spef) $(VIEW_MODES:%=_%.sdc))

views: $(VIEWS) $(VIEW_DIR)/check/views.log

$(VIEW_DIR)/rtt_engine.gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_DIR)/rtt_engine_%.spef: $(BUILD)/final.odb
	@mkdir -p $(@D)
	cp $(BUILD)/$(if $(filter typ,$*),final.spef,final_$*.spef) $@

# The abstract's signal pins then get the gate and diffusion area on their nets.
$(VIEW_DIR)/rtt_engine.lef $(VIEW_DIR)/rtt_engine.v $(VIEW_DIR)/rtt_engine_physical.v &: $(BUILD)/final.odb flow/config.tcl flow/views_abstract.tcl \
  scripts/views/abstract_antenna.py scripts/views/antenna.py
	@mkdir -p $(@D)
	$(call run_stage,views_abstract,$(OPENROAD) -no_init -exit flow/views_abstract.tcl)
	$(call run_stage,views_antenna,$(OPENROAD) -python -no_init -exit scripts/views/abstract_antenna.py $(BUILD)/final.odb $(VIEW_DIR)/rtt_engine.lef)

# one session a mode and corner for the clock arrivals, and one a corner for the Liberty
VIEW_SESSIONS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/sessions/$(mode)_$(corner).arrival))
.SECONDARY: $(VIEW_SESSIONS)

$(VIEW_DIR)/sessions/%.arrival: $(BUILD)/final.odb $(SDC_ALL) flow/config.tcl flow/corners.tcl flow/views.tcl
	@mkdir -p $(@D)
	$(call run_stage,views_$*,env VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) -no_init -exit flow/views.tcl)

# The model's session reads the input slews that the func session of its corner wrote.
$(VIEW_DIR)/rtt_engine_slow.lib $(VIEW_DIR)/rtt_engine_fast.lib: $(VIEW_DIR)/rtt_engine_%.lib: $(VIEW_DIR)/sessions/func_%.arrival \
  $(BUILD)/final.odb $(SDC_ALL) flow/config.tcl flow/corners.tcl flow/views.tcl
	$(call run_stage,views_model_$*,env VIEW_MODE=func VIEW_CORNER=$* VIEW_LIBERTY=1 \
	  $(OPENROAD) -no_init -exit flow/views.tcl)
	@test -s $@ || { echo "$@ was not written by its session"; exit 1; }

$(VIEW_DIR)/rtt_engine_%.sdc: $(VIEW_DIR)/sessions/%_slow.arrival $(VIEW_DIR)/sessions/%_typ.arrival \
  $(VIEW_DIR)/sessions/%_fast.arrival $(SDC_ALL) flow/views_sdc.tcl
	tclsh flow/views_sdc.tcl $* $(VIEW_DIR)/sessions $(BUILD)/final.odb $@

# Each view is read back by the tool that takes it. The views are no prerequisite of views-check,
# so that it never starts the flow, and a missing view fails it. The abstract's antenna data is
# compared with the final database.
VIEW_CHECK_DIR ?= $(VIEW_DIR)
VIEW_CHECK_LOGS ?= $(VIEW_DIR)/check
VIEW_CHECK_ODB ?= $(BUILD)/final.odb

.PHONY: views-check
views-check:
	@mkdir -p $(VIEW_CHECK_LOGS)
	VIEW_DIR=$(VIEW_CHECK_DIR) VIEW_LOGS=$(VIEW_CHECK_LOGS) VIEW_ODB=$(VIEW_CHECK_ODB) OPENROAD=$(OPENROAD) \
	  PYTHON_EXE=$(PYTHON_EXE) bash scripts/views/check_views.sh

$(VIEW_DIR)/check/views.log: $(VIEWS) $(BUILD)/final.odb scripts/views/check_views.sh scripts/views/check_abstract.tcl \
  scripts/views/check_antenna.py scripts/views/antenna.py scripts/views/check_liberty.tcl scripts/views/check_netlist.tcl \
  scripts/views/check_gds.py
	@$(MAKE) --no-print-directory views-check VIEW_CHECK_DIR=$(VIEW_DIR) VIEW_CHECK_LOGS=$(VIEW_DIR)/check

# pin, tap and clock tables of doc/integration.rst, from the final database and its clock check
INTEGRATION_RUN ?=
INTEGRATION_CLOCK_REPORT ?= $(BUILD)/clock/clock.rpt

.PHONY: integration-tables
integration-tables:
	@test -n "$(INTEGRATION_RUN)" || { echo "name the run: make integration-tables INTEGRATION_RUN=NAME"; exit 1; }
	INTEGRATION_RUN=$(INTEGRATION_RUN) INTEGRATION_CLOCK_REPORT=$(INTEGRATION_CLOCK_REPORT) \
	  $(OPENROAD) -no_init -exit scripts/views/integration_tables.tcl > $(BUILD)/integration_tables.log 2>&1 \
	  || { tail -n 20 $(BUILD)/integration_tables.log; exit 1; }

clean:
	rm -rf $(BUILD)

include scripts/measure.mk
include scripts/checks.mk
include scripts/sim.mk
include scripts/clock.mk
include scripts/ir.mk

# sign-off: the command on the final layout, then the project's own checks on the final netlist
SIGNOFF_JOBS ?= 8
# SIGNOFF_ARGS=--record renews runs/signoff.csv from this run's figures (commit the file after)
SIGNOFF_ARGS ?=
OWN_CHECKS := scan-check fourstate-check clock-check power gating memduty floorplan-check ir
# The clock check reads the final stage's SPEF of each corner, power and ir the nominal one.
final_checks := SIM_NETLIST=$(BUILD)/final.v CLOCK_ODB=$(BUILD)/final.odb CLOCK_SPEF_SLOW=$(BUILD)/final_slow.spef \
  CLOCK_SPEF_FAST=$(BUILD)/final_fast.spef MEASURE_ODB=$(BUILD)/final.odb MEASURE_SPEF=$(BUILD)/final.spef \
  MEMDUTY_NETLIST=$(BUILD)/final.v MEASURE_NETLIST=$(BUILD)/final.v MEASURE_DIR=$(BUILD)/measure_final \
  CHECK_ODB=$(BUILD)/final.odb

# The command and the own checks run side by side (scripts/signoff.sh).
signoff: gds views
	BUILD=$(BUILD) SIGNOFF_JOBS=$(SIGNOFF_JOBS) SIGNOFF_ARGS="$(SIGNOFF_ARGS)" OWN_CHECKS="$(OWN_CHECKS)" \
	  FINAL_CHECKS="$(final_checks)" \
	  MAKE="$(MAKE)" bash scripts/signoff.sh

# per-layer wire resistance and capacitance fitted to the extracted final database
# The fit runs in openroad -python, whose interpreter has the database module. The database is
# not a prerequisite, so that the target never starts the flow; a missing file fails the fit.
WIRE_RC_ODB ?= $(BUILD)/final.odb
WIRE_RC_SPEF ?= $(BUILD)/final.spef

.PHONY: wire-rc
wire-rc:
	@mkdir -p $(BUILD)
	$(OPENROAD) -python -exit scripts/rc/fit_wire_rc.py --odb $(WIRE_RC_ODB) --spef $(WIRE_RC_SPEF) \
	  --output flow/wire_rc.tcl > $(BUILD)/wire_rc.log 2>&1 || { tail -n 20 $(BUILD)/wire_rc.log; exit 1; }
	@sed -n '/^nets:/,$$p' $(BUILD)/wire_rc.log

# spare tables of doc/integration.rst, from the hand-off database
SPARE_ODB ?= $(BUILD)/final.odb

.PHONY: spare-tables
spare-tables:
	@test -n "$(INTEGRATION_RUN)" || { echo "name the run: make spare-tables INTEGRATION_RUN=NAME"; exit 1; }
	INTEGRATION_RUN=$(INTEGRATION_RUN) SPARE_ODB=$(SPARE_ODB) $(OPENROAD) -no_init -exit scripts/views/spare_tables.tcl \
	  > $(BUILD)/spare_tables.log 2>&1 || { tail -n 20 $(BUILD)/spare_tables.log; exit 1; }
