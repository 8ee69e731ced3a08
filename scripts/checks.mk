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

# The committed test inputs are what the model's generator writes, beside the version 1 files of
# the sequences that moved, and only the illegal and reserved sequences use a reserved channel.
CASES_VERSION_1 := README.rst $(foreach name,edge faint mixed partial32,$(foreach kind,cfg desc ref res smp,$(name).$(kind).hex))
CASES_RESERVED := 0 1 23 24 25 77 78

cases-check:
	@rm -rf $(BUILD)/cases
	@mkdir -p $(BUILD)/cases
	python3 model/gen_cases.py --output $(BUILD)/cases
	@status=0; \
	for file in $(CASES_VERSION_1); do \
	  [ -f tests/cases/$$file ] || { echo "cases-check: version 1 file $$file is missing"; status=1; }; \
	  [ ! -e $(BUILD)/cases/$$file ] || { echo "cases-check: the generator writes $$file"; status=1; }; \
	  cp tests/cases/$$file $(BUILD)/cases/ 2>/dev/null; \
	done; \
	diff -r tests/cases $(BUILD)/cases || status=1; \
	found=0; \
	for file in $(BUILD)/cases/*.desc.hex; do \
	  case " $(CASES_VERSION_1) " in *" $${file##*/} "*) continue ;; esac; \
	  case $$file in */illegal.desc.hex|*/reserved.desc.hex) continue ;; esac; \
	  step=0; \
	  for word in $$(grep -v '^//' $$file); do \
	    channel=$$(( 0x$$word & 0x7F )); \
	    for reserved in $(CASES_RESERVED); do \
	      [ $$channel -ne $$reserved ] || { echo "$$file: step $$step ($$word) is on reserved channel $$channel"; found=$$((found + 1)); }; \
	    done; \
	    step=$$((step + 1)); \
	  done; \
	done; \
	[ $$found -eq 0 ] || { echo "cases-check: $$found steps on reserved channels"; status=1; }; \
	[ $$status -eq 0 ] && echo "cases-check: generated cases equal the committed ones, no reserved channel outside illegal and reserved"; \
	exit $$status

ci:
	bash .ci/run
