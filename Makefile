DESIGN := home_engine
ECO := home_engine_eco1
LEVEL ?= $(DESIGN)
BASE := build/$(DESIGN)
BUILD := build/$(LEVEL)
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
CONFIG := signoff/$(LEVEL).toml

.PHONY: all tools model ucode picture synth floorplan place cts route finish views equivalence early check-floorplan check-final bench signoff signoff-level ci clean

all: finish

$(BUILD) $(REPORTS) $(LOGS):
	mkdir -p $@

tools:
	@for command in $(TOOL_COMMANDS) signoff verilator; do \
	  command -v $$command > /dev/null || { echo "$$command is not installed"; exit 1; }; \
	done

# PROTOCOL MODELS
# The Murphi models run outside CI: about five minutes together on four threads.
model:
	model/run.sh

# MICROCODE
# The image is committed; this rebuilds it and checks the assembler against its failure cases.
ucode:
	tclsh ucode/assemble.tcl ucode/handlers.uc ucode/handlers.hex
	tclsh ucode/check_assembler.tcl

# CONTENT STAMPS
# Stages depend on the content of their inputs, not on their dates: a stamp is rewritten only
# when its file's content changes, so a file that is checked out or written again unchanged
# redoes nothing.
STAMPS := $(BUILD)/stamps
stamp = $(patsubst %,$(STAMPS)/%.sha256,$(1))

.NOTINTERMEDIATE: $(STAMPS)/%.sha256

$(STAMPS)/%.sha256: %
	@mkdir -p $(@D)
	@sha256sum < $< > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

ifeq ($(LEVEL),$(DESIGN))
# SYNTHESIS
synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(call stamp,$(RTL_LIST) $(RTL) $(SDC) tools/synth.tcl) | $(REPORTS) $(LOGS)
	rm -rf $(BUILD)/synth_stages
	$(synthesize) 2>&1 | tee $(LOGS)/synth.log

# LAYOUT
floorplan: $(BUILD)/floorplan.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
finish: $(BUILD)/final.gds

$(BUILD)/floorplan.odb: $(call stamp,$(BUILD)/synth.v $(SDC) flow/floorplan.tcl flow/pdn.tcl flow/spares.tcl $(SETUP)) | $(LOGS)
	$(call run_stage,floorplan)

$(BUILD)/place.odb $(BUILD)/place.def $(BUILD)/place.v &: $(call stamp,$(BUILD)/floorplan.odb $(SDC) flow/place.tcl $(SETUP))
	$(call run_stage,place)

$(BUILD)/cts.odb: $(call stamp,$(BUILD)/place.odb $(SDC) flow/cts.tcl $(SETUP))
	$(call run_stage,cts)

$(BUILD)/route.odb: $(call stamp,$(BUILD)/cts.odb $(SDC) flow/route.tcl $(SETUP))
	$(call run_stage,route)

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.gds &: $(call stamp,$(BUILD)/route.odb $(SDC) \
  flow/finish.tcl scripts/feed_points.tcl flow/stream_gds.py $(SETUP))
	$(call run_stage,finish)

else
# ECO 1: STATUS.corrected
# Release 1.1's RTL, flow and settings stay as they are, so that the level home_engine rebuilds its
# final database. The RTL and test changes are patches, applied to a copy of rtl/ and tb/ in this
# level's build folder. The patched RTL is synthesized only for the equivalence check; the layout
# is the ECO script's rewiring of spare cells on release 1.1's final database.
ECO_SOURCES := $(BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/tb.patch
BENCH_SOURCES := $(wildcard tb/*.sv) tb/files.f

$(ECO_SOURCES)/patched: $(call stamp,$(ECO_PATCHES) $(RTL_LIST) $(RTL) $(BENCH_SOURCES) design.json eco/design.py)
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -p1 -d $(ECO_SOURCES) < $$patch || exit 1; done
	sed 's@^rtl/@$(ECO_SOURCES)/rtl/@' $(RTL_LIST) > $(ECO_SOURCES)/rtl/files.f
	python3 eco/design.py design.json $(ECO_SOURCES) $(BUILD)/design.json
	touch $@

synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(ECO_SOURCES)/patched $(call stamp,$(SDC) tools/synth.tcl) | $(REPORTS) $(LOGS)
	rm -rf $(BUILD)/synth_stages
	$(call synthesize_list,$(ECO_SOURCES)/rtl/files.f) 2>&1 | tee $(LOGS)/synth.log

# The start is release 1.1's final database, which the level home_engine builds.
finish: $(BUILD)/final.gds

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final_power.v $(BUILD)/final.gds \
  $(REPORTS)/scan_chains.rpt &: $(call stamp,$(BASE)/final.odb $(BASE)/reports/scan_chains.rpt $(SDC) \
  flow/eco_corrected.tcl flow/stream_gds.py $(SETUP)) | $(REPORTS) $(LOGS)
	$(run_eco)

endif

# LAYOUT PICTURES
# The floorplan (macros, keep-out, pin groups, spare cells, cell density) and the routed
# layout, both drawn for a width of 640 pixels.
# On the ECO level a third picture shows the wiring of the nets that the ECO routed and the spare
# cells that it took.
ECO_PICTURE := $(if $(filter $(ECO),$(LEVEL)),$(REPORTS)/eco.png)
ECO_LISTS := $(if $(filter $(ECO),$(LEVEL)),$(REPORTS)/eco_nets.rpt $(REPORTS)/eco_cells.rpt)

picture: $(REPORTS)/floorplan.png $(REPORTS)/routed.png $(ECO_PICTURE)

$(REPORTS)/floorplan.png $(REPORTS)/routed.png $(ECO_PICTURE) &: $(BUILD)/final.def flow/picture.py | $(REPORTS) $(LOGS)
	$${PYTHON_EXE:-python3} flow/picture.py $(BUILD)/final.def $(REPORTS) $(ECO_LISTS) > $(LOGS)/picture.log 2>&1

# HAND-OFF VIEWS
# Everything that chip integration takes, in one folder, from the final database. These stages
# depend on content: a stamp is rewritten only when its file's content changes, so a file that
# is written again unchanged redoes nothing. Each corner's timing model comes from a session of
# its own, and each mode's SDC too.
VIEWS := $(BUILD)/views
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.gds .lef _ss.lib _ff.lib .v _power.v _ss.spef _ff.spef _func.sdc _shift.sdc)

views: $(VIEW_FILES)

.NOTINTERMEDIATE: $(BUILD)/model_check/block_%.tsv

$(VIEWS)/$(DESIGN).gds: $(call stamp,$(BUILD)/final.gds)
$(VIEWS)/$(DESIGN).v: $(call stamp,$(BUILD)/final.v)
$(VIEWS)/$(DESIGN)_power.v: $(call stamp,$(BUILD)/final_power.v)
$(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN)_power.v:
	mkdir -p $(@D)
	cp $(patsubst $(STAMPS)/%.sha256,%,$<) $@

VIEW_INPUTS := $(call stamp,$(BUILD)/final.odb $(SDC) flow/views.tcl $(SETUP))

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN)_ss.spef &: $(VIEW_INPUTS) | $(LOGS)
	$(call run_views,ss)

$(VIEWS)/$(DESIGN)_ff.lib $(VIEWS)/$(DESIGN)_ff.spef &: $(VIEW_INPUTS) | $(LOGS)
	$(call run_views,ff)

# The SDC of a mode names the reference registers of its port budgets at the slow corner.
$(VIEWS)/$(DESIGN)_%.sdc: $(STAMPS)/constraints/%.sdc.sha256 \
  $(call stamp,$(BUILD)/final.odb constraints/common.sdc $(VIEWS)/$(DESIGN)_ss.spef flow/view_sdc.tcl $(SETUP)) | $(LOGS)
	$(call write_view_sdc,$*,ss)

# MODEL AGAINST THE BLOCK
# Setup and hold at the inputs and clock to output at the outputs, from the timing model and
# from the block's own netlist and parasitics, by port group at each corner.
.PHONY: check-views check-views-fault

MODEL_CHECK := $(BUILD)/model_check

check-views: $(REPORTS)/model_check_ss.rpt $(REPORTS)/model_check_ff.rpt

$(MODEL_CHECK)/block_%.tsv: $(call stamp,$(VIEWS)/$(DESIGN).v $(SDC) scripts/check_model.tcl $(SETUP)) \
  $(STAMPS)/$(VIEWS)/$(DESIGN)_%.spef.sha256 | $(LOGS)
	mkdir -p $(@D)
	$(call time_block_ports,$*,$@)

$(REPORTS)/model_check_%.rpt: $(MODEL_CHECK)/block_%.tsv $(STAMPS)/$(VIEWS)/$(DESIGN)_%.lib.sha256 \
  $(call stamp,$(VIEWS)/$(DESIGN).lef scripts/check_model.tcl) | $(REPORTS)
	$(call check_model,$*,$<,$(VIEWS)/$(DESIGN)_$*.lib,$@)

# The check must fail on a model with one arc changed: the hold of xbar_in_flit[0] at SS,
# made 25 ps shorter. The target passes only when the check fails on that pin.
check-views-fault: $(MODEL_CHECK)/block_ss.tsv $(VIEWS)/$(DESIGN)_ss.lib $(VIEWS)/$(DESIGN).lef scripts/shift_arc.tcl
	tclsh scripts/shift_arc.tcl $(VIEWS)/$(DESIGN)_ss.lib 'xbar_in_flit[0]' hold_rising -25 $(MODEL_CHECK)/fault_ss.lib
	if $(call check_model,ss,$<,$(MODEL_CHECK)/fault_ss.lib,$(MODEL_CHECK)/fault_ss.rpt); then \
	  echo "the check passed a model with a changed arc"; exit 1; \
	fi
	grep 'FAIL xbar_in_flit\[0\]: hold' $(MODEL_CHECK)/fault_ss.rpt

# CHECKS
# The placed netlist against the RTL, with scan held off.
equivalence: $(BUILD)/equivalence/passed

$(BUILD)/equivalence/passed: $(BUILD)/place.v $(RTL_LIST) $(RTL) tools/equivalence.tcl
	rm -rf $(BUILD)/equivalence
	mkdir -p $(BUILD)/equivalence/in
	$(call write_reference,$(BUILD)/equivalence)
	$(call prove_equivalence,$(BUILD)/equivalence,$(BUILD)/place.v)
	touch $@

# The ECO level is not placed in CI, so its constraints are judged on its synthesized netlist.
EARLY_INPUT := $(if $(filter $(ECO),$(LEVEL)),$(BUILD)/synth.v,$(BUILD)/place.def)

early: $(EARLY_INPUT)
	signoff run $(CONFIG) --early $(EARLY_INPUT) -j $(THREADS)

check-floorplan: $(BUILD)/place.odb scripts/check_floorplan.tcl
	$(call check_floorplan,$(BUILD)/place.odb)

check-final: $(BUILD)/final.odb scripts/check_floorplan.tcl
	$(call check_floorplan,$(BUILD)/final.odb)

# Insertion delay and skew of both clocks, and the SLVT share, on the routed database.
check-clocks: $(BUILD)/final.odb scripts/check_clocks.tcl
	$(check_clocks)

# CHECKS OF THE FINAL NETLIST AND LAYOUT
# Cell models are written from the slow-corner Liberty of the three thresholds, as sign-off does.
.PHONY: scan-shift reset-x bus-plan

SIM_DIR := $(BUILD)/sim
KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBERTY := $(foreach vt,RVT LVT SLVT,$(wildcard $(KIT_LIBERTY)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))
NETLIST_MODELS := $(BUILD)/final.v $(SIM_DIR)/cells.v models/fakeram_256x128.v models/fakeregfile_64x64.v \
  models/fakeregfile_128x64.v

$(SIM_DIR)/cells.v: scripts/scan_shift.tcl
	mkdir -p $(SIM_DIR)
	tclsh scripts/scan_shift.tcl models $@ $(CELL_LIBERTY)

$(SIM_DIR)/scan_chains.svh: $(BUILD)/final.v $(REPORTS)/scan_chains.rpt scripts/scan_shift.tcl
	mkdir -p $(SIM_DIR)
	tclsh scripts/scan_shift.tcl chains $(BUILD)/final.v $(REPORTS)/scan_chains.rpt $@

scan-shift: scripts/scan_shift.sv $(SIM_DIR)/scan_chains.svh $(NETLIST_MODELS) | $(LOGS)
	$(call simulate_netlist,scan_shift_tb,+incdir+$(SIM_DIR) scripts/scan_shift.sv $(NETLIST_MODELS),$(LOGS)/scan_shift.log)

reset-x: scripts/reset_x_check.sv $(NETLIST_MODELS) | $(LOGS)
	$(call simulate_netlist,reset_x_check_tb,scripts/reset_x_check.sv $(NETLIST_MODELS),$(LOGS)/reset_x_check.log)

bus-plan: $(BUILD)/final.odb scripts/bus_plan.tcl | $(LOGS)
	$(call check_bus_plan,$(BUILD)/final.odb)

# HOLD BUFFERS
# The buffers that hold repair added, by kind and by the registers or SRAM pins that they serve,
# from the final database at FF. A report of figures, not a check of the sign-off.
.PHONY: hold-buffers

hold-buffers: $(REPORTS)/hold_buffers.rpt

$(REPORTS)/hold_buffers.rpt: $(BUILD)/final.odb scripts/hold_buffers.tcl $(SDC) $(SETUP) | $(REPORTS) $(LOGS)
	$(call count_hold_buffers)

# PATHS OF THE ECO
# Setup at SS and hold at FF on the sign-off's parasitics of this level: the block's worst and,
# on the ECO level, the worst path through each cell that the ECO took. A report of figures.
.PHONY: eco-paths

eco-paths: $(BUILD)/final.odb scripts/eco_paths.tcl $(SDC) $(SETUP) | $(REPORTS) $(LOGS)
	$(call report_eco_paths)

# SUPPLY FEED POINTS
# Where the hub's bump pads cover the M9 straps, written as sign-off's power sources.
.PHONY: feed-points

feed-points: $(BUILD)/feed_points.toml

$(BUILD)/feed_points.toml: $(BUILD)/final.odb scripts/feed_points.tcl | $(LOGS)
	$(call find_feed_points,$(LOGS)/feed_points.log)

# IR DROP AT EVERY LANDING OF THE BUMP GRID
# The hub may land its bump grid anywhere. One period of the checkerboard is covered in steps of
# 12.5 um: 8 offsets in x and 4 in y from the origin in the integration notes. Each landing gets
# its own feed points, a copy of the sign-off configuration with those sources, and a sign-off
# run of the ir check alone in a folder of its own. Run with -j to take several at once.
.PHONY: ir-landings

IR_LANDINGS_DIR := $(BUILD)/ir_landings
IR_OFFSETS_X := 0 12.5 25 37.5 50 62.5 75 87.5
IR_OFFSETS_Y := 0 12.5 25 37.5
IR_LANDINGS := $(foreach x,$(IR_OFFSETS_X),$(foreach y,$(IR_OFFSETS_Y),x$(x)_y$(y)))

ir-landings: $(REPORTS)/ir_landings.rst

.NOTINTERMEDIATE: $(IR_LANDINGS_DIR)/%/feed.toml $(IR_LANDINGS_DIR)/%/landing.toml

$(REPORTS)/ir_landings.rst: $(foreach landing,$(IR_LANDINGS),$(IR_LANDINGS_DIR)/$(landing)/out/report.json) \
  scripts/ir_landings.py | $(REPORTS)
	python3 scripts/ir_landings.py table $(IR_LANDINGS_DIR) $@ $(IR_LANDINGS)

$(IR_LANDINGS_DIR)/%/feed.toml: $(BUILD)/final.odb scripts/feed_points.tcl | $(LOGS)
	mkdir -p $(@D)
	export HE_BUMP_ORIGIN="$$(echo $* | tr 'xy_' '  ' | awk '{print 42.08 + $$1, 19.23 + $$2}')"; \
	export HE_FEED_POINTS=$@; \
	$(call find_feed_points,$(@D)/feed_points.log)

$(IR_LANDINGS_DIR)/%/landing.toml: $(IR_LANDINGS_DIR)/%/feed.toml $(CONFIG) scripts/ir_landings.py
	python3 scripts/ir_landings.py configure $(CONFIG) $< $@

# The folder is emptied by each run, and a run that fails leaves its report for the table.
$(IR_LANDINGS_DIR)/%/out/report.json: $(IR_LANDINGS_DIR)/%/landing.toml
	signoff run $< --only ir --out $(@D) -j 1 > $(IR_LANDINGS_DIR)/$*/run.log 2>&1 || true
	test -f $@

BENCH_CHECKS := lock,design,bench,coverage,mutants

bench: $(if $(filter $(ECO),$(LEVEL)),$(BUILD)/src/patched)
	signoff run $(CONFIG) --only $(BENCH_CHECKS) --out build/signoff/$(LEVEL).bench -j $(THREADS)

# SIGN-OFF
# The project's own checks follow the sign-off command.
OWN_CHECKS := check-final check-clocks scan-shift reset-x bus-plan check-views

# The own checks run even when the sign-off command fails, and a level fails if either does.
signoff-level: $(BUILD)/synth.v $(BUILD)/final.gds $(BUILD)/final.def views
	status=0; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status

# Both levels: release 1.1 is built first, since it is the ECO's start, then the two are signed off
# side by side, each with THREADS threads and a log of its own.
signoff:
	$(MAKE) LEVEL=$(DESIGN) finish views
	$(MAKE) LEVEL=$(ECO) finish views synth
	status=0; \
	jobs=""; \
	for level in $(DESIGN) $(ECO); do \
	  $(MAKE) LEVEL=$$level signoff-level > build/signoff_$$level.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for level in $(DESIGN) $(ECO); do \
	  echo "=== $$level"; grep -E '^SIGNOFF|passed, .* failed|FAIL|Error' build/signoff_$$level.log; \
	done; \
	exit $$status

# CONTINUOUS INTEGRATION
# Two lanes: the bench checks (with coverage and mutants) beside the flow from synthesis to
# the placed database. The bench lane then takes the ECO level: its patched copy, synthesis,
# early checks on that netlist and its bench. Each lane keeps its own thread count, so the two
# fill 14 cores.
CI_BENCH_THREADS := 6
CI_FLOW_THREADS := 8
CI_FLOW_STEPS := tools synth place equivalence early check-floorplan
CI_ECO_STEPS := synth early bench

ci:
	@mkdir -p build; \
	{ $(MAKE) --no-print-directory bench THREADS=$(CI_BENCH_THREADS) && \
	  $(MAKE) --no-print-directory LEVEL=$(ECO) $(CI_ECO_STEPS) BENCH_CHECKS=lock,design,bench \
	    THREADS=$(CI_BENCH_THREADS); } > build/ci_bench.log 2>&1 & \
	bench_job=$$!; \
	passed=0; failed=0; \
	for step in $(CI_FLOW_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step THREADS=$(CI_FLOW_THREADS); then \
	    passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step FAILED"; \
	  fi; \
	done; \
	echo "=== bench"; \
	if wait $$bench_job; then \
	  passed=$$((passed + 1)); status=passed; \
	else \
	  failed=$$((failed + 1)); status=FAILED; \
	fi; \
	cat build/ci_bench.log; \
	echo "=== bench $$status"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD) build/signoff
