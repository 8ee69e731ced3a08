# checks run by CI on the placed design and the committed test inputs

CHECK_ODB ?= $(BUILD)/placed.odb
CHECK_DIR ?= $(BUILD)/check
CHECK_START_ODB ?= $(BUILD)/floorplan.odb
CHECK_MODES := func shift capture mbist

.PHONY: flow-check floorplan-check cases-check ci

# every mode: no unconstrained endpoint, no constraint that matches nothing, legal macros, connected supplies
flow-check: $(CHECK_ODB)
	@mkdir -p $(BUILD)/check
	@for mode in $(CHECK_MODES); do \
	  log=$(BUILD)/check/$$mode.log; \
	  CHECK_ODB=$(CHECK_ODB) CHECK_MODE=$$mode $(OPENROAD) -no_init -exit scripts/check_constraints.tcl > $$log 2>&1 \
	    || { grep -v '^\[INFO' $$log | tail -n 20; exit 1; }; \
	  if grep -E 'not found|\[ERROR|^Error' $$log; then echo "$$mode: constraint or tool error"; exit 1; fi; \
	  if sed -n '/^check_setup .* begin$$/,/^check_setup .* end$$/p' $$log | grep -v '^check_setup' | grep .; then \
	    echo "$$mode: check_setup is not clean"; exit 1; fi; \
	  grep -q "^constraint and layout check $$mode: passed" $$log || { echo "$$mode: no verdict"; exit 1; }; \
	  echo "$$mode: constraints and layout clean"; \
	done

# floorplan, pins, supply taps and scan chains against the targets
floorplan-check: $(CHECK_START_ODB) $(CHECK_ODB)
	@mkdir -p $(CHECK_DIR)
	CHECK_ODB=$(CHECK_START_ODB) CHECK_STAGE=floorplan CHECK_REPORT=$(CHECK_DIR)/floorplan_start.txt \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan_start.log 2>&1 \
	  || { grep -E '^FAIL|check' $(CHECK_DIR)/floorplan_start.log; exit 1; }
	CHECK_ODB=$(CHECK_ODB) CHECK_STAGE=placed CHECK_REPORT=$(CHECK_DIR)/floorplan_placed.txt \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan_placed.log 2>&1 \
	  || { grep -E '^FAIL|check' $(CHECK_DIR)/floorplan_placed.log; exit 1; }
	@grep -c '^ok' $(CHECK_DIR)/floorplan_start.txt $(CHECK_DIR)/floorplan_placed.txt

# the committed test inputs are what the model's generator writes
cases-check:
	@rm -rf $(BUILD)/cases
	@mkdir -p $(BUILD)/cases
	python3 model/gen_cases.py --output $(BUILD)/cases
	diff -r tests/cases $(BUILD)/cases

ci:
	bash .ci/run
