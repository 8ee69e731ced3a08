CLOCK_ODB ?= build/rtt_engine/final.odb
CLOCK_SPEF_SLOW ?=
CLOCK_SPEF_FAST ?=
CLOCK_DIR ?= build/rtt_engine/clock
CLOCK_MAX_INSERTION ?= 3.0
CLOCK_MAX_SKEW ?= 0.6
CLOCK_THREADS ?= 1
OPENROAD ?= openroad

clock_modes := func shift capture mbist
clock_corners := slow fast
clock_sessions := $(foreach mode,$(clock_modes),$(foreach corner,$(clock_corners),$(CLOCK_DIR)/$(mode)_$(corner).tsv))

.PHONY: clock-check FORCE

# one session for each mode and corner
# The sessions always run, because the database and SPEF names are variables that make cannot compare.
$(clock_sessions): $(CLOCK_DIR)/%.tsv: FORCE
	@mkdir -p $(CLOCK_DIR)
	@rm -f $@
	CLOCK_ODB=$(CLOCK_ODB) CLOCK_MODE=$(word 1,$(subst _, ,$*)) CLOCK_CORNER=$(word 2,$(subst _, ,$*)) \
	  CLOCK_SPEF="$(if $(filter %_slow,$*),$(CLOCK_SPEF_SLOW),$(CLOCK_SPEF_FAST))" CLOCK_OUT=$@ CLOCK_THREADS=$(CLOCK_THREADS) \
	  $(OPENROAD) -no_init -exit scripts/clock/clock_tree.tcl > $(CLOCK_DIR)/$*.log 2>&1 \
	  || { grep -E 'CLOCK FAIL|ERROR|Error' $(CLOCK_DIR)/$*.log || tail -n 20 $(CLOCK_DIR)/$*.log; exit 1; }

clock-check: $(clock_sessions) scripts/clock/clock_report.tcl
	tclsh scripts/clock/clock_report.tcl --odb $(CLOCK_ODB) --max-insertion $(CLOCK_MAX_INSERTION) \
	  --max-skew $(CLOCK_MAX_SKEW) --report $(CLOCK_DIR)/clock.rpt $(clock_sessions)
