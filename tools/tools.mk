# COMMANDS
# These come with the machine, not from a package.
TOOL_COMMANDS := gatesyn laypnr eqcheck poppy

# SYNTHESIS
SYNTH := gatesyn
synthesize = $(SYNTH) tools/synth.tcl $(BUILD) $(RTL_LIST)
synthesize_list = $(SYNTH) tools/synth.tcl $(BUILD) $(1)

# PLACE AND ROUTE
PNR := laypnr -exit -no_init -no_splash
run_stage = HE_BUILD=$(BUILD) HE_THREADS=$(THREADS) $(PNR) -threads $(THREADS) -log $(LOGS)/$(1).log flow/$(1).tcl
run_views = HE_BUILD=$(BUILD) HE_THREADS=$(THREADS) HE_CORNER=$(1) $(PNR) -threads $(THREADS) -log $(LOGS)/views_$(1).log flow/views.tcl
write_view_sdc = HE_BUILD=$(BUILD) HE_THREADS=$(THREADS) HE_CORNER=$(2) HE_MODE=$(1) $(PNR) -threads $(THREADS) \
  -log $(LOGS)/view_sdc_$(1).log flow/view_sdc.tcl
time_block_ports = HE_BUILD=$(BUILD) HE_THREADS=$(THREADS) HE_CORNER=$(1) HE_SIDE=block HE_FIGURES=$(2) $(PNR) \
  -threads $(THREADS) -log $(LOGS)/model_check_block_$(1).log scripts/check_model.tcl
check_model = HE_BUILD=$(BUILD) HE_THREADS=$(THREADS) HE_CORNER=$(1) HE_SIDE=model HE_FIGURES=$(2) HE_MODEL=$(3) \
  HE_REPORT=$(4) $(PNR) -threads $(THREADS) -log $(LOGS)/$(notdir $(basename $(4))).log scripts/check_model.tcl
check_floorplan = HE_BUILD=$(BUILD) HE_CHECK_DB=$(1) HE_THREADS=$(THREADS) $(PNR) -threads $(THREADS) \
  -log $(LOGS)/check_floorplan.log scripts/check_floorplan.tcl
check_bus_plan = HE_BUILD=$(BUILD) HE_CHECK_DB=$(1) HE_THREADS=$(THREADS) $(PNR) -threads $(THREADS) \
  -log $(LOGS)/bus_plan.log scripts/bus_plan.tcl
count_hold_buffers = HE_BUILD=$(BUILD) HE_THREADS=$(THREADS) $(PNR) -threads $(THREADS) -log $(LOGS)/hold_buffers.log \
  scripts/hold_buffers.tcl
retime = HE_BUILD=$(BUILD) HE_THREADS=$(THREADS) HE_CHECK_DB=$(1) HE_MODE=$(2) $(PNR) -threads $(THREADS) \
  -log $(LOGS)/retime_$(2).log scripts/retime.tcl
find_feed_points = HE_BUILD=$(BUILD) $(PNR) -log $(1) scripts/feed_points.tcl

# SIMULATION OF THE FINAL NETLIST
# Four states from X, with the timing of the cell models off; the log keeps the run's report.
SIM := poppy sim
simulate_netlist = $(SIM) --top $(1) -nospecify --threads $(THREADS) $(2) 2>&1 | tee $(3)

# SEED REGRESSION
# The simulator builds the bench with Verilator's options, and each run is a single-threaded
# binary. The run option seeds the simulator itself, so that a run repeats exactly. The last two
# patterns are the simulator's closing report and its error lines.
BENCH_SIM := poppy verilate
compile_bench := $(BENCH_SIM) --binary --timing --timescale {timescale} -Wno-fatal -Wno-lint -Wno-style \
  --top-module {top} --Mdir {out} -o bench -j {threads} -f {files}
bench_executable := {out}/bench
BENCH_SEED_OPTION := +verilator+seed+{seed}
BENCH_TRAILER := ^- [^ ]
BENCH_ERRORS := %Error|%Fatal|Assertion failed

# EQUIVALENCE
# The placed netlist may hold any of the three flavours at the slow corner, and the macros.
NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIVALENCE_LIBS := $(foreach vt,RVT LVT SLVT,\
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64,$(NLDM)/$(macro).lib)

# The checker refuses paths through a symbolic link, and build/ may be one.
write_reference = $(call write_reference_of,$(RTL_LIST),$(1)/in/findings.txt,$(1)/in/reference.v)
write_reference_of = $(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIVALENCE_LIBS)) --remove-port scan_out \
  --findings $(2) -o $(3) -f $(1)
prove_equivalence = tclsh tools/equivalence.tcl $(2) $(1) $(EQUIVALENCE_LIBS) && \
  cd "$$(realpath $(1))" && eqcheck --config job.yaml
check_gate_enables = HE_BUILD=$(BUILD) HE_THREADS=$(THREADS) $(if $(1),HE_CHECK_DB=$(1)) $(PNR) -threads $(THREADS) \
  -log $(LOGS)/gate_enables.log scripts/gate_enables.tcl
check_clocks = HE_BUILD=$(BUILD) HE_THREADS=$(THREADS) $(PNR) -threads $(THREADS) -log $(LOGS)/check_clocks.log scripts/check_clocks.tcl
idle_power = HE_BUILD=$(BUILD) HE_THREADS=$(THREADS) HE_CORNER=tt $(PNR) -threads $(THREADS) -log $(LOGS)/idle_power.log \
  scripts/idle_power.tcl

# SRAM CLOCK GATES
# A gated SRAM wrapper against its ungated form, with the macro's model read as RTL in place of its
# box. The clock gate stays the kit's cell, as the checker knows it from the library.
MODEL_LIBS := $(filter-out $(NLDM)/fake%,$(EQUIVALENCE_LIBS))
write_model_reference = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(MODEL_LIBS)) --findings $(2)/in/findings.txt \
  -o $(2)/in/reference.v $(3)
synthesize_model = $(SYNTH) --top $(1)_ungated $(addprefix --lib ,$(MODEL_LIBS)) --same-polarity --mem-max-bits 32768 \
  --threads 4 --stages $(2)/in/stages -o $(2)/in/netlist.v $(3)
prove_model = cd "$$(realpath $(2))" && printf '%s\n' "input_paths:" \
  "  - ['in/reference.v', 'in/reference.v.boxes']" "  - ['in/netlist.v', 'in/reference.v.boxes']" \
  "verilog_design1_top: '$(1)'" "verilog_design2_top: '$(1)_ungated'" \
  "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach library,$(MODEL_LIBS),'$(library)'))]" \
  "mode: replace" "golden_x: free" "coarse_cells: true" "clock: ['clk']" "budget_wall_s: 600" "threads: 4" \
  "report_json: 'report.json'" "log_file: 'equivalence.log'" "hints: ['in/stages']" > job.yaml && eqcheck --config job.yaml
comma := ,
