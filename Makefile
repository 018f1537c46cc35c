# The block's top module is home_engine. Main builds the 1 GHz grade, level home_engine_1g, from the
# RTL of record; the released 900 MHz levels are rebuilt from their design commit by make released.
DESIGN := home_engine
GRADE := home_engine_1g
LEVELS := $(GRADE)
LEVEL ?= $(GRADE)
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

.PHONY: all tools model ucode picture synth floorplan place cts route finish views equivalence early check-floorplan check-final bench directed faults signoff signoff-level ci clean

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

ifeq ($(LEVEL),$(GRADE))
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
$(error LEVEL must be one of $(LEVELS))
endif

# LAYOUT PICTURES
# The floorplan (macros, keep-out, pin groups, spare cells, cell density) and the routed
# layout, both drawn for a width of 640 pixels.
picture: $(REPORTS)/floorplan.png $(REPORTS)/routed.png

$(REPORTS)/floorplan.png $(REPORTS)/routed.png &: $(BUILD)/final.def flow/picture.py | $(REPORTS) $(LOGS)
	$${PYTHON_EXE:-python3} flow/picture.py $(BUILD)/final.def $(REPORTS) > $(LOGS)/picture.log 2>&1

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

# The RTL of record, as synthesized, against release 1.3's RTL: release 1.1's RTL from the design
# commit of 1.3 with both ECOs' RTL patches applied, as the released levels build it. The checker
# reads a netlist of cells only, so the RTL of record enters through its synthesis. This holds
# only while the RTL keeps 1.3's function cycle for cycle.
.PHONY: fold-equivalence

FOLD := $(BUILD)/fold_equivalence

fold-equivalence: $(FOLD)/passed

$(FOLD)/passed: $(BUILD)/synth.v tools/equivalence.tcl
	rm -rf $(FOLD)
	mkdir -p $(FOLD)/in $(FOLD)/release_1.3
	git archive $(RELEASED_COMMIT) rtl eco | tar -x -C $(FOLD)/release_1.3
	for patch in eco/rtl.patch eco/eco2/rtl.patch; do \
	  patch -s -p1 -d $(FOLD)/release_1.3 < $(FOLD)/release_1.3/$$patch || exit 1; \
	done
	sed 's@^rtl/@$(FOLD)/release_1.3/rtl/@' $(FOLD)/release_1.3/rtl/files.f > $(FOLD)/release_1.3/files.f
	$(call write_reference_of,$(FOLD)/release_1.3/files.f,$(FOLD)/in/findings.txt,$(FOLD)/in/reference.v)
	$(call prove_equivalence,$(FOLD),$(BUILD)/synth.v)
	touch $@

# The RTL of release 2.1, as synthesized, against the RTL of record of release 2.0. Release 2.1
# puts a clock gate in front of every SRAM clock pin, and those 34 pins cannot match 2.0's clk. A
# macro whose clock is shut does nothing, nor does one whose port is disabled, so the gated macro
# acts as the same macro on clk with its port enable ANDed with the gate's enable (or scan_en).
# Each SRAM wrapper is first proved against that ungated form, with the macro's model in place of
# its box. The netlist is then rewritten into that form and proved against 2.0, where each macro
# enable pin holds only if its gate covers every access of its port in every reachable state.
.PHONY: power-equivalence

RECORD_2.0 := 48e73aa
POWER := $(BUILD)/power_equivalence
POWER_NETLIST ?= $(BUILD)/synth.v
POWER_WRAPPERS := he_sram_256x128 he_sram_64x64 he_sram_128x64
POWER_MODELS := models/fakeram_256x128.v models/fakeregfile_64x64.v models/fakeregfile_128x64.v

power-equivalence: $(POWER)/passed

$(POWER)/passed: $(POWER_NETLIST) $(POWER_WRAPPERS:%=rtl/%.sv) rtl/he_clock_gate.sv $(POWER_MODELS) \
  scripts/ungated_srams.sv scripts/macro_clock_enables.tcl tools/equivalence.tcl
	rm -rf $(POWER)
	for wrapper in $(POWER_WRAPPERS); do \
	  mkdir -p $(POWER)/$${wrapper}/in && \
	  $(call write_model_reference,$${wrapper},$(POWER)/$${wrapper},rtl/he_clock_gate.sv $(POWER_MODELS) rtl/$${wrapper}.sv) && \
	  $(call synthesize_model,$${wrapper},$(POWER)/$${wrapper},$(POWER_MODELS) scripts/ungated_srams.sv) && \
	  ($(call prove_model,$${wrapper},$(POWER)/$${wrapper})) || exit 1; \
	done
	mkdir -p $(POWER)/in $(POWER)/release_2.0 $(POWER)/netlist
	git archive $(RECORD_2.0) rtl | tar -x -C $(POWER)/release_2.0
	sed 's@^rtl/@$(POWER)/release_2.0/rtl/@' $(POWER)/release_2.0/rtl/files.f > $(POWER)/release_2.0/files.f
	$(call write_reference_of,$(POWER)/release_2.0/files.f,$(POWER)/in/findings.txt,$(POWER)/in/reference.v)
	tclsh scripts/macro_clock_enables.tcl $(POWER_NETLIST) $(POWER)/netlist/synth.v > $(POWER)/macro_clocks.txt
	if [ -d $(dir $(POWER_NETLIST))synth_stages ]; then cp -r $(dir $(POWER_NETLIST))synth_stages $(POWER)/netlist; fi
	$(call prove_equivalence,$(POWER),$(POWER)/netlist/synth.v)
	touch $@

# SRAM CLOCK GATE PROBE
# The wrappers' clock assertions must catch a gate that misses an access. The probe patch opens the
# microcode banks' clock on fetches alone, so every microcode load write is dropped. The reload run
# must fail on a_clock_on_access with the patch and pass on the RTL as it stands. CLOCK_PROBE_PATCH
# names another patch.
.PHONY: check-clock-gates

CLOCK_PROBE_PATCH ?= scripts/probe_sram_clock.patch

check-clock-gates:
	python3 scripts/probe_clock_gates.py --design $(REGRESS_DESIGN) --patch $(CLOCK_PROBE_PATCH) --run '+test=reload' \
	  --assertion a_clock_on_access --out $(BUILD)/probe -j $(THREADS) --compile '$(compile_bench)' \
	  --executable '$(bench_executable)' --seed-option '$(BENCH_SEED_OPTION)' --trailer '$(BENCH_TRAILER)' \
	  --error '$(BENCH_ERRORS)' --models $(REGRESS_MODELS)

early: $(BUILD)/place.def
	signoff run $(CONFIG) --early $(BUILD)/place.def -j $(THREADS)

check-floorplan: $(BUILD)/place.odb scripts/check_floorplan.tcl
	$(call check_floorplan,$(BUILD)/place.odb)

check-final: $(BUILD)/final.odb scripts/check_floorplan.tcl
	$(call check_floorplan,$(BUILD)/final.odb)

# The hub slot: outline, pins and blockages of the final DEF against release 1.3's, which
# scripts/compare_pins.py extract wrote from 1.3's final DEF into scripts/slot_release_1.3.txt.
.PHONY: check-slot

check-slot: $(BUILD)/final.def scripts/compare_pins.py scripts/slot_release_1.3.txt
	python3 scripts/compare_pins.py compare scripts/slot_release_1.3.txt $(BUILD)/final.def

# Insertion delay and skew of both clocks, and the SLVT share, on the routed database.
check-clocks: $(BUILD)/final.odb scripts/check_clocks.tcl
	$(check_clocks)

# The enables of the SRAM clock gates, a class of their own: setup at SS and hold at FF on the
# flow's extraction, worst first. GATE_DB names another database (with its .spef beside it).
.PHONY: gate-enables

gate-enables: $(BUILD)/final.odb scripts/gate_enables.tcl | $(REPORTS) $(LOGS)
	$(call check_gate_enables,$(GATE_DB))

# Power by group and the SRAM ports' enable duty, from the level's own sign-off run.
.PHONY: power-groups

power-groups: scripts/power_groups.py | $(REPORTS)
	python3 scripts/power_groups.py build/signoff/$(LEVEL)/power $(REPORTS)/power_groups.rst --netlist $(BUILD)/final.v

# Power of an idle engine at TT on the final database and its extraction, with the activity that
# the report states, and the ceiling of the SRAM clocks with every SRAM gate open.
.PHONY: idle-power

idle-power: $(BUILD)/final.odb scripts/idle_power.tcl | $(REPORTS) $(LOGS)
	$(idle_power)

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

# BUS_PLAN_DB names another database, such as a released level's.
BUS_PLAN_DB ?= $(BUILD)/final.odb

bus-plan: $(BUS_PLAN_DB) scripts/bus_plan.tcl | $(LOGS)
	$(call check_bus_plan,$(BUS_PLAN_DB))

# HOLD BUFFERS
# The buffers that hold repair added, by kind and by the registers or SRAM pins that they serve,
# from the final database at FF. A report of figures, not a check of the sign-off.
.PHONY: hold-buffers

hold-buffers: $(REPORTS)/hold_buffers.rpt

$(REPORTS)/hold_buffers.rpt: $(BUILD)/final.odb scripts/hold_buffers.tcl $(SDC) $(SETUP) | $(REPORTS) $(LOGS)
	$(call count_hold_buffers)

# TIMING OF A ROUTED DATABASE AGAINST THIS CHECKOUT'S CONSTRAINTS
# Failing endpoints by path class and unit in each mode, at SS on the flow's extraction. RETIME_DB
# names the database: for the timing plan of the 1 GHz grade, release 1.3's final one.
.PHONY: retime

RETIME_DB ?= $(BUILD)/final.odb

retime: $(SDC) scripts/retime.tcl | $(REPORTS) $(LOGS)
	$(call retime,$(RETIME_DB),func)
	$(call retime,$(RETIME_DB),shift)

# SUPPLY FEED POINTS
# Where the hub's bump pads cover the M9 straps, written as sign-off's power sources.
.PHONY: feed-points

feed-points: $(BUILD)/feed_points.toml

$(BUILD)/feed_points.toml: $(BUILD)/final.odb scripts/feed_points.tcl | $(LOGS)
	$(call find_feed_points,$(LOGS)/feed_points.log)

# IR DROP AT EVERY LANDING OF THE BUMP GRID
# The hub may land its bump grid anywhere. One period of the checkerboard is covered in steps of
# 12.5 um: 8 offsets in x and 4 in y from the origin in the integration notes. Each landing gets
# its own feed points, a copy of the sign-off configuration with those sources and 2 mW more on
# every SRAM (the specification's figure for an active one), and a sign-off run of the ir check
# alone in a folder of its own. The table fails if any landing is missing, unread, failed or
# above 3% on either rail. Run with -j to take several at once; make signoff runs it.
.PHONY: ir-landings check-ir-landings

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

# The check seen to fail on a bad input: the assumed landing with 12 mW on every SRAM in place of
# 2 mW must run, be read and fail the 3% bar.
IR_PROBE_DIR := $(BUILD)/ir_probe
IR_PROBE_SRAM_MW := 12

check-ir-landings: $(IR_LANDINGS_DIR)/x0_y0/feed.toml $(CONFIG) scripts/ir_landings.py
	rm -rf $(IR_PROBE_DIR) && mkdir -p $(IR_PROBE_DIR)/x0_y0
	python3 scripts/ir_landings.py configure $(CONFIG) $< $(IR_PROBE_DIR)/x0_y0/landing.toml $(IR_PROBE_SRAM_MW)
	signoff run $(IR_PROBE_DIR)/x0_y0/landing.toml --only ir --out $(IR_PROBE_DIR)/x0_y0/out -j 1 \
	  > $(IR_PROBE_DIR)/x0_y0/run.log 2>&1 || true
	! python3 scripts/ir_landings.py table $(IR_PROBE_DIR) $(IR_PROBE_DIR)/table.rst x0_y0
	python3 scripts/ir_landings.py expect-fail $(IR_PROBE_DIR) x0_y0

BENCH_CHECKS := lock,design,bench,coverage,mutants

bench:
	signoff run $(CONFIG) --only $(BENCH_CHECKS) --out build/signoff/$(LEVEL).bench -j $(THREADS)

# The faults of tests/faults, each planted in a copy of the project, with its build folder.
faults:
	signoff run $(CONFIG) --only faults --out build/signoff/$(LEVEL).faults -j $(THREADS)

# SIGN-OFF
# The project's own checks follow the sign-off command, and then the IR drop with 2 mW added to
# every SRAM at all 32 landings, THREADS landings at a time (3.4 GB each): after the sign-off
# command has ended, since both side by side may exceed the machine's memory.
OWN_CHECKS := check-final check-slot check-clocks gate-enables scan-shift reset-x bus-plan check-views

# The own checks run even when the sign-off command fails, and a level fails if either does.
signoff-level: $(BUILD)/synth.v $(BUILD)/final.gds $(BUILD)/final.def views
	status=0; \
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	$(MAKE) -j $(THREADS) ir-landings || status=1; \
	exit $$status

# The newest level, the 1 GHz grade. The released levels have a target of their own (RELEASED
# LEVELS below).
signoff:
	$(MAKE) LEVEL=$(GRADE) finish views
	$(MAKE) LEVEL=$(GRADE) signoff-level

# RELEASED LEVELS
# Releases 1.1, 1.2 and 1.3 (levels home_engine, home_engine_eco1 and home_engine_eco2) are rebuilt
# from the design commit of 1.3, which holds 1.1's RTL, flow and settings unchanged and the patches
# and scripts of both ECOs. Its files are written to build/released/src, whose own make builds the
# three levels in turn. Their bench is derived from the project's: the ECO test patches reversed.
# Release 2.0 (level home_engine_1g at 1 GHz) is rebuilt from its own design commit in
# build/released/src_2.0, with the project's bench as it stands, since the grade took the locked
# bench unchanged. Each final DEF must equal the one of its closing run (r24 for the 900 MHz
# levels, r27 for 2.0). The sign-off of each level runs from the project's root, so that it
# compares the project's lock, with the released configuration's paths moved into the released
# files; then the released make runs the project's own checks of that level. The sign-offs run one
# at a time: one took up to 27.6 GB, and two side by side were stopped by the kernel for want of
# memory on a 47 GB machine (runs r24 and r25).
.PHONY: released

RELEASED_COMMIT := 2fab9b3
RELEASED := build/released
RELEASED_SOURCE := $(RELEASED)/src
RELEASED_LEVELS := home_engine home_engine_eco1 home_engine_eco2
RELEASED_TEST_PATCHES := eco/eco2/tb.patch eco/tb.patch
GRADE_RELEASED_COMMIT := 5895e9a
GRADE_RELEASED_SOURCE := $(RELEASED)/src_2.0
# The level's name now carries 2.1's figures of record, so 2.0 is signed off under a name of its
# own, whose rows in runs/signoff.csv are 2.0's (closing run r27).
GRADE_RELEASED_NAME := home_engine_1g-2.0
# level, source folder, final DEF of its closing run
RELEASED_BUILDS := home_engine:$(RELEASED_SOURCE):7056d81f5461d571d3512b53118b76c6 \
  home_engine_eco1:$(RELEASED_SOURCE):5c66736d08658e9a01ef0224cbcf6219 \
  home_engine_eco2:$(RELEASED_SOURCE):6907f8864fab7511612d45ffbcb1af5b \
  home_engine_1g:$(GRADE_RELEASED_SOURCE):d695d205b0e23b7dc2ccdccd6bcd49b3
OWN_CHECKS_RELEASED := check-final check-clocks scan-shift reset-x bus-plan check-views
OWN_CHECKS_GRADE_RELEASED := check-final check-slot check-clocks scan-shift reset-x bus-plan check-views

released:
	python3 scripts/released.py export --commit $(RELEASED_COMMIT) --out $(RELEASED_SOURCE) --bench tb \
	  --reverse $(RELEASED_TEST_PATCHES)
	python3 scripts/released.py export --commit $(GRADE_RELEASED_COMMIT) --out $(GRADE_RELEASED_SOURCE) --bench tb
	$(MAKE) -C $(RELEASED_SOURCE) LEVEL=home_engine finish views THREADS=$(THREADS)
	$(MAKE) -C $(RELEASED_SOURCE) LEVEL=home_engine_eco1 finish views synth THREADS=$(THREADS)
	$(MAKE) -C $(RELEASED_SOURCE) LEVEL=home_engine_eco2 finish views synth THREADS=$(THREADS)
	$(MAKE) -C $(GRADE_RELEASED_SOURCE) LEVEL=home_engine_1g finish views THREADS=$(THREADS)
	status=0; \
	for entry in $(RELEASED_BUILDS); do \
	  IFS=: read -r level source expected <<< "$$entry"; \
	  found=$$(md5sum < $$source/build/$$level/final.def | cut -c1-32); \
	  if [ "$$found" = "$$expected" ]; then echo "$$level: final DEF $$found, as its closing run"; \
	  else echo "$$level: final DEF $$found differs from its closing run's $$expected"; status=1; fi; \
	done; \
	for entry in $(RELEASED_BUILDS); do \
	  IFS=: read -r level source expected <<< "$$entry"; \
	  checks="$(OWN_CHECKS_RELEASED)"; \
	  name=""; \
	  if [ $$level = home_engine_1g ]; then checks="$(OWN_CHECKS_GRADE_RELEASED)"; name="--name $(GRADE_RELEASED_NAME)"; fi; \
	  python3 scripts/released.py configure --export $$source --out $(RELEASED)/config/$$level --level $$level $$name || \
	    { status=1; continue; }; \
	  signoff run $(RELEASED)/config/$$level/$$level.toml --out build/signoff/released_$$level -j $(THREADS) \
	    $(SIGNOFF_ARGS) > build/signoff_released_$$level.log 2>&1 || status=1; \
	  $(MAKE) -C $$source LEVEL=$$level -k $$checks THREADS=$(THREADS) \
	    > build/checks_released_$$level.log 2>&1 || status=1; \
	done; \
	for entry in $(RELEASED_BUILDS); do \
	  level=$${entry%%:*}; \
	  echo "=== $$level"; grep -E '^SIGNOFF|passed, .* failed|FAIL|Error' build/signoff_released_$$level.log; \
	  grep -E 'Error|FAIL' build/checks_released_$$level.log || echo "own checks: no failure printed"; \
	done; \
	exit $$status

# SEED REGRESSION
# Every bench run over many seeds, over core periods from 0.9 to 1.6 ns and over four other ring
# clocks, on one build of the level's bench. THREADS runs go at a time, each pinned to a CPU of its
# own (REGRESS_CPUS, such as 8-15, chooses them). The CI subset takes eight random seeds at the
# nominal period and at 1.3 ns, and the twelve runs at 1.3 ns. UCODE=path runs every case with
# another microcode image. The tables go to reports/regress.rst and reports/regress_ci.rst.
.PHONY: regress regress-ci

REGRESS_DESIGN ?= design.json
REGRESS_SOURCES ?=
REGRESS_MODELS := $(wildcard models/*.v)
regress_run = python3 scripts/regress.py --level $(LEVEL) --design $(REGRESS_DESIGN) --subset $(1) \
  --out $(BUILD)/$(or $(3),regress) --report $(REPORTS)/$(2).rst $(4) -j $(THREADS) $(if $(REGRESS_CPUS),--cpus $(REGRESS_CPUS)) \
  $(if $(UCODE),--ucode $(UCODE)) --compile '$(compile_bench)' --executable '$(bench_executable)' \
  --seed-option '$(BENCH_SEED_OPTION)' --trailer '$(BENCH_TRAILER)' --error '$(BENCH_ERRORS)' \
  --models $(REGRESS_MODELS)

regress: $(REGRESS_SOURCES) | $(REPORTS)
	$(call regress_run,full,regress)

regress-ci: $(REGRESS_SOURCES) | $(REPORTS)
	$(call regress_run,ci,regress_ci)

# DIRECTED BENCH
# The directed bench (the level's [[extra_bench]], tests/home_engine_directed_tb.sv) holds checks
# that need a register or a directory way in a known state, which the locked bench's runs do not
# set up. The sign-off command runs it only within coverage and mutants, so this target runs each
# of its runs at the nominal period and at 1.3 ns, and fails if one fails; the table goes to
# reports/directed.rst. The faults of tests/faults are planted under it by the sign-off command.
.PHONY: directed

DIRECTED_CONFIG := signoff/$(LEVEL).common.toml
DIRECTED_TOP := home_engine_directed_tb

directed: | $(REPORTS)
	$(call regress_run,directed,directed,directed,--extra-bench $(DIRECTED_CONFIG) $(DIRECTED_TOP))

# CONTINUOUS INTEGRATION
# Two lanes. The bench lane runs the sign-off command's bench checks (with coverage and mutants)
# on the 1 GHz grade, then the CI subset of the seed regression and the directed bench. The flow
# lane runs synthesis and the flow to the placed database, the equivalence of the placed netlist,
# the early checks and the floorplan check. Each lane keeps its own thread count, so the two fill
# 14 cores. The faults come last, once both lanes have ended, since each copies the build folder.
CI_BENCH_THREADS := 6
CI_FLOW_THREADS := 8
CI_FLOW_STEPS := tools synth place equivalence early check-floorplan

ci:
	@mkdir -p build; \
	{ $(MAKE) --no-print-directory bench THREADS=$(CI_BENCH_THREADS) && \
	  $(MAKE) --no-print-directory regress-ci THREADS=$(CI_BENCH_THREADS) && \
	  $(MAKE) --no-print-directory directed THREADS=$(CI_BENCH_THREADS); } > build/ci_bench.log 2>&1 & \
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
	echo "=== faults"; \
	if $(MAKE) --no-print-directory faults THREADS=$(CI_FLOW_THREADS); then \
	  passed=$$((passed + 1)); echo "=== faults passed"; \
	else \
	  failed=$$((failed + 1)); echo "=== faults FAILED"; \
	fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD) build/signoff
