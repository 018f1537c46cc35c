DESIGN := home_engine
BUILD := build/$(DESIGN)
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
THREADS ?= 4

export FLOW_HOME ?= /opt/orfs/flow

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

# SOURCES
RTL_LIST := rtl/files.f
RTL := $(shell sed -e 's@//.*@@' -e 's@#.*@@' $(RTL_LIST) 2>/dev/null)
SDC := constraints/common.sdc constraints/func.sdc constraints/shift.sdc
SETUP := flow/setup.tcl $(wildcard tools/pnr_hooks.tcl)
CONFIG := signoff/$(DESIGN).toml

.PHONY: all tools synth floorplan place cts route finish equivalence early check-floorplan check-final bench signoff ci clean

all: finish

$(BUILD) $(REPORTS) $(LOGS):
	mkdir -p $@

tools:
	@for command in $(TOOL_COMMANDS) signoff verilator; do \
	  command -v $$command > /dev/null || { echo "$$command is not installed"; exit 1; }; \
	done

# SYNTHESIS
synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(RTL_LIST) $(RTL) $(SDC) tools/synth.tcl | $(REPORTS) $(LOGS)
	rm -rf $(BUILD)/synth_stages
	$(synthesize) 2>&1 | tee $(LOGS)/synth.log

# LAYOUT
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
finish: $(BUILD)/final.gds

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(SDC) flow/floorplan.tcl flow/pdn.tcl $(SETUP)
	$(call run_stage,floorplan)

$(BUILD)/place.odb $(BUILD)/place.def $(BUILD)/place.v &: $(BUILD)/floorplan.odb $(SDC) flow/place.tcl $(SETUP)
	$(call run_stage,place)

$(BUILD)/cts.odb: $(BUILD)/place.odb $(SDC) flow/cts.tcl $(SETUP)
	$(call run_stage,cts)

$(BUILD)/route.odb: $(BUILD)/cts.odb $(SDC) flow/route.tcl $(SETUP)
	$(call run_stage,route)

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.gds &: $(BUILD)/route.odb $(SDC) flow/finish.tcl flow/stream_gds.py $(SETUP)
	$(call run_stage,finish)

# CHECKS
# The placed netlist against the RTL, with scan held off.
equivalence: $(BUILD)/equivalence/passed

$(BUILD)/equivalence/passed: $(BUILD)/place.v $(RTL_LIST) $(RTL) tools/equivalence.tcl
	rm -rf $(BUILD)/equivalence
	mkdir -p $(BUILD)/equivalence/in
	$(call write_reference,$(BUILD)/equivalence)
	$(call prove_equivalence,$(BUILD)/equivalence,$(BUILD)/place.v)
	touch $@

early: $(BUILD)/place.def
	signoff run $(CONFIG) --early $(BUILD)/place.def -j $(THREADS)

check-floorplan: $(BUILD)/place.odb scripts/check_floorplan.tcl
	$(call check_floorplan,$(BUILD)/place.odb)

check-final: $(BUILD)/final.odb scripts/check_floorplan.tcl
	$(call check_floorplan,$(BUILD)/final.odb)

BENCH_CHECKS := lock,design,bench,mutants

bench:
	signoff run $(CONFIG) --only $(BENCH_CHECKS) --out build/signoff/$(DESIGN).bench -j $(THREADS)

# SIGN-OFF
# The project's own checks follow the sign-off command.
OWN_CHECKS := check-final

signoff: $(BUILD)/final.gds $(BUILD)/final.def
	signoff run $(CONFIG) -j $(THREADS)
	$(MAKE) $(OWN_CHECKS)

# CONTINUOUS INTEGRATION
CI_STEPS := tools bench synth place equivalence early check-floorplan

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step FAILED"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD) build/signoff
