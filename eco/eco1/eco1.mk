# ECO 1 as a metal-only change, as run at 89a098f (there scripts/eco.mk and the Makefile), kept for reference
ECO1 := build/rtt_engine_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/tb.patch eco/eco1/cases.patch
ECO1_RESERVED := 0 1 23 24 25 77 78
eco1_inputs := $(RTL) $(wildcard model/*.py) $(wildcard tb/*.sv tb/sram/*.sv) $(wildcard tests/cases/*)
eco1_patch := patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch

.PHONY: eco1-sources eco1-model-test eco1-cases-check eco1-cases-patch

eco1-sources: $(ECO1_SRC)/sources.done

$(ECO1)/sources.sig: $(eco1_inputs) $(ECO1_PATCHES) FORCE
	$(signature)

# patched copy of rtl/, model/, tb/ and tests/cases/
$(ECO1_SRC)/sources.done: $(ECO1)/sources.sig
	@rm -rf $(ECO1_SRC) $(ECO1)/src.new
	@mkdir -p $(ECO1)/src.new/model $(ECO1)/src.new/tests
	cp -r rtl tb $(ECO1)/src.new/
	cp model/*.py $(ECO1)/src.new/model/
	cp -r tests/cases $(ECO1)/src.new/tests/
	@for file in $(ECO1_PATCHES); do \
	  echo "$(eco1_patch) < $$file"; \
	  (cd $(ECO1)/src.new && $(eco1_patch)) < $$file || { echo "eco1-sources: $$file does not apply"; exit 1; }; \
	done
	@if find $(ECO1)/src.new -name '*.rej' -o -name '*.orig' | grep .; then echo "eco1-sources: rejected hunks"; exit 1; fi
	mv $(ECO1)/src.new $(ECO1_SRC)
	@touch $@

eco1-model-test: $(ECO1_SRC)/sources.done
	python3 -m pytest -q -p no:cacheprovider $(ECO1_SRC)/model

# The generator in the copy must write exactly the copy's cases, and only the illegal and reserved
# sequences may place a descriptor on a reserved channel.
eco1-cases-check: $(ECO1_SRC)/sources.done
	@rm -rf $(ECO1)/cases
	@mkdir -p $(ECO1)/cases
	python3 $(ECO1_SRC)/model/gen_cases.py --output $(ECO1)/cases
	diff -r $(ECO1_SRC)/tests/cases $(ECO1)/cases
	@found=0; \
	for file in $(ECO1_SRC)/tests/cases/*.desc.hex; do \
	  case $$file in */illegal.desc.hex|*/reserved.desc.hex) continue ;; esac; \
	  step=0; \
	  for word in $$(grep -v '^//' $$file); do \
	    channel=$$(( 0x$$word & 0x7F )); \
	    for reserved in $(ECO1_RESERVED); do \
	      if [ $$channel -eq $$reserved ]; then \
	        echo "$$file: step $$step ($$word) is on reserved channel $$channel"; found=$$((found + 1)); \
	      fi; \
	    done; \
	    step=$$((step + 1)); \
	  done; \
	done; \
	[ $$found -eq 0 ] || { echo "eco1-cases-check: $$found steps on reserved channels"; exit 1; }
	@echo "eco1-cases-check: generated cases equal the patched copy, no reserved channel outside illegal and reserved"

# eco/eco1/cases.patch is generated: the base's cases against the output of the generator patched
# by eco/eco1/model.patch
eco1-cases-patch:
	@rm -rf $(ECO1)/cases-patch
	@mkdir -p $(ECO1)/cases-patch/model $(ECO1)/cases-patch/a/tests $(ECO1)/cases-patch/b/tests/cases
	cp model/*.py $(ECO1)/cases-patch/model/
	(cd $(ECO1)/cases-patch && $(eco1_patch)) < eco/eco1/model.patch
	cp -r tests/cases $(ECO1)/cases-patch/a/tests/
	python3 $(ECO1)/cases-patch/model/gen_cases.py --output $(ECO1)/cases-patch/b/tests/cases
	(cd $(ECO1)/cases-patch && diff -ruN a/tests/cases b/tests/cases > cases.diff; test $$? -le 1)
	sed -E -e '/^diff /d' -e 's/^((---|\+\+\+) [^\t]*)\t.*/\1/' $(ECO1)/cases-patch/cases.diff > eco/eco1/cases.patch
	@echo "eco/eco1/cases.patch: $$(grep -c '^+++ ' eco/eco1/cases.patch) files"
# ECO 1: a metal-only change on the base's final database
# Its RTL is synthesized from the patched copy for the equivalence check. The patch takes spares
# and cuts the changed nets' wires, the router routes those nets alone, and the final stage, the
# GDS and the views run on the result as on the base's (BUILD=$(ECO1) FINAL_SOURCE=metal).
ECO1 := build/rtt_engine_eco1

define run_eco1
@echo "eco1 $(1): $(2) > $(ECO1)/$(1).log"
@mkdir -p $(ECO1)
@start=$$(date +%s); $(2) > $(ECO1)/$(1).log 2>&1 || { tail -n 20 $(ECO1)/$(1).log; exit 1; }; \
  echo "eco1 $(1): $$(( $$(date +%s) - start )) s" | tee $(ECO1)/$(1).time
endef

ifeq ($(BUILD),build/$(DESIGN))
.PHONY: eco1
eco1: $(ECO1)/synth.v $(ECO1)/metal.odb
	$(MAKE) --no-print-directory BUILD=$(ECO1) FINAL_SOURCE=metal $(ECO1)/final.gds views
	$(call run_eco1,report,env BUILD_DIR=$(ECO1) $(OPENROAD) -no_init -exit eco/eco1/report.tcl)

$(ECO1)/synth.sig: eco1-sources flow/config.tcl flow/synth.tcl flow/abc.script FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO1)/src/rtl/*.sv flow/config.tcl flow/synth.tcl flow/abc.script > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1)/synth.v: $(ECO1)/synth.sig
	$(call run_eco1,synth,env RTL_DIR=$(ECO1)/src/rtl BUILD_DIR=$(ECO1) $(YOSYS) -c flow/synth.tcl)

$(ECO1)/patch.sig: $(BUILD)/final.odb flow/config.tcl eco/eco1/patch.tcl FORCE
	$(signature)

$(ECO1)/patched.def: $(ECO1)/patch.sig
	$(call run_eco1,patch,env ECO_BASE=$(BUILD)/final.odb ECO_DIR=$(ECO1) $(OPENROAD) -no_init -exit eco/eco1/patch.tcl)

$(ECO1)/metal.sig: $(ECO1)/patched.def flow/config.tcl flow/routing.tcl eco/eco1/route.py eco/eco1/splice.py \
  eco/eco1/merge.tcl FORCE
	$(signature)

$(ECO1)/metal.odb: $(ECO1)/metal.sig
	@rm -f $(ECO1)/freed_nets.txt
	@for attempt in 1 2 3 4; do \
	  echo "eco1 route, attempt $$attempt: $(ECO1)/route_$$attempt.log"; \
	  env ECO_DIR=$(ECO1) $(OPENROAD) -python -no_init -exit eco/eco1/route.py > $(ECO1)/route_$$attempt.log 2>&1; status=$$?; \
	  grep '^eco1 route' $(ECO1)/route_$$attempt.log; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ] || [ $$attempt -eq 4 ]; then tail -n 20 $(ECO1)/route_$$attempt.log; exit 1; fi; \
	done
	$(call run_eco1,splice,$(PYTHON_EXE) eco/eco1/splice.py $(ECO1)/patched.def $(ECO1)/changed_routed.def \
	  $(ECO1)/rerouted_nets.txt $(ECO1)/spliced.def)
	$(call run_eco1,merge,env ECO_DIR=$(ECO1) $(OPENROAD) -no_init -exit eco/eco1/merge.tcl)
endif

# metal that ECO 1 added (and removed, on datatype 99) against the base, for the run record
.PHONY: eco1-picture
eco1-picture:
	$(PYTHON_EXE) scripts/eco/eco_picture.py $(BUILD)/final.gds $(ECO1)/final.gds $(ECO1)/eco_changed.png \
	  $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

