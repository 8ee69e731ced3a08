DESIGN := rtt_engine
BUILD := build/$(DESIGN)
SDC_FILE ?= flow/constraints/func.sdc

YOSYS ?= yosys
OPENROAD ?= openroad

export SDC_FILE
export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen

RTL := $(sort $(wildcard rtl/*.sv))
SDC_ALL := $(sort $(wildcard flow/constraints/*.sdc))

.PHONY: synth floorplan pdn place cts clean FORCE
.DELETE_ON_ERROR:

synth: $(BUILD)/synth.v
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/grid.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/cts.odb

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

$(BUILD)/placed.sig: $(BUILD)/grid.odb $(SDC_ALL) flow/config.tcl flow/load.tcl flow/scan.tcl flow/pins.tcl flow/place.tcl FORCE
	$(signature)

$(BUILD)/placed.odb: $(BUILD)/placed.sig
	$(call run_stage,place,$(OPENROAD) -no_init -exit flow/place.tcl)

$(BUILD)/cts.sig: $(BUILD)/placed.odb $(SDC_ALL) flow/config.tcl flow/load.tcl flow/scan.tcl flow/cts.tcl FORCE
	$(signature)

$(BUILD)/cts.odb: $(BUILD)/cts.sig
	$(call run_stage,cts,$(OPENROAD) -no_init -exit flow/cts.tcl)

clean:
	rm -rf $(BUILD)

include scripts/measure.mk
include scripts/checks.mk
