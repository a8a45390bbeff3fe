# TOOLS
SYNTH = gatesyn
PNR = laypnr -exit -no_init -no_splash -threads $(THREADS)
SIM = poppy
EQUIV = eqcheck

# Layout steps that only the router has, called by name from the layout scripts.
PNR_HOOKS := tools/hooks/layout.tcl
export CFAR_PNR_HOOKS := $(PNR_HOOKS)

# The four tools and the sign-off command come with the machine and are never installed by the project.
tools:
	@for command in gatesyn laypnr poppy eqcheck signoff openroad; do \
	    command -v $$command > /dev/null || { echo "missing command: $$command"; exit 1; }; \
	done
	@$(SYNTH) --version; laypnr --version; $(SIM) --version; $(EQUIV) --version

# SYNTHESIS
define synth_rule
	@mkdir -p $(BUILD)/logs
	$(SYNTH) tools/synth.tcl $(RTL) > $(BUILD)/logs/synth.log 2>&1 || { tail -40 $(BUILD)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040\|FLOW-042" $(BUILD)/logs/synth.log || true
	@cat $(BUILD)/reports/synth_vt.rpt
endef

# LAYOUT STAGES
define pnr_rule
	@mkdir -p $(BUILD)/logs
	$(PNR) flow/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 || { tail -40 $(BUILD)/logs/$(1).log; exit 1; }
endef

# Liberty views are written one corner a session, TT last because it also writes the abstract and the netlist.
# A derivative gives its environment, its flow copy and its build folder as $(1), $(2) and $(3).
define views_rule
	@mkdir -p $(or $(3),$(BUILD))/logs
	for corner in SS FF TT; do \
	    $(1) CFAR_CORNER=$$corner $(PNR) $(or $(2),flow)/views.tcl > $(or $(3),$(BUILD))/logs/views_$$corner.log 2>&1 \
	        || { tail -40 $(or $(3),$(BUILD))/logs/views_$$corner.log; exit 1; }; \
	done
endef

# The router writes its database in a schema of its own, so the netlist for equivalence is written by the router.
define netlist_rule
	CFAR_DB=$(1) CFAR_OUT=$(2) $(PNR) tools/hooks/export_netlist.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# EQUIVALENCE
# The checker refuses paths through a link and inputs in its working folder, so it runs in the real folder with
# its inputs one level below. Scan outputs are taken off both designs and scan_en is held low.
# A derivative names its own top and macros.
EQUIV_TOP ?= cfar
EQUIV_MACROS ?= fakeram_256x128 fakeram7_128x64
EQUIV_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*)) \
             $(foreach macro,$(EQUIV_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

define equiv_rule
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@echo "reference and netlist for $(1)"
	@$(SYNTH) ref --top $(EQUIV_TOP) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@$(call netlist_rule,$(1),$(EQUIV_DIR)/in/net.v)
	@cp -r $(BUILD)/stages $(EQUIV_DIR)/in/stages
	@sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))|' -e 's|@TOP@|$(EQUIV_TOP)|' \
	    -e 's|@THREADS@|$(THREADS)|' tools/hooks/equiv_job.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > equiv.log 2>&1; \
	    status=$$?; tail -15 equiv.log; exit $$status
endef

empty :=
space := $(empty) $(empty)
comma := ,

# FOUR-STATE RESET CHECK
# A netlist runs on the kit's cell models without timing. The RTL uses the project's own clock gate model.
XCHECK_DIR = $(BUILD)/xcheck
XCHECK_LOG = $(XCHECK_DIR)/$(if $(NETLIST),netlist,rtl).log
XCHECK_BENCH ?= tests/xcheck_tb.sv
SIM_MACROS ?= sim/fakeram_256x128.sv sim/fakeram7_128x64.sv
SEED ?= 1

define xcheck_rule
	@mkdir -p $(XCHECK_DIR)
	$(if $(NETLIST),tclsh scripts/xcheck_cells.tcl $(XCHECK_DIR)/cells.v)
	$(SIM) sim --timescale 1ns/1ps --threads $(THREADS) --top xcheck_tb +seed=$(SEED) \
	    $(if $(NETLIST),-nospecify $(NETLIST) $(XCHECK_DIR)/cells.v,$(RTL) sim/ICGx2_ASAP7_75t_L.sv) \
	    $(SIM_MACROS) $(XCHECK_BENCH) > $(XCHECK_LOG) 2>&1; \
	    status=$$?; grep -h "^XCHECK\|^ERROR\|error:" $(XCHECK_LOG) | tail -25; \
	    [ $$status -eq 0 ] && grep -q "^XCHECK PASS" $(XCHECK_LOG)
endef

# SCAN SHIFT SIMULATION
# The chains are traced in the router, which also writes a database or DEF out as the netlist to simulate.
SCAN_SHIFT_DIR = $(BUILD)/scan_shift
SCAN_SHIFT_NETLIST = $(if $(filter %.v,$(NETLIST)),$(NETLIST),$(SCAN_SHIFT_DIR)/netlist.v)
SCAN_SHIFT_BENCH ?= tests/scan_shift_tb.sv

define scan_shift_rule
	@mkdir -p $(SCAN_SHIFT_DIR)
	CFAR_NETLIST=$(NETLIST) CFAR_CHAINS=$(SCAN_SHIFT_DIR)/chains.f CFAR_SIM_NETLIST=$(SCAN_SHIFT_DIR)/netlist.v \
	    $(PNR) scripts/scan_shift_chains.tcl > $(SCAN_SHIFT_DIR)/chains.log 2>&1; \
	    status=$$?; grep -h "^scan \|^SCAN\|ERROR" $(SCAN_SHIFT_DIR)/chains.log; exit $$status
	tclsh scripts/xcheck_cells.tcl $(SCAN_SHIFT_DIR)/cells.v
	$(SIM) sim --timescale 1ns/1ps --threads $(THREADS) --top scan_shift_tb -nospecify +seed=$(SEED) \
	    -f $(SCAN_SHIFT_DIR)/chains.f $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_DIR)/cells.v \
	    $(SIM_MACROS) $(SCAN_SHIFT_BENCH) > $(SCAN_SHIFT_DIR)/shift.log 2>&1; \
	    status=$$?; grep -h "^SCAN SHIFT\|^ERROR\|error:" $(SCAN_SHIFT_DIR)/shift.log | tail -25; \
	    [ $$status -eq 0 ] && grep -q "^SCAN SHIFT PASS" $(SCAN_SHIFT_DIR)/shift.log
endef

# SATURATED WRAP
# The release 1.3 bench copy with a preloaded core counter, on the patched RTL.
define wrap_rule
	$(SIM) sim --timescale 1ns/1ps --threads $(THREADS) --top cfar_tb +test=saturated \
	    +cases=$(METAL_SRC)/tests/cases +preload=$(WRAP_PRELOAD) $(METAL_RTL) sim/ICGx2_ASAP7_75t_L.sv \
	    sim/fakeram_256x128.sv sim/fakeram7_128x64.sv $(WRAP_DIR)/cfar_wrap_tb.sv > $(WRAP_DIR)/wrap.log 2>&1; \
	    status=$$?; grep -h "^WRAP preload\|^BENCH\|^ERROR\|error:" $(WRAP_DIR)/wrap.log | tail -8; [ $$status -eq 0 ]
endef

# ONE-LANE STALL MARK
# One run of the one-lane bench copy that compares its stall mark with the stall register. $(1) is the run. An exit
# of the simulator is written into the log, so that the check reads it as a failure.
define stall_mark_rule
	$(SIM) sim --timescale 1ns/1ps --threads $(THREADS) --top cfar_tb +test=$(1) +cases=$(X1_SRC)/tests/cases \
	    $(X1_RTL) sim/ICGx2_ASAP7_75t_L.sv $(X1_MACROS:%=sim/%.sv) $(X1_STALL_DIR)/cfar_stall_tb.sv \
	    > $(X1_STALL_DIR)/$(1).log 2>&1 || echo "STALL MARK FAIL: simulator exit $$?" >> $(X1_STALL_DIR)/$(1).log
endef

# ONE-LANE DIRECTED RUNS
# One run of the one-lane port bench on one thread. $(1) is the run. The simulator's exit, 124 at the time limit,
# closes the log.
define x1_directed_rule
	timeout $(X1_DIRECTED_TIMEOUT) $(SIM) sim --timescale 1ns/1ps --threads 1 --build-threads 1 --top x1_cases_tb \
	    +test=$(1) +seed=$(SEED) +cases=$(X1_DIRECTED_CASES) $(X1_DIRECTED_RTL) sim/ICGx2_ASAP7_75t_L.sv \
	    $(X1_MACROS:%=sim/%.sv) tests/x1_cases_tb.sv > $(X1_DIRECTED_DIR)/$(1).log 2>&1; \
	    echo "simulator exit $$?" >> $(X1_DIRECTED_DIR)/$(1).log
endef

# SPEED GRADE STALL SNAPSHOTS
# One run of the speed grade's bench copy with counter snapshots in long output holds, on one thread. An exit of
# the simulator is written into the log, so that the check reads it as a failure.
define stall_snapshot_rule
	$(SIM) sim --timescale 1ns/1ps --threads 1 --build-threads 1 --top cfar_tb $(G1600_STALL_PLUSARGS) \
	    $(G1600_RTL) sim/ICGx2_ASAP7_75t_L.sv $(G1600_MACROS:%=sim/%.sv) $(G1600_STALL_DIR)/cfar_stall_snapshot_tb.sv \
	    > $(G1600_STALL_DIR)/run.log 2>&1 || echo "STALL SNAPSHOT FAIL: simulator exit $$?" >> $(G1600_STALL_DIR)/run.log
endef

# The same run on the final netlist, with the kit's cell models and without timing.
define stall_snapshot_netlist_rule
	$(SIM) sim --timescale 1ns/1ps --threads $(THREADS) --top cfar_tb -nospecify $(G1600_STALL_PLUSARGS) \
	    $(G1600_SIM_NETLIST) $(G1600_NETLIST_DIR)/cells.v $(G1600_MACROS:%=sim/%.sv) \
	    $(G1600_STALL_DIR)/cfar_stall_snapshot_tb.sv > $(G1600_STALL_DIR)/netlist.log 2>&1 \
	    || echo "STALL SNAPSHOT FAIL: simulator exit $$?" >> $(G1600_STALL_DIR)/netlist.log
endef

# SPEED GRADE DECODE CASES
# One directed run of the input decode. $(1) is the run and $(2) the design: rtl (the grade's RTL), release
# (release 1.3's RTL, top cfar) or r14 (release 1.4's RTL, top cfar) on one thread, or netlist (the grade's final
# netlist) on the kit's cell models without timing. The simulator's exit closes the log.
decode_case_dir = $(if $(filter release,$(2)),$(METAL_DECODE_DIR),$(if $(filter r14,$(2)),$(R14_DECODE_DIR),$(G1600_DECODE_DIR)))
define decode_case_rule
	$(SIM) sim --timescale 1ns/1ps --threads $(if $(filter netlist,$(2)),$(THREADS),1 --build-threads 1) \
	    --top decode_cases_tb +test=$(1) +cases=$(call decode_case_dir,$(1),$(2))/cases \
	    $(if $(filter rtl,$(2)),$(G1600_RTL) sim/ICGx2_ASAP7_75t_L.sv $(G1600_MACROS:%=sim/%.sv)) \
	    $(if $(filter netlist,$(2)),-nospecify $(G1600_SIM_NETLIST) $(G1600_NETLIST_DIR)/cells.v \
	        $(G1600_MACROS:%=sim/%.sv)) \
	    $(if $(filter release,$(2)),-DDECODE_DUT=cfar $(METAL_RTL) sim/ICGx2_ASAP7_75t_L.sv $(SIM_MACROS)) \
	    $(if $(filter r14,$(2)),-DDECODE_DUT=cfar $(R14_RTL) sim/ICGx2_ASAP7_75t_L.sv $(SIM_MACROS)) \
	    tests/decode_cases_tb.sv > $(call decode_case_dir,$(1),$(2))/$(1)_$(2).log 2>&1; \
	    echo "simulator exit $$?" >> $(call decode_case_dir,$(1),$(2))/$(1)_$(2).log
endef

# LANE COUNT AT ELABORATION
# The supported lane count must elaborate, and every other one must stop with the top's own message.
LANES_DIR = $(BUILD)/lanes
LANES_TOP ?= cfar
LANES_SUPPORTED ?= 2
LANES_REFUSED ?= 1 3
ELAB_MODELS = sim/ICGx2_ASAP7_75t_L.sv $(SIM_MACROS)

define lanes_rule
	@mkdir -p $(LANES_DIR)
	@failed=0; \
	for lanes in $(LANES_SUPPORTED) $(LANES_REFUSED); do \
	    $(SYNTH) elab --top $(LANES_TOP) -G LANES=$$lanes -o $(LANES_DIR)/elab_$$lanes.v $(RTL) $(ELAB_MODELS) \
	        > $(LANES_DIR)/elab_$$lanes.log 2>&1; \
	    status=$$?; \
	    if [ $$lanes -eq $(LANES_SUPPORTED) ]; then \
	        if [ $$status -eq 0 ]; then echo "PASS LANES = $(LANES_SUPPORTED) elaborates"; \
	        else echo "FAIL LANES = $(LANES_SUPPORTED) stops at elaboration (exit $$status)"; failed=1; fi; \
	    elif [ $$status -ne 0 ] && grep -q "LANES = $$lanes is not supported" $(LANES_DIR)/elab_$$lanes.log; then \
	        echo "PASS LANES = $$lanes stops: $$(grep -o "LANES = $$lanes is not supported[^(]*" $(LANES_DIR)/elab_$$lanes.log | head -1)"; \
	    else echo "FAIL LANES = $$lanes: exit $$status without the unsupported-lanes message"; failed=1; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "LANES CHECK PASS"; else echo "LANES CHECK FAIL"; exit 1; fi
endef

# DIFFERENCES BEFORE A METAL-ONLY CHANGE
# The layout's netlist against the new synthesis, register by register, with scan_en held low. The checker ends
# with exit 1 where they differ, which is what the patch needs; the hook lists each differing register input with
# its witness. $(1) is the layout database, $(2) the new netlist, $(3) the list. On the same inputs the checker
# once cut its list short after the scan outputs (8 of 11 differences), so a list that it cuts short is compared
# once more, and a second one fails.
DIFF_DIR = $(dir $(3))differences

define difference_rule
	rm -rf $(DIFF_DIR) && mkdir -p $(DIFF_DIR)/in
	@CFAR_KEEP_SCAN_OUT=1 $(call netlist_rule,$(1),$(DIFF_DIR)/in/layout.v)
	@cp $(2) $(DIFF_DIR)/in/new.v
	@sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))|' \
	    -e 's|@THREADS@|$(THREADS)|' tools/hooks/difference_job.yaml > $(DIFF_DIR)/job.yaml
	cd $$(realpath $(DIFF_DIR)) && $(EQUIV) --config job.yaml > equiv.log 2>&1; \
	    status=$$?; grep "Verdict" equiv.log; [ $$status -le 1 ]
	@tclsh tools/hooks/differences.tcl $(DIFF_DIR)/equiv.json 'scan_out*' > $(3).new; status=$$?; \
	if [ $$status -eq 3 ]; then \
	    echo "differences: the comparison runs once more"; \
	    mv $(DIFF_DIR)/equiv.log $(DIFF_DIR)/equiv_cut_short.log; \
	    mv $(DIFF_DIR)/equiv.json $(DIFF_DIR)/equiv_cut_short.json; \
	    (cd $$(realpath $(DIFF_DIR)) && $(EQUIV) --config job.yaml > equiv.log 2>&1; [ $$? -le 1 ]) || exit 1; \
	    grep "Verdict" $(DIFF_DIR)/equiv.log; \
	    tclsh tools/hooks/differences.tcl $(DIFF_DIR)/equiv.json 'scan_out*' > $(3).new || exit 1; \
	elif [ $$status -ne 0 ]; then \
	    exit 1; \
	fi
	@mv $(3).new $(3)
	@grep -c "^input" $(3) | xargs echo "register inputs that differ:"
endef

# RELEASED BENCH RUNS
# Every run that sign-off makes of each released level's bench, here in four states on the level's own sources,
# four runs at a time. The run lists come from each level's design.json, and each log ends with the simulator's
# exit, so that the summary can tell a run that stopped short from one that finished. Times are read in ticks of
# the 1 ps precision.
SIM_RELEASED_DIR := build/sim
SIM_RELEASED_LEVELS := cfar cfar_eco cfar_metal cfar_r14
SIM_RELEASED_DESIGN_cfar := design.json
SIM_RELEASED_DESIGN_cfar_eco := eco/design.json
SIM_RELEASED_DESIGN_cfar_metal := eco/1.3/design.json
SIM_RELEASED_DESIGN_cfar_r14 := eco/1.4/design.json
SIM_RELEASED_JOBS := 4
SIM_RELEASED_TIMEOUT := 600
SIM_TICKS_PER_NS := 1000

# Expected failures
# The resets run drives traffic with rst_n high from time zero, and the released assertions one_access_a_macro
# (cfar_line_buffer) and edge_slots_empty (cfar_output) judge the pipeline before its first reset, so in four
# states they fail at every clk edge until rst_n falls. The released RTL stays frozen. A listed run passes the
# summary only when these assertions are its sole failures, each of them before the run's first rst_n assertion
# (tests/reset_mark.sv prints its time), and the bench itself ends with BENCH PASS.
SIM_EXPECTED_FAILURES := cfar/resets cfar_eco/resets cfar_metal/resets cfar_r14/resets
SIM_EXPECTED_ASSERTIONS := one_access_a_macro edge_slots_empty

.PHONY: sim-released sim-released-summary
sim-released: eco-src metal-src r14-src
	@rm -rf $(SIM_RELEASED_DIR)
	@$(foreach level,$(SIM_RELEASED_LEVELS),\
	    python3 scripts/bench_runs.py $(SIM_RELEASED_DESIGN_$(level)) $(SIM_RELEASED_DIR)/$(level) || exit 1;)
	@logs=$$(for level in $(SIM_RELEASED_LEVELS); do \
	    cut -f1 $(SIM_RELEASED_DIR)/$$level/runs.txt | sed "s|^|$(SIM_RELEASED_DIR)/$$level/|; s|\$$|.log|"; done); \
	[ -n "$$logs" ] || { echo "sim-released: no runs listed"; exit 1; }; \
	$(MAKE) --no-print-directory -j $(SIM_RELEASED_JOBS) $$logs
	@$(MAKE) --no-print-directory sim-released-summary

# The command is kept beside the log to repeat the run. Its exit is written into the log and never stops make.
$(SIM_RELEASED_DIR)/%.log:
	@plusargs=$$(awk -F'\t' -v run=$(*F) '$$1 == run {print $$3}' $(@D)/runs.txt); \
	echo "timeout $(SIM_RELEASED_TIMEOUT) $(SIM) sim --timescale 1ns/1ps --threads 1 --build-threads 1 --top $$(cat $(@D)/top.txt)" \
	    "-f $(@D)/files.f sim/ICGx2_ASAP7_75t_L.sv tests/reset_mark.sv $$plusargs" > $(@:.log=.cmd); \
	start=$$(date +%s%N); \
	sh $(@:.log=.cmd) > $@ 2>&1; \
	status=$$?; \
	echo "simulator exit $$status, $$(( ($$(date +%s%N) - start) / 1000000 )) ms" >> $@; \
	echo "$*: simulator exit $$status"

sim-released-summary:
	tclsh tools/hooks/sim_summary.tcl $(SIM_RELEASED_DIR) "$(SIM_RELEASED_LEVELS)" "$(SIM_EXPECTED_FAILURES)" \
	    "$(SIM_EXPECTED_ASSERTIONS)" $(SIM_TICKS_PER_NS)

# The summary on a planted log of a listed run (tests/cases/sim_summary), whose listed failures lie before its
# first rst_n assertion. A planted fault adds later ones, which must fail it.
SIM_PLANTED_DIR := build/sim-planted

.PHONY: sim-summary-planted
sim-summary-planted:
	@rm -rf $(SIM_PLANTED_DIR) && mkdir -p $(SIM_PLANTED_DIR) && cp -r tests/cases/sim_summary/* $(SIM_PLANTED_DIR)/
	tclsh tools/hooks/sim_summary.tcl $(SIM_PLANTED_DIR) cfar_r14 cfar_r14/resets "$(SIM_EXPECTED_ASSERTIONS)" \
	    $(SIM_TICKS_PER_NS)

# SPEED GRADE STALLS COUNTER
# The directed bench of the grade's STALLS counter, on the configuration unit of the last 1600-src.
define stalls_rule
	$(SIM) sim --timescale 1ns/1ps --threads 1 --top stalls_count_tb $(G1600_SRC)/rtl/cfar_sync.sv \
	    $(G1600_SRC)/rtl/cfar_clock_gate.sv $(G1600_SRC)/rtl/cfar_config.sv sim/ICGx2_ASAP7_75t_L.sv \
	    tests/stalls_count_tb.sv > $(G1600_STALLS_LOG) 2>&1 || echo "STALLS CHECK FAIL: simulator exit $$?" >> $(G1600_STALLS_LOG)
endef
