DESIGN := home_engine
ECO := home_engine_eco1
ECO2 := home_engine_eco2
ECO_LEVELS := $(ECO) $(ECO2)
LEVELS := $(DESIGN) $(ECO_LEVELS)
LEVEL ?= $(DESIGN)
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

# Releases 1.1 and 1.2 load the workaround image instead (Integration notes, section Workaround
# for releases 1.1 and 1.2). It is committed as well.
.PHONY: ucode-workaround

ucode-workaround:
	tclsh ucode/assemble.tcl ucode/workaround.uc ucode/workaround.hex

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

else ifneq ($(filter $(ECO_LEVELS),$(LEVEL)),)
# METAL-ONLY ECOS
# Release 1.1's RTL, flow and settings stay as they are, so that the level home_engine rebuilds its
# final database. The RTL and test changes of each ECO are patches, applied in order to a copy of
# rtl/ and tb/ in the level's build folder. The patched RTL is synthesized only for the equivalence
# check; the layout is the ECO script's rewiring of spare cells on the previous level's final
# database. ECO 1 (release 1.2) reports corrections in STATUS; ECO 2 (release 1.3) keeps a
# multicast with an empty mask out of the request slots.
ifeq ($(LEVEL),$(ECO))
BASE := build/$(DESIGN)
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_SCRIPT := flow/eco_corrected.tcl
else
BASE := build/$(ECO)
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/eco2/rtl.patch eco/eco2/tb.patch
ECO_SCRIPT := flow/eco_empty_multicast.tcl
endif
ECO_SOURCES := $(BUILD)/src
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

# The start is the previous level's final database, which that level's make builds.
finish: $(BUILD)/final.gds

$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final_power.v $(BUILD)/final.gds \
  $(REPORTS)/scan_chains.rpt &: $(call stamp,$(BASE)/final.odb $(BASE)/reports/scan_chains.rpt $(SDC) \
  $(ECO_SCRIPT) flow/eco_common.tcl flow/eco_finish.tcl flow/stream_gds.py $(SETUP)) | $(REPORTS) $(LOGS)
	$(run_eco)

else
$(error LEVEL must be one of $(LEVELS))
endif

# LAYOUT PICTURES
# The floorplan (macros, keep-out, pin groups, spare cells, cell density) and the routed
# layout, both drawn for a width of 640 pixels.
# On the ECO level a third picture shows the wiring of the nets that the ECO routed and the spare
# cells that it took.
ECO_PICTURE := $(if $(filter $(ECO_LEVELS),$(LEVEL)),$(REPORTS)/eco.png)
ECO_LISTS := $(if $(filter $(ECO_LEVELS),$(LEVEL)),$(REPORTS)/eco_nets.rpt $(REPORTS)/eco_cells.rpt)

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
EARLY_INPUT := $(if $(filter $(ECO_LEVELS),$(LEVEL)),$(BUILD)/synth.v,$(BUILD)/place.def)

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

# On a level before an ECO, ECO_REPORTS names that ECO's reports, so that the figures before come from
# the same paths. It defaults to ECO 1's, and ECO 2's figures before need
# make LEVEL=home_engine_eco1 eco-paths ECO_REPORTS=build/home_engine_eco2/reports.
ECO_REPORTS ?= $(if $(filter $(ECO_LEVELS),$(LEVEL)),$(REPORTS),build/$(ECO)/reports)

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

bench: $(if $(filter $(ECO_LEVELS),$(LEVEL)),$(BUILD)/src/patched)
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

# Every level: each is built in turn, since each ECO starts from the level before, then they are
# signed off two at a time, each with THREADS threads and a log of its own. Three sign-offs side by
# side need more memory than the machine has.
SIGNOFF_JOBS ?= 2

signoff:
	$(MAKE) LEVEL=$(DESIGN) finish views
	$(MAKE) LEVEL=$(ECO) finish views synth
	$(MAKE) LEVEL=$(ECO2) finish views synth
	status=0; \
	running=0; \
	for level in $(LEVELS); do \
	  if [ $$running -ge $(SIGNOFF_JOBS) ]; then wait -n || status=1; running=$$((running - 1)); fi; \
	  $(MAKE) LEVEL=$$level signoff-level > build/signoff_$$level.log 2>&1 & \
	  running=$$((running + 1)); \
	done; \
	while [ $$running -gt 0 ]; do wait -n || status=1; running=$$((running - 1)); done; \
	for level in $(LEVELS); do \
	  echo "=== $$level"; grep -E '^SIGNOFF|passed, .* failed|FAIL|Error' build/signoff_$$level.log; \
	done; \
	exit $$status

# SEED REGRESSION
# Every bench run over many seeds, over core periods from 0.9 to 1.6 ns and over four other ring
# clocks, on one build of the level's bench. THREADS runs go at a time, each pinned to a CPU of its
# own (REGRESS_CPUS, such as 8-15, chooses them). The CI subset takes eight random seeds at the
# nominal period and at 1.3 ns, and the twelve runs at 1.3 ns. UCODE=path runs every case with
# another microcode image. The tables go to reports/regress.rst and reports/regress_ci.rst.
.PHONY: regress regress-ci

REGRESS_DESIGN := $(if $(filter $(DESIGN),$(LEVEL)),design.json,$(BUILD)/design.json)
REGRESS_SOURCES := $(if $(filter $(DESIGN),$(LEVEL)),,$(BUILD)/src/patched)
REGRESS_MODELS := $(wildcard models/*.v)
regress_run = python3 scripts/regress.py --level $(LEVEL) --design $(REGRESS_DESIGN) --subset $(1) \
  --out $(BUILD)/regress --report $(REPORTS)/$(2).rst -j $(THREADS) $(if $(REGRESS_CPUS),--cpus $(REGRESS_CPUS)) \
  $(if $(UCODE),--ucode $(UCODE)) --compile '$(compile_bench)' --executable '$(bench_executable)' \
  --seed-option '$(BENCH_SEED_OPTION)' --trailer '$(BENCH_TRAILER)' --error '$(BENCH_ERRORS)' \
  --models $(REGRESS_MODELS)

regress: $(REGRESS_SOURCES) | $(REPORTS)
	$(call regress_run,full,regress)

regress-ci: $(REGRESS_SOURCES) | $(REPORTS)
	$(call regress_run,ci,regress_ci)

# CONTINUOUS INTEGRATION
# Two lanes. The bench lane runs the sign-off command's bench checks (with coverage and mutants)
# on release 1.1, then the bench of each ECO level on its patched copy, then the CI subset of the
# seed regression on ECO 2, and on ECO 1 with the workaround image. Releases 1.1 and 1.2 carry
# the fault that ECO 2 fixes, so their shipped handlers are not regressed. The flow lane runs synthesis and the flow to the placed
# database, then ECO 2's synthesis and the early checks on that netlist; ECO 2's patches hold
# ECO 1's. The patched copies are made first, so that the lanes never make them at once. Each
# lane keeps its own thread count, so the two fill 14 cores.
CI_BENCH_THREADS := 6
CI_FLOW_THREADS := 8
CI_FLOW_STEPS := tools synth place equivalence early check-floorplan
CI_ECO_FLOW_STEPS := synth early
CI_ECO_BENCH_CHECKS := lock,design,bench
WORKAROUND_IMAGE := ucode/workaround.hex

ci:
	@mkdir -p build; \
	for level in $(ECO_LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level build/$$level/src/patched > build/ci_patched.log 2>&1 || \
	    { cat build/ci_patched.log; echo "=== patched copy of $$level FAILED"; exit 1; }; \
	done; \
	{ $(MAKE) --no-print-directory bench THREADS=$(CI_BENCH_THREADS) && \
	  for level in $(ECO_LEVELS); do \
	    $(MAKE) --no-print-directory LEVEL=$$level bench BENCH_CHECKS=$(CI_ECO_BENCH_CHECKS) \
	      THREADS=$(CI_BENCH_THREADS) || exit 1; \
	  done && \
	  $(MAKE) --no-print-directory LEVEL=$(ECO2) regress-ci THREADS=$(CI_BENCH_THREADS) && \
	  $(MAKE) --no-print-directory LEVEL=$(ECO) regress-ci UCODE=$(WORKAROUND_IMAGE) \
	    THREADS=$(CI_BENCH_THREADS); } > build/ci_bench.log 2>&1 & \
	bench_job=$$!; \
	passed=0; failed=0; \
	for step in $(CI_FLOW_STEPS) $(addprefix $(ECO2):,$(CI_ECO_FLOW_STEPS)); do \
	  level=$(DESIGN); target=$$step; \
	  case $$step in *:*) level=$${step%%:*}; target=$${step#*:};; esac; \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory LEVEL=$$level $$target THREADS=$(CI_FLOW_THREADS); then \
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
