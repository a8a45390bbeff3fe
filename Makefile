BUILD ?= build/cfar
ECO_BUILD := build/eco
THREADS ?= 8

export CFAR_BUILD := $(BUILD)
export CFAR_NETLIST := $(BUILD)/synth.v
export CFAR_SDC := constraints/cfar_func.sdc
export CFAR_SHIFT_SDC := constraints/cfar_shift.sdc
export CFAR_THREADS := $(THREADS)
export TMPDIR := /tmp

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINTS := constraints/cfar_func.sdc constraints/cfar_shift.sdc constraints/cfar_ports.tcl
STAMPS := $(BUILD)/stamps
SIGNOFF_OUT := build/signoff

include tools/tools.mk


.PHONY: tools all synth floorplan place cts route eco final views picture signoff early equiv ci model cases clean FORCE
.DEFAULT_GOAL := final

all: final views eco-final eco-views metal-final metal-views r14-final r14-views x1-final x1-views 1600-final 1600-views

# STAGE INPUTS
INPUTS_synth := design.json $(RTL) tools/synth.tcl $(CONSTRAINTS)
INPUTS_floorplan := $(BUILD)/synth.v flow/settings.tcl flow/floorplan.tcl flow/outline.tcl flow/macros.tcl flow/pdn.tcl \
  flow/scan.tcl flow/drive.tcl flow/edge_pins.csv $(CONSTRAINTS)
INPUTS_place := $(BUILD)/1_floorplan.odb flow/settings.tcl flow/place.tcl flow/scan.tcl $(CONSTRAINTS)
INPUTS_cts := $(BUILD)/2_place.odb flow/settings.tcl flow/cts.tcl flow/scan.tcl $(PNR_HOOKS) $(CONSTRAINTS)
INPUTS_route := $(BUILD)/3_cts.odb flow/settings.tcl flow/route.tcl $(PNR_HOOKS) $(CONSTRAINTS)
INPUTS_eco := $(BUILD)/4_route.odb flow/settings.tcl flow/eco.tcl flow/vt.tcl $(PNR_HOOKS) $(CONSTRAINTS)
INPUTS_final := $(BUILD)/4_eco.odb flow/settings.tcl flow/final.tcl $(PNR_HOOKS) $(CONSTRAINTS)
INPUTS_views := $(BUILD)/5_final.gds flow/settings.tcl flow/views.tcl $(PNR_HOOKS) scripts/finish_abstract.py \
  scripts/derate_liberty.py scripts/check_liberty.py $(CONSTRAINTS)

# CONTENT STAMPS
# A stamp is rewritten only when the sums of its stage's inputs change, so a file that is touched or rebuilt to
# the same bytes redoes nothing downstream.
.SECONDEXPANSION:
$(STAMPS)/%.sum: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(STAMPS)/synth.sum
	$(synth_rule)

# LAYOUT
floorplan: $(BUILD)/1_floorplan.odb
place: $(BUILD)/2_place.odb
cts: $(BUILD)/3_cts.odb
route: $(BUILD)/4_route.odb
eco: $(BUILD)/4_eco.odb
final: $(BUILD)/5_final.gds

$(BUILD)/1_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call pnr_rule,floorplan)

$(BUILD)/2_place.odb: $(STAMPS)/place.sum
	$(call pnr_rule,place)

$(BUILD)/3_cts.odb: $(STAMPS)/cts.sum
	$(call pnr_rule,cts)

$(BUILD)/4_route.odb: $(STAMPS)/route.sum
	$(call pnr_rule,route)

$(BUILD)/4_eco.odb: $(STAMPS)/eco.sum
	$(call pnr_rule,eco)

$(BUILD)/5_final.gds: $(STAMPS)/final.sum
	$(call pnr_rule,final)

# HAND-OFF VIEWS
# The abstract, Liberty and drop-in checks run on every call, also when the views are up to date.
VIEWS := $(BUILD)/views
TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
LIBERTY_VIEWS := $(VIEWS)/cfar_ss.lib $(VIEWS)/cfar_tt.lib $(VIEWS)/cfar_ff.lib
REFERENCE_LEF := views/reference/cfar-1.0.lef

# Each release's views come from its own final layout: release 1.2's from the ECO layout, release 1.3's from
# the metal-only change and the current release 1.4's from its ECO.
views: $(VIEWS)/cfar.lef
	@$(MAKE) --no-print-directory check-abstract check-liberty check-drop-in
	$(if $(filter $(BUILD),$(ECO_BUILD) $(METAL_BUILD) $(R14_BUILD)),,@$(MAKE) --no-print-directory eco-views metal-views r14-views)

$(VIEWS)/cfar.lef: $(STAMPS)/views.sum
	$(views_rule)
	python3 scripts/derate_liberty.py $(LIBERTY_VIEWS)
	python3 scripts/finish_abstract.py $(BUILD)/5_final.def $(TECH_LEF) $@

.PHONY: check-abstract check-liberty check-drop-in update-views
check-abstract:
	python3 scripts/check_abstract.py $(VIEWS)/cfar.lef $(BUILD)/5_final.def $(VIEWS)/cfar.v

check-liberty:
	python3 scripts/check_liberty.py $(VIEWS)/cfar.v signoff/cfar.toml $(BUILD)/reports $(LIBERTY_VIEWS)

# Every copy of the block in the SoC was placed on the released abstract, so a new one must match it.
check-drop-in:
	python3 scripts/check_drop_in.py $(REFERENCE_LEF) $(VIEWS)/cfar.lef flow/settings.tcl

# The LEF and Liberty views are committed, and sign-off's rebuilt check compares them with a new build. This
# target copies a checked build over them: each release's into its own folder, and the current release 1.4's,
# with BUILD=$(R14_BUILD) as r14-update-views does, into views/.
VIEWS_DIR = $(if $(filter $(R14_BUILD),$(BUILD)),views,$(if $(filter $(METAL_BUILD),$(BUILD)),views/release-1.3,$(if $(filter $(ECO_BUILD),$(BUILD)),views/release-1.2,views/release-1.1)))

update-views: views
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEWS)/cfar.lef $(LIBERTY_VIEWS) $(VIEWS_DIR)/

# PICTURE
picture: final
	QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl

# The README's picture is committed; this target makes it again from the final layout.
doc/images/cfar_layout.png: final
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen CFAR_PICTURE=$(BUILD)/picture_large.png openroad -exit -no_splash flow/picture.tcl
	magick $(BUILD)/picture_large.png -resize 520x520 -strip $@

# EQUIVALENCE
# The last database that the flow reached is proved against the RTL, or the synthesized netlist before any.
LAST_DESIGN = $(lastword $(BUILD)/synth.v $(wildcard $(BUILD)/1_floorplan.odb $(BUILD)/2_place.odb \
              $(BUILD)/3_cts.odb $(BUILD)/4_route.odb $(BUILD)/4_eco.odb $(BUILD)/5_final.odb))
EQUIV_DIR = $(BUILD)/equiv

equiv: $(BUILD)/synth.v
	$(call equiv_rule,$(LAST_DESIGN))

# SIGN-OFF
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the main figures.
# The whole sign-off, then the project's own checks on the same layout. Every step runs even when an earlier
# one fails, and the target fails if any did.
signoff: final views
	status=0; \
	signoff run signoff/cfar.toml -D build=$(BUILD) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) xcheck NETLIST=$(BUILD)/synth.v || status=1; \
	$(MAKE) scan-shift NETLIST=$(BUILD)/5_final.def || status=1; \
	$(MAKE) vt-share DB=$(BUILD)/5_final.odb || status=1; \
	$(MAKE) check-flow || status=1; \
	$(MAKE) closure || status=1; \
	$(MAKE) clock-tree || status=1; \
	$(MAKE) lanes || status=1; \
	$(MAKE) sim-released || status=1; \
	$(MAKE) floorplan-check || status=1; \
	signoff run signoff/cfar_eco.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) spare-final || status=1; \
	signoff run signoff/cfar_spare.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) spare-checks || status=1; \
	$(MAKE) metal-final metal-layers || status=1; \
	signoff run signoff/cfar_metal.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) metal-checks || status=1; \
	$(MAKE) r14-final r14-views || status=1; \
	signoff run signoff/cfar_r14.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) r14-checks || status=1; \
	$(MAKE) x1-final || status=1; \
	$(MAKE) x1-views || status=1; \
	signoff run signoff/cfar_x1.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) x1-checks || status=1; \
	$(MAKE) x1-flush-stall || status=1; \
	$(MAKE) x1-flush-rerun || status=1; \
	$(MAKE) x1-idle-ready || status=1; \
	$(MAKE) x1-bus-reset || status=1; \
	$(MAKE) 1600-final || status=1; \
	$(MAKE) 1600-views || status=1; \
	signoff run signoff/cfar_1600.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) 1600-checks || status=1; \
	$(MAKE) 1600-stalls || status=1; \
	$(MAKE) 1600-flush-decode || status=1; \
	$(MAKE) 1600-frame-stall || status=1; \
	$(MAKE) 1600-flush-meet || status=1; \
	$(MAKE) 1600-flush-stall || status=1; \
	$(MAKE) 1600-flush-twice || status=1; \
	$(MAKE) 1600-bus-reset-ready || status=1; \
	$(MAKE) 1600-stall-snapshots || status=1; \
	$(MAKE) 1600-sram-leads || status=1; \
	exit $$status

early: place
	signoff run signoff/cfar.toml --early $(BUILD)/2_place.def -D build=$(BUILD)

# MODEL
model:
	@if [ -d model ] && ls model/test_*.py > /dev/null 2>&1; then python3 -m pytest -q model; \
	else echo "model: no self-test yet"; exit 1; fi

cases:
	@if [ -f model/make_cases.py ]; then python3 model/make_cases.py --check; \
	else echo "cases: no case generator yet"; exit 1; fi

# CONTINUOUS INTEGRATION
# Each step runs in turn and is counted; a layout step that fails stops the steps that need its database.
CI_STEPS := model cases sim-released lanes ci-signoff place early final check-flow equiv check-floorplan \
  eco-layout eco-ci-signoff eco-check-flow eco-equiv spare-layout spare-final metal-layout metal-ci-signoff \
  saturated-wrap metal-check-flow metal-equiv r14-layout r14-ci-signoff r14-check-flow r14-equiv x1-ci-signoff x1-place x1-early x1-eco x1-check-flow \
  x1-check-floorplan x1-equiv x1-flush-stall x1-flush-rerun x1-idle-ready x1-bus-reset 1600-ci-signoff 1600-stall-snapshots 1600-stalls 1600-flush-decode 1600-frame-stall \
  1600-flush-meet metal-flush-meet 1600-flush-stall 1600-flush-twice 1600-bus-reset-ready r14-flush-meet \
  r14-flush-stall r14-flush-twice r14-bus-reset-ready \
  1600-place 1600-early 1600-eco 1600-check-flow 1600-check-floorplan 1600-equiv

ci: tools
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "== $$step failed"; \
	        case $$step in place|final|eco-layout|spare-layout|spare-final|metal-layout|r14-layout|x1-place|x1-eco|1600-place|1600-eco) break;; esac; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: ci-signoff check-floorplan floorplan-check
ci-signoff:
	signoff run signoff/cfar.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)-ci

# FLOORPLAN AND SCAN CHECK
# One script checks every level. It reads the flow settings, the level's settings (CFAR_LEVEL_SETTINGS), the
# targets in flow/check_settings.tcl and the level's own targets (CFAR_CHECK_SETTINGS). $(1) is the level's
# environment, $(2) the database and $(3) the log. The check reads the layout alone and needs no build step, so
# that a planted fault can run it on a damaged copy.
define floorplan_check_rule
	@mkdir -p $(dir $(3))
	@$(1) CFAR_CHECK_DB=$(2) $(PNR) scripts/check_floorplan.tcl > $(3) 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL|Floorplan check)" $(3); \
	    grep -q "^Floorplan check: all passed" $(3) && [ $$status -eq 0 ]
endef

# The release's levels: the placed layout in CI, the final one (DB=path for another) in their checks.
check-floorplan:
	$(call floorplan_check_rule,,$(BUILD)/2_place.odb,$(BUILD)/logs/check_floorplan.log)

floorplan-check:
	$(call floorplan_check_rule,,$(or $(DB),$(BUILD)/5_final.odb),$(BUILD)/logs/check_floorplan.log)

# FLOW CHECK
# Macros, supplies, routed nets, router violations and slack of the last stage, against signoff/pending.
.PHONY: check-flow
check-flow:
	$(PNR) scripts/check_flow.tcl > $(BUILD)/logs/check_flow.log 2>&1; \
	    status=$$?; grep -E "^(PASS|FAIL|OPEN|FLOW)" $(BUILD)/logs/check_flow.log; exit $$status

# CLOSURE EVIDENCE
# The stall-enable and broadcast paths at SS, each group's worst path with its slack.
.PHONY: closure
closure:
	$(PNR) scripts/report_closure.tcl > $(BUILD)/logs/closure.log 2>&1; \
	    status=$$?; sed -n '/^STALL/,$$p' $(BUILD)/logs/closure.log; exit $$status

# CLOCK TREE
# Latency, skew, tree cells and clock slew of clk and hclk on the final layout, one session for each mode and
# corner. DB=path measures another database.
CLOCK_TREE_RUNS := func/ss func/ff shift/ss shift/ff

.PHONY: clock-tree
clock-tree:
	@mkdir -p $(BUILD)/logs $(BUILD)/reports
	@rm -f $(BUILD)/reports/clock_tree*.rpt
	@status=0; parts=; \
	for run in $(CLOCK_TREE_RUNS); do \
	    mode=$${run%/*}; corner=$${run#*/}; log=$(BUILD)/logs/clock_tree_$${mode}_$$corner.log; \
	    CFAR_MODE=$$mode CFAR_CORNER=$$corner CFAR_DB=$(or $(DB),$(BUILD)/5_final.odb) \
	        $(PNR) scripts/clock_tree_report.tcl > $$log 2>&1 || { status=1; grep "^FAIL" $$log || tail -5 $$log; }; \
	    part=$(BUILD)/reports/clock_tree_$${mode}_$$corner.rpt; \
	    [ -f $$part ] && parts="$$parts $$part"; \
	done; \
	[ -n "$$parts" ] && awk 'FNR > 1 || NR == 1' $$parts > $(BUILD)/reports/clock_tree.rpt \
	    && cat $(BUILD)/reports/clock_tree.rpt; \
	if [ $$status -ne 0 ]; then echo "CLOCK TREE FAIL"; exit 1; fi; \
	echo "CLOCK TREE PASS"

# CLOCK LEAVES AND HOLD BUFFERS
# Reports for tree and repair work on the final layout, with extracted parasitics and one corner a session: the
# registers below each leaf of each clock, and the hold buffers by the endpoints that they serve. DB=path measures
# another database.
CLOCK_LEAVES_RUNS := clk/ss clk/ff hclk/ss hclk/ff

.PHONY: clock-leaves hold-buffers
clock-leaves:
	@mkdir -p $(BUILD)/logs
	@for run in $(CLOCK_LEAVES_RUNS); do \
	    clock=$${run%/*}; corner=$${run#*/}; log=$(BUILD)/logs/clock_leaves_$${clock}_$$corner.log; \
	    CFAR_CLOCK=$$clock CFAR_CORNER=$$corner CFAR_DB=$(or $(DB),$(BUILD)/5_final.odb) \
	        $(PNR) scripts/clock_leaves.tcl > $$log 2>&1 || { tail -5 $$log; exit 1; }; \
	    grep "^Clock leaves" $$log; \
	done

hold-buffers:
	@mkdir -p $(BUILD)/logs
	@CFAR_CORNER=ff CFAR_DB=$(or $(DB),$(BUILD)/5_final.odb) $(PNR) scripts/hold_buffers.tcl \
	    > $(BUILD)/logs/hold_buffers.log 2>&1 || { tail -5 $(BUILD)/logs/hold_buffers.log; exit 1; }
	@cat $(BUILD)/reports/hold_buffers_ff.rpt

# PLANTED FAULTS
# Runs a fault script from tests/faults on a database in place, for sign-off's faults check.
.PHONY: plant
plant:
	@test -n "$(DB)" -a -n "$(SCRIPT)" || { echo "plant: give DB=path SCRIPT=path"; exit 1; }
	CFAR_DB=$(DB) $(PNR) $(SCRIPT)

# OWN CHECKS
# xcheck takes the RTL, or NETLIST=path for a synthesized or final netlist. vt-share takes DB=path and
# scan-shift NETLIST=path, each a database, DEF or netlist.
.PHONY: xcheck vt-share scan-shift lanes

# The top elaborates at its one supported lane count and stops at any other.
lanes:
	$(lanes_rule)

xcheck:
	$(xcheck_rule)

vt-share:
	@test -n "$(DB)" || { echo "vt-share: give DB=path"; exit 1; }
	@mkdir -p $(BUILD)
	CFAR_DB=$(DB) $(PNR) scripts/vt_share.tcl > $(BUILD)/vt_share.log 2>&1; \
	    status=$$?; sed -n '/^flavour/,$$p' $(BUILD)/vt_share.log; exit $$status

scan-shift:
	@test -n "$(NETLIST)" || { echo "scan-shift: give NETLIST=path"; exit 1; }
	$(scan_shift_rule)

# RELEASE 1.2 SOURCES
# Release 1.1's sources stay as they are. The functional change is a set of patches in eco/, applied in this order
# to a copy under $(ECO_BUILD)/src, with the change's new case files copied beside the released ones.
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/bench.patch)

.PHONY: eco-src
eco-src:
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	@cp -r rtl model tb tests sim $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	    echo "apply $$patch"; \
	    patch -d $(ECO_SRC).new -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@if [ -d eco/cases ]; then cp eco/cases/* $(ECO_SRC).new/tests/cases/; fi
	@rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)

ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')

# The patched RTL is synthesized with the release's script and constraints.
.PHONY: eco-synth
eco-synth: eco-src
	@$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD) RTL="$(ECO_RTL)"

# RELEASE 1.2 LAYOUT
# The functional ECO reads release 1.1's final database, which the stages above rebuild, and takes the patched
# synthesis into it. Fill and the GDS follow with the release's own final stage.
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_ENV := CFAR_BUILD=$(ECO_BUILD) CFAR_NETLIST=$(ECO_BUILD)/synth.v
INPUTS_eco-layout := $(ECO_BUILD)/synth.v $(BUILD)/5_final.odb flow/settings.tcl flow/functional_eco.tcl \
  scripts/eco_patch.py $(PNR_HOOKS) $(CONSTRAINTS)
INPUTS_eco-final := $(ECO_BUILD)/4_eco.odb flow/settings.tcl flow/final.tcl $(PNR_HOOKS) $(CONSTRAINTS)

.PHONY: eco-layout eco-final eco-views
ifneq ($(BUILD),$(ECO_BUILD))
$(ECO_STAMPS)/%.sum: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/synth.v: eco-synth ;

eco-layout: $(ECO_BUILD)/4_eco.odb
eco-final: $(ECO_BUILD)/5_final.gds

$(ECO_BUILD)/4_eco.odb: $(ECO_STAMPS)/eco-layout.sum
	@mkdir -p $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	$(ECO_ENV) CFAR_ECO_START=$(BUILD)/5_final.odb $(PNR) flow/functional_eco.tcl > $(ECO_BUILD)/logs/eco_layout.log 2>&1 \
	    || { tail -40 $(ECO_BUILD)/logs/eco_layout.log; exit 1; }
	@grep "^ECO:" $(ECO_BUILD)/logs/eco_layout.log

$(ECO_BUILD)/5_final.gds: $(ECO_STAMPS)/eco-final.sum
	$(ECO_ENV) $(PNR) flow/final.tcl > $(ECO_BUILD)/logs/final.log 2>&1 || { tail -40 $(ECO_BUILD)/logs/final.log; exit 1; }

# The views of release 1.2 come from the ECO's final layout, with the same checks against release 1.0's abstract.
.PHONY: eco-update-views
eco-views: eco-final
	@$(MAKE) --no-print-directory views BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/5_final.gds

eco-update-views: eco-final
	@$(MAKE) --no-print-directory update-views BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/5_final.gds
endif

# RELEASE 1.2 CHECKS
# The project's own checks, run on the ECO layout as on the release's. CI stops the ECO at detailed routing, so
# its flow check and equivalence take the routed database there.
.PHONY: eco-checks eco-ci-signoff eco-check-flow eco-equiv eco-except eco-picture
ECO_SUB = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) RTL="$(ECO_RTL)"

eco-checks:
	@status=0; \
	$(ECO_SUB) xcheck || status=1; \
	$(ECO_SUB) xcheck NETLIST=$(ECO_BUILD)/synth.v || status=1; \
	$(ECO_SUB) scan-shift NETLIST=$(ECO_BUILD)/5_final.def || status=1; \
	$(ECO_SUB) vt-share DB=$(ECO_BUILD)/5_final.odb || status=1; \
	$(ECO_SUB) check-flow || status=1; \
	$(ECO_SUB) closure || status=1; \
	$(ECO_SUB) clock-tree || status=1; \
	$(ECO_SUB) lanes || status=1; \
	$(ECO_SUB) floorplan-check || status=1; \
	exit $$status

eco-ci-signoff: eco-src
	signoff run signoff/cfar_eco.toml --only lock,design,bench --out $(SIGNOFF_OUT)-eco-ci

eco-check-flow: eco-layout
	@$(ECO_SUB) check-flow CFAR_CHECK_STAGE=$(if $(wildcard $(ECO_BUILD)/5_final.odb),5_final,4_eco)

eco-equiv: eco-layout
	@$(ECO_SUB) equiv

# The removed cells of the last ECO run, written into the [frozen] except list of the ECO's sign-off.
eco-except: eco-layout
	python3 scripts/eco_except.py $(ECO_BUILD)/reports/eco_cells.rpt signoff/cfar_eco.toml

# The README's picture of release 1.2, with the cells that the ECO added highlighted.
eco-picture: eco-final
	QT_QPA_PLATFORM=offscreen CFAR_BUILD=$(ECO_BUILD) CFAR_PICTURE_HIGHLIGHT=eco \
	    CFAR_ECO_UNITS=$(ECO_BUILD)/reports/eco_units.rpt CFAR_PICTURE=$(ECO_BUILD)/picture_large.png \
	    CFAR_PICTURE_MARKS=$(ECO_BUILD)/picture_marks.mvg openroad -exit -no_splash flow/picture.tcl
	magick $(ECO_BUILD)/picture_large.png -draw "$$(cat $(ECO_BUILD)/picture_marks.mvg)" -resize 520x520 -strip \
	    doc/images/cfar_eco_layout.png
	magick $(ECO_BUILD)/picture_large.png -draw "$$(cat $(ECO_BUILD)/picture_marks.mvg)" -crop 50%x50%+1200+1188 +repage \
	    -resize 520x520 -strip doc/images/cfar_eco_layout_detail.png

# SPARE BASE
# Release 1.3 first puts spare cells into release 1.2's final layout, a base-layer change with no change of
# function, so that later changes need new metal only. The stage reads release 1.2's final database, and its DEF
# for the reach check. Fill and the GDS follow with the release's own final stage.
SPARE_BUILD := build/spare
SPARE_STAMPS := $(SPARE_BUILD)/stamps
SPARE_ENV := CFAR_BUILD=$(SPARE_BUILD) CFAR_NETLIST=$(ECO_BUILD)/synth.v
INPUTS_spare-layout := $(ECO_BUILD)/5_final.odb $(ECO_BUILD)/5_final.def flow/settings.tcl flow/spares.tcl \
  flow/spare_cells.tcl scripts/spare_report.py $(PNR_HOOKS) $(CONSTRAINTS)
INPUTS_spare-final := $(SPARE_BUILD)/4_eco.odb flow/settings.tcl flow/final.tcl $(PNR_HOOKS) $(CONSTRAINTS)

.PHONY: spare-layout spare-final spare-checks spare-equiv spare-floorplan spare-reach spare-picture
ifneq ($(BUILD),$(SPARE_BUILD))
$(SPARE_STAMPS)/%.sum: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/5_final.odb $(ECO_BUILD)/5_final.def: $(ECO_BUILD)/5_final.gds ;

spare-layout: $(SPARE_BUILD)/4_eco.odb
spare-final: $(SPARE_BUILD)/5_final.gds

$(SPARE_BUILD)/4_eco.odb: $(SPARE_STAMPS)/spare-layout.sum
	@mkdir -p $(SPARE_BUILD)/logs $(SPARE_BUILD)/reports
	$(SPARE_ENV) CFAR_SPARE_START=$(ECO_BUILD)/5_final.odb $(PNR) flow/spares.tcl > $(SPARE_BUILD)/logs/spare_layout.log 2>&1 \
	    || { tail -40 $(SPARE_BUILD)/logs/spare_layout.log; exit 1; }
	@grep "^SPARE:" $(SPARE_BUILD)/logs/spare_layout.log

$(SPARE_BUILD)/5_final.gds: $(SPARE_STAMPS)/spare-final.sum
	$(SPARE_ENV) $(PNR) flow/final.tcl > $(SPARE_BUILD)/logs/final.log 2>&1 || { tail -40 $(SPARE_BUILD)/logs/final.log; exit 1; }
endif

# The project's own checks on the spare layout. Its netlist for the reset check is the one that the scan shift
# writes from the final DEF. The floorplan and reach checks read the final layout alone, and need no build step,
# so that a planted fault can run them on a damaged copy.
SPARE_SUB = $(MAKE) --no-print-directory BUILD=$(SPARE_BUILD) RTL="$(ECO_RTL)"

spare-checks:
	@status=0; \
	$(SPARE_SUB) scan-shift NETLIST=$(SPARE_BUILD)/5_final.def || status=1; \
	$(SPARE_SUB) xcheck NETLIST=$(SPARE_BUILD)/scan_shift/netlist.v || status=1; \
	$(SPARE_SUB) vt-share DB=$(SPARE_BUILD)/5_final.odb || status=1; \
	$(SPARE_SUB) check-flow || status=1; \
	$(SPARE_SUB) closure || status=1; \
	$(SPARE_SUB) clock-tree || status=1; \
	$(MAKE) --no-print-directory spare-floorplan || status=1; \
	$(MAKE) --no-print-directory spare-reach || status=1; \
	exit $$status

spare-floorplan:
	@$(SPARE_SUB) floorplan-check

spare-reach:
	@mkdir -p $(SPARE_BUILD)/reports
	python3 scripts/spare_report.py $(SPARE_BUILD)/5_final.def --report $(SPARE_BUILD)/reports/spares_final.rpt

# The spare base keeps release 1.2's synthesis, whose stages the proof reads.
spare-equiv: spare-layout
	@rm -rf $(SPARE_BUILD)/stages && cp -r $(ECO_BUILD)/stages $(SPARE_BUILD)/stages
	@$(SPARE_SUB) equiv -o $(SPARE_BUILD)/synth.v

# The picture of the spare base, with each cluster's spares marked and labelled.
spare-picture: spare-final
	QT_QPA_PLATFORM=offscreen CFAR_BUILD=$(SPARE_BUILD) CFAR_PICTURE_HIGHLIGHT=spares \
	    CFAR_PICTURE=$(SPARE_BUILD)/picture_large.png CFAR_PICTURE_MARKS=$(SPARE_BUILD)/picture_marks.mvg \
	    openroad -exit -no_splash flow/picture.tcl
	magick $(SPARE_BUILD)/picture_large.png -draw "$$(cat $(SPARE_BUILD)/picture_marks.mvg)" -resize 800x800 -strip \
	    doc/images/cfar_spare_layout.png

# RELEASE 1.3 SOURCES
# VERSION is a patch set of its own in eco/1.3, applied after release 1.2's to a copy under $(METAL_BUILD)/src.
METAL_BUILD := build/metal
METAL_SRC := $(METAL_BUILD)/src
METAL_PATCHES := $(ECO_PATCHES) $(wildcard eco/1.3/rtl.patch eco/1.3/model.patch eco/1.3/bench.patch)

.PHONY: metal-src metal-synth
metal-src:
	@rm -rf $(METAL_SRC).new && mkdir -p $(METAL_SRC).new
	@cp -r rtl model tb tests sim $(METAL_SRC).new/
	@for patch in $(METAL_PATCHES); do \
	    echo "apply $$patch"; \
	    patch -d $(METAL_SRC).new -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@for cases in eco/cases eco/1.3/cases; do \
	    if [ -d $$cases ]; then cp $$cases/* $(METAL_SRC).new/tests/cases/; fi; \
	done
	@rm -rf $(METAL_SRC) && mv $(METAL_SRC).new $(METAL_SRC)

METAL_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/1.3/design.json"))["files"]))')

metal-synth: metal-src
	@$(MAKE) --no-print-directory synth BUILD=$(METAL_BUILD) RTL="$(METAL_RTL)"

# RELEASE 1.3 LAYOUT
# The metal-only change reads the spare base's final database and binds the patch to its spare cells. Every cell,
# its place and size, fill, M8, M9 and the supply pins stay; only the patch's nets are routed again. The
# equivalence check first names the register inputs that the patch must change.
METAL_STAMPS := $(METAL_BUILD)/stamps
METAL_ENV := CFAR_BUILD=$(METAL_BUILD) CFAR_NETLIST=$(METAL_BUILD)/synth.v
METAL_DIFFERENCES := $(METAL_BUILD)/reports/differences.txt
INPUTS_metal-differences := $(METAL_BUILD)/synth.v $(SPARE_BUILD)/5_final.odb tools/hooks/difference_job.yaml \
  tools/hooks/differences.tcl tools/hooks/export_netlist.tcl
INPUTS_metal-layout := $(METAL_DIFFERENCES) $(METAL_BUILD)/synth.v $(SPARE_BUILD)/5_final.odb \
  $(SPARE_BUILD)/reports/spares.csv flow/settings.tcl flow/metal_eco.tcl scripts/metal_patch.py scripts/eco_patch.py \
  $(PNR_HOOKS) $(CONSTRAINTS)
INPUTS_metal-final := $(METAL_BUILD)/4_eco.odb flow/settings.tcl flow/final.tcl $(PNR_HOOKS) $(CONSTRAINTS)

.PHONY: metal-differences metal-layout metal-final
ifneq ($(BUILD),$(METAL_BUILD))
$(METAL_STAMPS)/%.sum: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_BUILD)/synth.v: metal-synth ;
$(SPARE_BUILD)/5_final.odb $(SPARE_BUILD)/5_final.def: $(SPARE_BUILD)/5_final.gds ;
$(SPARE_BUILD)/reports/spares.csv: $(SPARE_BUILD)/4_eco.odb ;

metal-differences: $(METAL_DIFFERENCES)
metal-layout: $(METAL_BUILD)/4_eco.odb
metal-final: $(METAL_BUILD)/5_final.gds

$(METAL_DIFFERENCES): $(METAL_STAMPS)/metal-differences.sum
	@mkdir -p $(@D)
	$(call difference_rule,$(SPARE_BUILD)/5_final.odb,$(METAL_BUILD)/synth.v,$@)

$(METAL_BUILD)/4_eco.odb: $(METAL_STAMPS)/metal-layout.sum
	@mkdir -p $(METAL_BUILD)/logs $(METAL_BUILD)/reports
	$(METAL_ENV) CFAR_METAL_START=$(SPARE_BUILD)/5_final.odb CFAR_METAL_SPARES=$(SPARE_BUILD)/reports/spares.csv \
	    CFAR_METAL_DIFFERENCES=$(METAL_DIFFERENCES) $(PNR) flow/metal_eco.tcl > $(METAL_BUILD)/logs/metal_layout.log 2>&1 \
	    || { tail -40 $(METAL_BUILD)/logs/metal_layout.log; exit 1; }
	@grep "^METAL:\|^patch:" $(METAL_BUILD)/logs/metal_layout.log

# The spare base is filled already, so the final stage places no fill; sign-off's frozen check holds fill to it.
$(METAL_BUILD)/5_final.gds: $(METAL_STAMPS)/metal-final.sum
	$(METAL_ENV) $(PNR) flow/final.tcl > $(METAL_BUILD)/logs/final.log 2>&1 || { tail -40 $(METAL_BUILD)/logs/final.log; exit 1; }

# The views of release 1.3 come from its final layout, with the same checks against release 1.0's abstract.
.PHONY: metal-views metal-update-views
metal-views: metal-final
	@$(MAKE) --no-print-directory views BUILD=$(METAL_BUILD) -o $(METAL_BUILD)/5_final.gds

metal-update-views: metal-final
	@$(MAKE) --no-print-directory update-views BUILD=$(METAL_BUILD) -o $(METAL_BUILD)/5_final.gds
endif

# RELEASE 1.3 CHECKS
# The project's own checks on the 1.3 layout, as on release 1.2's. CI stops at the routed database, so its flow
# check and equivalence take the last database there.
.PHONY: metal-checks metal-ties metal-ci-signoff metal-check-flow metal-equiv metal-layers metal-picture
METAL_SUB = $(MAKE) --no-print-directory BUILD=$(METAL_BUILD) RTL="$(METAL_RTL)"

metal-checks:
	@status=0; \
	$(METAL_SUB) xcheck || status=1; \
	$(METAL_SUB) xcheck NETLIST=$(METAL_BUILD)/synth.v || status=1; \
	$(METAL_SUB) scan-shift NETLIST=$(METAL_BUILD)/5_final.def || status=1; \
	$(METAL_SUB) vt-share DB=$(METAL_BUILD)/5_final.odb || status=1; \
	$(METAL_SUB) check-flow || status=1; \
	$(METAL_SUB) closure || status=1; \
	$(METAL_SUB) clock-tree || status=1; \
	$(METAL_SUB) lanes || status=1; \
	$(METAL_SUB) floorplan-check || status=1; \
	$(MAKE) --no-print-directory metal-ties || status=1; \
	$(MAKE) --no-print-directory saturated-wrap || status=1; \
	$(MAKE) --no-print-directory metal-flush-meet || status=1; \
	exit $$status

# The tie limit on the 1.3 layout, and the reach of the spares that are left, which is reported only: the change
# used some, and the spare base's reach is judged on the spare base.
metal-ties:
	@mkdir -p $(METAL_BUILD)/reports
	python3 scripts/spare_report.py $(METAL_BUILD)/5_final.def --after-change --report $(METAL_BUILD)/reports/spares_final.rpt

metal-ci-signoff: metal-src
	signoff run signoff/cfar_metal.toml --only lock,design,bench --out $(SIGNOFF_OUT)-metal-ci

metal-check-flow: metal-layout
	@$(METAL_SUB) check-flow CFAR_CHECK_STAGE=$(if $(wildcard $(METAL_BUILD)/5_final.odb),5_final,4_eco)

metal-equiv: metal-layout
	@$(METAL_SUB) equiv

# The wiring that the change made, layer by layer, against the spare base.
metal-layers: metal-final
	python3 scripts/eco_layers.py $(SPARE_BUILD)/5_final.def $(METAL_BUILD)/5_final.def | tee $(METAL_BUILD)/reports/metal_layers.rpt

# The 1.3 layout with the spares that the change uses highlighted.
metal-picture: metal-final
	QT_QPA_PLATFORM=offscreen CFAR_BUILD=$(METAL_BUILD) CFAR_PICTURE_HIGHLIGHT=metal \
	    CFAR_METAL_BINDING=$(METAL_BUILD)/reports/metal_binding.rpt CFAR_METAL_SPARES=$(SPARE_BUILD)/reports/spares.csv \
	    CFAR_PICTURE=$(METAL_BUILD)/picture_large.png CFAR_PICTURE_MARKS=$(METAL_BUILD)/picture_marks.mvg \
	    CFAR_PICTURE_CROP=$(METAL_BUILD)/picture_crop.txt openroad -exit -no_splash flow/picture.tcl
	magick $(METAL_BUILD)/picture_large.png -draw "$$(cat $(METAL_BUILD)/picture_marks.mvg)" -resize 520x520 -strip \
	    doc/images/cfar_metal_layout.png
	magick $(METAL_BUILD)/picture_large.png -draw "$$(cat $(METAL_BUILD)/picture_marks.mvg)" \
	    -crop $$(cat $(METAL_BUILD)/picture_crop.txt) +repage -resize 520x520 -strip doc/images/cfar_metal_layout_detail.png

# SATURATED WRAP
# Sign-off's bench may not reach inside the design, so the wrap of the core SATURATED counter at 2^32 runs in
# a copy of the release 1.3 bench that preloads it (scripts/wrap_bench.py), on the sources of the last
# metal-src.
WRAP_DIR := $(METAL_BUILD)/wrap
WRAP_PRELOAD := fffffffe

.PHONY: saturated-wrap
saturated-wrap:
	@test -f $(METAL_SRC)/tb/cfar_tb.sv || { echo "saturated-wrap: run make metal-src first"; exit 1; }
	@mkdir -p $(WRAP_DIR)
	python3 scripts/wrap_bench.py make $(METAL_SRC)/tb/cfar_tb.sv $(WRAP_DIR)/cfar_wrap_tb.sv
	$(wrap_rule)
	python3 scripts/wrap_bench.py check $(WRAP_DIR)/wrap.log $(WRAP_PRELOAD)

# FLUSH MEETS A HELD FRAME START
# The grade's directed run of a flush request that reaches the core in each cycle of a held mid-line frame
# start's wait (1600-flush-meet), on release 1.3's RTL, top cfar, with release 1.3's model. The other decode runs
# aim at the grade's port register, which release 1.3 does not have. The run keeps the bench's 625 ps clk,
# because it writes FLUSH on an hclk edge of one phase against clk; the RTL has no delays, so the period sets only
# how many clk cycles the request takes to reach the core, which the run measures.
METAL_DECODE_DIR := $(METAL_BUILD)/decode

$(METAL_SRC)/rtl/cfar_config.sv:
	@$(MAKE) --no-print-directory metal-src

# Every case file that the runs read is a target, so that a case folder that lacks one (a copy of the project
# that left out large files) is written again.
DECODE_RUNS := flush_decode frame_stall flush_meet flush_stall flush_twice bus_reset_ready
decode_case_files = $(foreach run,$(DECODE_RUNS),$(addprefix $(1)/$(run).,stim exp cfg)) \
  $(1)/flush_decode_withheld_1.exp $(1)/flush_decode_withheld_2.exp
METAL_DECODE_FILES := $(call decode_case_files,$(METAL_DECODE_DIR)/cases)

$(METAL_DECODE_FILES) &: $(METAL_SRC)/rtl/cfar_config.sv scripts/decode_cases.py
	@mkdir -p $(METAL_DECODE_DIR)/cases
	python3 scripts/decode_cases.py cases $(METAL_SRC)/model $(METAL_DECODE_DIR)/cases

.PHONY: metal-flush-meet
metal-flush-meet: $(METAL_DECODE_FILES)
	@$(call decode_case_rule,flush_meet,release)
	@python3 scripts/decode_cases.py check $(METAL_DECODE_DIR)/flush_meet_release.log flush_meet

# RELEASE 1.4 SOURCES
# The flush and bus-reset mends are a patch set of their own in eco/1.4, applied after release 1.3's to a copy
# under $(R14_BUILD)/src. The derivatives take the same set before their own series.
R14_BUILD := build/r14
R14_SRC := $(R14_BUILD)/src
R14_PATCHES := $(METAL_PATCHES) $(wildcard eco/1.4/rtl.patch eco/1.4/model.patch eco/1.4/bench.patch)

.PHONY: r14-src r14-synth
r14-src:
	@rm -rf $(R14_SRC).new && mkdir -p $(R14_SRC).new
	@cp -r rtl model tb tests sim $(R14_SRC).new/
	@for patch in $(R14_PATCHES); do \
	    echo "apply $$patch"; \
	    patch -d $(R14_SRC).new -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@for cases in eco/cases eco/1.3/cases eco/1.4/cases; do \
	    if [ -d $$cases ]; then cp $$cases/* $(R14_SRC).new/tests/cases/; fi; \
	done
	@rm -rf $(R14_SRC) && mv $(R14_SRC).new $(R14_SRC)

R14_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/1.4/design.json"))["files"]))')

# RELEASE 1.4 DECODE CASES
# The directed runs of the mends on release 1.4's RTL, top cfar, with its model: a flush written while the output
# stalls the block (r14-flush-stall), a flush requested again while a flush runs whose own request a fabric reset
# cleared (r14-flush-twice), and a fabric reset in a cycle with hreadyout low (r14-bus-reset-ready), with the
# flush-meet run of release 1.3 (r14-flush-meet). They keep the bench's 625 ps clk for the fixed phase of hclk
# against it, as metal-flush-meet does.
R14_DECODE_DIR := $(R14_BUILD)/decode
R14_DECODE_FILES := $(call decode_case_files,$(R14_DECODE_DIR)/cases)

$(R14_SRC)/rtl/cfar_config.sv:
	@$(MAKE) --no-print-directory r14-src

$(R14_DECODE_FILES) &: $(R14_SRC)/rtl/cfar_config.sv scripts/decode_cases.py
	@mkdir -p $(R14_DECODE_DIR)/cases
	python3 scripts/decode_cases.py cases $(R14_SRC)/model $(R14_DECODE_DIR)/cases

.PHONY: r14-flush-stall r14-flush-twice r14-bus-reset-ready r14-flush-meet
r14-flush-stall r14-flush-twice r14-bus-reset-ready r14-flush-meet: r14-%: $(R14_DECODE_FILES)
	@$(call decode_case_rule,$(subst -,_,$*),r14)
	@python3 scripts/decode_cases.py check $(R14_DECODE_DIR)/$(subst -,_,$*)_r14.log $(subst -,_,$*)

# The patched RTL is synthesized with release 1.3's script and constraints, as release 1.2's was with release
# 1.1's, so that the registers keep the names and kinds that the layout has and the patch stays with the change.
# The layout stages and sign-off take the release's own functional constraints, which add the exception of the
# bus reset's path to hreadyout.
R14_SDC := constraints/cfar_r14_func.sdc
R14_CONSTRAINTS := $(R14_SDC) constraints/cfar_bus_reset.sdc $(CONSTRAINTS)

r14-synth: r14-src
	@$(MAKE) --no-print-directory synth BUILD=$(R14_BUILD) RTL="$(R14_RTL)"

# RELEASE 1.4 LAYOUT
# A functional ECO on release 1.3's final database, as release 1.2's was on release 1.1's. Every released cell
# keeps its place, and the spare cells stay where the spare base put them. The ECO takes the fill out, so the
# final stage places it again.
R14_STAMPS := $(R14_BUILD)/stamps
R14_ENV := CFAR_BUILD=$(R14_BUILD) CFAR_NETLIST=$(R14_BUILD)/synth.v CFAR_SDC=$(R14_SDC)
INPUTS_r14-layout := $(R14_BUILD)/synth.v $(METAL_BUILD)/5_final.odb flow/settings.tcl flow/functional_eco.tcl \
  scripts/eco_patch.py $(PNR_HOOKS) $(R14_CONSTRAINTS)
INPUTS_r14-final := $(R14_BUILD)/4_eco.odb flow/settings.tcl flow/final.tcl $(PNR_HOOKS) $(R14_CONSTRAINTS)

.PHONY: r14-layout r14-final r14-views r14-update-views
ifneq ($(BUILD),$(R14_BUILD))
$(R14_STAMPS)/%.sum: $$(INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(R14_BUILD)/synth.v: r14-synth ;
$(METAL_BUILD)/5_final.odb $(METAL_BUILD)/5_final.def: $(METAL_BUILD)/5_final.gds ;

r14-layout: $(R14_BUILD)/4_eco.odb
r14-final: $(R14_BUILD)/5_final.gds

$(R14_BUILD)/4_eco.odb: $(R14_STAMPS)/r14-layout.sum
	@mkdir -p $(R14_BUILD)/logs $(R14_BUILD)/reports
	$(R14_ENV) CFAR_ECO_START=$(METAL_BUILD)/5_final.odb CFAR_ECO_PREFIX=r14 $(PNR) flow/functional_eco.tcl > $(R14_BUILD)/logs/eco_layout.log 2>&1 \
	    || { tail -40 $(R14_BUILD)/logs/eco_layout.log; exit 1; }
	@grep "^ECO:\|^patch:" $(R14_BUILD)/logs/eco_layout.log

$(R14_BUILD)/5_final.gds: $(R14_STAMPS)/r14-final.sum
	$(R14_ENV) $(PNR) flow/final.tcl > $(R14_BUILD)/logs/final.log 2>&1 || { tail -40 $(R14_BUILD)/logs/final.log; exit 1; }

# The views of release 1.4 come from its final layout, with the same checks against release 1.0's abstract.
r14-views: r14-final
	@$(MAKE) --no-print-directory views BUILD=$(R14_BUILD) CFAR_SDC=$(R14_SDC) CONSTRAINTS="$(R14_CONSTRAINTS)" \
	    -o $(R14_BUILD)/5_final.gds

r14-update-views: r14-final
	@$(MAKE) --no-print-directory update-views BUILD=$(R14_BUILD) CFAR_SDC=$(R14_SDC) CONSTRAINTS="$(R14_CONSTRAINTS)" \
	    -o $(R14_BUILD)/5_final.gds
endif

# RELEASE 1.4 CHECKS
# The project's own checks on the 1.4 layout, as on release 1.3's. CI stops the ECO at detailed routing, so its
# flow check and equivalence take the routed database there.
.PHONY: r14-checks r14-ties r14-ci-signoff r14-check-flow r14-equiv r14-except
# The checks time the layout with the release's functional SDC. They keep release 1.3's constraint list, which the
# synthesis stamp holds, so that a check that needs the synthesized netlist does not synthesize it again.
R14_SUB = $(MAKE) --no-print-directory BUILD=$(R14_BUILD) RTL="$(R14_RTL)" CFAR_SDC=$(R14_SDC)

r14-checks:
	@status=0; \
	$(R14_SUB) xcheck || status=1; \
	$(R14_SUB) xcheck NETLIST=$(R14_BUILD)/synth.v || status=1; \
	$(R14_SUB) scan-shift NETLIST=$(R14_BUILD)/5_final.def || status=1; \
	$(R14_SUB) vt-share DB=$(R14_BUILD)/5_final.odb || status=1; \
	$(R14_SUB) check-flow || status=1; \
	$(R14_SUB) closure || status=1; \
	$(R14_SUB) clock-tree || status=1; \
	$(R14_SUB) lanes || status=1; \
	$(R14_SUB) floorplan-check || status=1; \
	$(MAKE) --no-print-directory r14-ties || status=1; \
	$(MAKE) --no-print-directory r14-flush-meet || status=1; \
	$(MAKE) --no-print-directory r14-flush-stall || status=1; \
	$(MAKE) --no-print-directory r14-flush-twice || status=1; \
	$(MAKE) --no-print-directory r14-bus-reset-ready || status=1; \
	exit $$status

# The spares that the ECO left, reported as after release 1.3's change.
r14-ties:
	@mkdir -p $(R14_BUILD)/reports
	python3 scripts/spare_report.py $(R14_BUILD)/5_final.def --after-change --report $(R14_BUILD)/reports/spares_final.rpt

r14-ci-signoff: r14-src
	signoff run signoff/cfar_r14.toml --only lock,design,bench --out $(SIGNOFF_OUT)-r14-ci

r14-check-flow: r14-layout
	@$(R14_SUB) check-flow CFAR_CHECK_STAGE=$(if $(wildcard $(R14_BUILD)/5_final.odb),5_final,4_eco)

r14-equiv: r14-layout
	@$(R14_SUB) equiv

# The removed cells of the last ECO run, written into the [frozen] except list of the release's sign-off.
r14-except: r14-layout
	python3 scripts/eco_except.py $(R14_BUILD)/reports/eco_cells.rpt signoff/cfar_r14.toml

clean:
	rm -rf $(BUILD)

# DERIVATIVE CFAR_X1 SOURCES
# The one-lane derivative is release 1.3's sources with its own patch series in x1/, applied after the released
# patches to a copy under $(X1_BUILD)/src, with every release's case files and the derivative's beside them.
X1_BUILD := build/x1
X1_SRC := $(X1_BUILD)/src
X1_PATCHES := $(R14_PATCHES) $(wildcard x1/rtl.patch x1/model.patch x1/bench.patch)

.PHONY: x1-src
x1-src:
	@rm -rf $(X1_SRC).new && mkdir -p $(X1_SRC).new
	@cp -r rtl model tb tests sim $(X1_SRC).new/
	@for patch in $(X1_PATCHES); do \
	    echo "apply $$patch"; \
	    patch -d $(X1_SRC).new -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@for cases in eco/cases eco/1.3/cases x1/cases; do \
	    if [ -d $$cases ]; then cp $$cases/* $(X1_SRC).new/tests/cases/; fi; \
	done
	@rm -rf $(X1_SRC) && mv $(X1_SRC).new $(X1_SRC)

X1_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("x1/design.json"))["files"]))')

# DERIVATIVE CFAR_X1 LAYOUT
# The one-lane derivative is a level of its own, synthesized from the sources that x1-src patches and laid out
# by the release's stages where they serve. Each stage runs from a copy of flow/ under $(X1_BUILD)/flow, where
# the stages of flow/x1 replace those of the same name and settings.tcl reads the release's settings and then
# the derivative's. The released stages find settings.tcl beside themselves, so they run unchanged.
X1_STAMPS = $(X1_BUILD)/stamps
X1_FLOW = $(X1_BUILD)/flow
X1_CONSTRAINTS := constraints/cfar_x1_func.sdc constraints/cfar_x1_shift.sdc constraints/cfar_ports.tcl \
  constraints/cfar_bus_reset.sdc
X1_ENV = CFAR_BUILD=$(X1_BUILD) CFAR_NETLIST=$(X1_BUILD)/synth.v CFAR_SDC=constraints/cfar_x1_func.sdc \
  CFAR_SHIFT_SDC=constraints/cfar_x1_shift.sdc
X1_SETTINGS := flow/settings.tcl flow/x1/settings.tcl
X1_SCAN := flow/scan.tcl flow/x1/scan.tcl

X1_INPUTS_floorplan = $(X1_BUILD)/synth.v $(X1_SETTINGS) flow/x1/floorplan.tcl flow/outline.tcl flow/macros.tcl \
  flow/spare_cells.tcl flow/pdn.tcl flow/drive.tcl $(X1_SCAN) $(X1_CONSTRAINTS)
X1_INPUTS_place = $(X1_BUILD)/1_floorplan.odb $(X1_SETTINGS) flow/place.tcl $(X1_SCAN) $(X1_CONSTRAINTS)
X1_INPUTS_cts = $(X1_BUILD)/2_place.odb $(X1_SETTINGS) flow/cts.tcl $(X1_SCAN) $(PNR_HOOKS) $(X1_CONSTRAINTS)
X1_INPUTS_route = $(X1_BUILD)/3_cts.odb $(X1_SETTINGS) flow/route.tcl $(PNR_HOOKS) $(X1_CONSTRAINTS)
X1_INPUTS_eco = $(X1_BUILD)/4_route.odb $(X1_SETTINGS) flow/eco.tcl flow/vt.tcl $(PNR_HOOKS) $(X1_CONSTRAINTS)
X1_INPUTS_final = $(X1_BUILD)/4_eco.odb $(X1_SETTINGS) flow/final.tcl $(PNR_HOOKS) $(X1_CONSTRAINTS)

define x1_flow
	@mkdir -p $(X1_BUILD)/logs
	@rm -rf $(X1_FLOW) && mkdir -p $(X1_FLOW)
	@cp flow/*.tcl $(X1_FLOW)/ && cp flow/x1/*.tcl $(X1_FLOW)/
	@printf 'source flow/settings.tcl\nsource flow/x1/settings.tcl\n' > $(X1_FLOW)/settings.tcl
endef

define x1_stage
	$(x1_flow)
	$(X1_ENV) $(PNR) $(X1_FLOW)/$(1).tcl > $(X1_BUILD)/logs/$(1).log 2>&1 || { tail -40 $(X1_BUILD)/logs/$(1).log; exit 1; }
endef

.PHONY: x1-synth x1-floorplan x1-place x1-cts x1-route x1-eco x1-final x1-early x1-spare-reach
ifneq ($(BUILD),$(X1_BUILD))
$(X1_STAMPS)/%.sum: $$(X1_INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(X1_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

x1-floorplan: $(X1_BUILD)/1_floorplan.odb
x1-place: $(X1_BUILD)/2_place.odb
x1-cts: $(X1_BUILD)/3_cts.odb
x1-route: $(X1_BUILD)/4_route.odb
x1-eco: $(X1_BUILD)/4_eco.odb
x1-final: $(X1_BUILD)/5_final.gds

# x1-synth renews the patched copy and synthesizes it with the release's script and recipe, with the derivative's
# top, macros and constraints; the content stamp decides whether synthesis runs again.
$(X1_BUILD)/synth.v: x1-synth ;

$(X1_BUILD)/1_floorplan.odb: $(X1_STAMPS)/floorplan.sum
	$(call x1_stage,floorplan)

$(X1_BUILD)/2_place.odb: $(X1_STAMPS)/place.sum
	$(call x1_stage,place)

$(X1_BUILD)/2_place.def: $(X1_BUILD)/2_place.odb ;

$(X1_BUILD)/3_cts.odb: $(X1_STAMPS)/cts.sum
	$(call x1_stage,cts)

$(X1_BUILD)/4_route.odb: $(X1_STAMPS)/route.sum
	$(call x1_stage,route)

$(X1_BUILD)/4_eco.odb: $(X1_STAMPS)/eco.sum
	$(call x1_stage,eco)

$(X1_BUILD)/5_final.gds: $(X1_STAMPS)/final.sum
	$(call x1_stage,final)

$(X1_BUILD)/5_final.odb $(X1_BUILD)/5_final.def: $(X1_BUILD)/5_final.gds ;
endif

# Constraints and taps on the placed layout.
x1-early: $(X1_BUILD)/2_place.def
	signoff run signoff/cfar_x1.toml --early $(X1_BUILD)/2_place.def -D build=$(X1_BUILD)

# Reach of every spare type from every logic cell, on the placed layout.
x1-spare-reach: $(X1_BUILD)/2_place.def
	python3 scripts/spare_report.py $(X1_BUILD)/2_place.def --report $(X1_BUILD)/reports/spares.rpt

x1-synth: x1-src
	@CFAR_TOP=cfar_x1 CFAR_MACROS="fakeram_256x128 fakeram_256x64" $(MAKE) --no-print-directory synth \
	    BUILD=$(X1_BUILD) RTL="$(X1_RTL)" CFAR_SDC=constraints/cfar_x1_func.sdc CONSTRAINTS="$(X1_CONSTRAINTS)"

# DERIVATIVE CFAR_X1 CHECKS
# The project's own checks on the one-lane layout, through the release's rules with the derivative's top, macros,
# constraints and settings. The benches instantiate cfar, so x1/checks.patch makes copies for cfar_x1 under
# $(X1_CHECKS).
X1_CHECKS = $(X1_BUILD)/checks
X1_MACROS := fakeram_256x128 fakeram_256x64
X1_LAST_DESIGN = $(lastword $(X1_BUILD)/synth.v $(wildcard $(X1_BUILD)/1_floorplan.odb $(X1_BUILD)/2_place.odb \
                 $(X1_BUILD)/3_cts.odb $(X1_BUILD)/4_route.odb $(X1_BUILD)/4_eco.odb $(X1_BUILD)/5_final.odb))
X1_SUB = CFAR_TOP=cfar_x1 CFAR_MACROS="$(X1_MACROS)" CFAR_LEVEL=cfar_x1 CFAR_LEVEL_SETTINGS=flow/x1/settings.tcl \
  $(MAKE) --no-print-directory BUILD=$(X1_BUILD) RTL="$(X1_RTL)" CFAR_SDC=constraints/cfar_x1_func.sdc \
  CFAR_SHIFT_SDC=constraints/cfar_x1_shift.sdc SIM_MACROS="$(X1_MACROS:%=sim/%.sv)" \
  XCHECK_BENCH=$(X1_CHECKS)/tests/xcheck_tb.sv SCAN_SHIFT_BENCH=$(X1_CHECKS)/tests/scan_shift_tb.sv \
  LANES_TOP=cfar_x1 LANES_SUPPORTED=1 LANES_REFUSED="2 3"
X1_FLOORPLAN_ENV = CFAR_BUILD=$(X1_BUILD) CFAR_SDC=constraints/cfar_x1_func.sdc \
  CFAR_LEVEL_SETTINGS=flow/x1/settings.tcl CFAR_CHECK_SETTINGS=flow/x1/check_settings.tcl

.PHONY: x1-checks x1-benches x1-xcheck x1-scan-shift x1-vt-share x1-check-flow x1-closure x1-clock-tree x1-lanes \
  x1-floorplan-check x1-check-floorplan x1-reach x1-density x1-equiv x1-stall-mark x1-clock-leaves x1-hold-buffers

x1-checks:
	@mkdir -p $(X1_BUILD)/logs
	@status=0; \
	$(MAKE) --no-print-directory x1-xcheck || status=1; \
	$(MAKE) --no-print-directory x1-scan-shift || status=1; \
	$(MAKE) --no-print-directory x1-vt-share || status=1; \
	$(X1_SUB) check-flow || status=1; \
	$(MAKE) --no-print-directory x1-closure || status=1; \
	$(MAKE) --no-print-directory x1-clock-tree || status=1; \
	$(MAKE) --no-print-directory x1-lanes || status=1; \
	$(MAKE) --no-print-directory x1-floorplan-check || status=1; \
	$(MAKE) --no-print-directory x1-reach || status=1; \
	$(MAKE) --no-print-directory x1-stall-mark || status=1; \
	exit $$status

x1-benches:
	@rm -rf $(X1_CHECKS)/tests && mkdir -p $(X1_CHECKS)/tests
	@cp tests/xcheck_tb.sv tests/scan_shift_tb.sv $(X1_CHECKS)/tests/
	@patch -d $(X1_CHECKS) -p1 --no-backup-if-mismatch -s < x1/checks.patch

x1-xcheck: x1-benches
	@status=0; \
	$(X1_SUB) xcheck || status=1; \
	$(X1_SUB) xcheck NETLIST=$(X1_BUILD)/synth.v || status=1; \
	exit $$status

x1-scan-shift: x1-benches
	@$(X1_SUB) scan-shift NETLIST=$(X1_BUILD)/5_final.def

x1-vt-share:
	@$(X1_SUB) vt-share DB=$(X1_BUILD)/5_final.odb

x1-closure:
	@mkdir -p $(X1_BUILD)/logs
	@$(X1_SUB) closure

x1-clock-tree:
	@$(X1_SUB) clock-tree

x1-clock-leaves:
	@$(X1_SUB) clock-leaves

x1-hold-buffers:
	@$(X1_SUB) hold-buffers

x1-lanes:
	@$(X1_SUB) lanes

# The floorplan and scan check of the rectangle. DB=path checks another database.
x1-floorplan-check:
	$(call floorplan_check_rule,$(X1_FLOORPLAN_ENV),$(or $(DB),$(X1_BUILD)/5_final.odb),$(X1_BUILD)/logs/check_floorplan.log)

x1-reach:
	@mkdir -p $(X1_BUILD)/reports
	python3 scripts/spare_report.py $(X1_BUILD)/5_final.def --report $(X1_BUILD)/reports/spares_final.rpt

# Placement density by unit on the placed and final layouts, with a picture of the final one. Like the spare
# reach, it reads the layouts as they are and builds nothing.
X1_DENSITY_LEFS = $(addprefix --lef=$(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef $(X1_MACROS:%=%.lef))

x1-density:
	@mkdir -p $(X1_BUILD)/reports
	python3 scripts/density_map.py $(X1_BUILD)/2_place.def $(X1_DENSITY_LEFS) \
	    --report $(X1_BUILD)/reports/density_place.rpt > /dev/null
	python3 scripts/density_map.py $(X1_BUILD)/5_final.def $(X1_DENSITY_LEFS) \
	    --report $(X1_BUILD)/reports/density_final.rpt --picture $(X1_BUILD)/density.png

# Sign-off's bench may not reach inside the design, so the one-lane bench's stall mark is compared with u_output's
# stall register in a copy written by scripts/stall_bench.py, on the sources of the last x1-src, in the runs with
# random backpressure. The copy is remade only when its source or script changes, so that a planted fault can
# damage it in place.
X1_STALL_DIR := $(X1_BUILD)/stall
X1_STALL_RUNS := workload saturated version pairs

$(X1_SRC)/tb/cfar_tb.sv:
	@echo "x1-stall-mark: run make x1-src first"; exit 1

$(X1_STALL_DIR)/cfar_stall_tb.sv: $(X1_SRC)/tb/cfar_tb.sv scripts/stall_bench.py
	@mkdir -p $(X1_STALL_DIR)
	python3 scripts/stall_bench.py make $< $@

x1-stall-mark: $(X1_STALL_DIR)/cfar_stall_tb.sv
	@rm -f $(X1_STALL_RUNS:%=$(X1_STALL_DIR)/%.log)
	@for run in $(X1_STALL_RUNS); do \
	    $(call stall_mark_rule,$$run); \
	done
	python3 scripts/stall_bench.py check $(X1_STALL_RUNS:%=$(X1_STALL_DIR)/%.log)

# DERIVATIVE CFAR_X1 DIRECTED RUNS
# Port-only runs of tests/x1_cases_tb.sv on the RTL of the last x1-src: a flush written while the output stalls
# the block (x1-flush-stall), a flush cut by a fabric reset and requested again (x1-flush-rerun), the ready after a
# high-ready cycle that enters nothing against STALLS (x1-idle-ready), and hreadyout at a bus reset that falls
# between hclk edges (x1-bus-reset). scripts/x1_cases.py writes the cases from the derivative's model copy and
# reads the verdict from the log. X1_DIRECTED_SRC names another patched copy whose RTL the runs take.
X1_DIRECTED_DIR := $(X1_BUILD)/directed
X1_DIRECTED_CASES := $(X1_DIRECTED_DIR)/cases
X1_DIRECTED_SRC ?= $(X1_SRC)
X1_DIRECTED_RTL = $(patsubst $(X1_SRC)/%,$(X1_DIRECTED_SRC)/%,$(X1_RTL))
X1_DIRECTED_TIMEOUT := 120
X1_DIRECTED_FILES := $(foreach run,flush_stall flush_rerun idle_ready,$(addprefix $(X1_DIRECTED_CASES)/$(run).,stim exp cfg))

$(X1_SRC)/model/make_cases.py:
	@echo "x1 directed runs: run make x1-src first"; exit 1

$(X1_DIRECTED_FILES) &: $(X1_SRC)/model/make_cases.py $(X1_SRC)/model/cfar_model.py scripts/x1_cases.py
	@mkdir -p $(X1_DIRECTED_CASES)
	python3 scripts/x1_cases.py cases $(X1_SRC)/model $(X1_DIRECTED_CASES)

.PHONY: x1-flush-stall x1-flush-rerun x1-idle-ready x1-bus-reset
x1-flush-stall x1-flush-rerun x1-idle-ready: x1-%: $(X1_DIRECTED_FILES)
	@$(call x1_directed_rule,$(subst -,_,$*))
	@python3 scripts/x1_cases.py check $(X1_DIRECTED_DIR)/$(subst -,_,$*).log $(subst -,_,$*)

x1-bus-reset: $(X1_SRC)/model/make_cases.py
	@mkdir -p $(X1_DIRECTED_DIR)
	@$(call x1_directed_rule,bus_reset)
	@python3 scripts/x1_cases.py check $(X1_DIRECTED_DIR)/bus_reset.log bus_reset

# CI steps, which follow the layout steps and build nothing themselves. The flow check takes the last stage that
# the layout reached, and the floorplan check the placed one.
x1-check-flow:
	@mkdir -p $(X1_BUILD)/logs
	@$(X1_SUB) check-flow CFAR_CHECK_STAGE=$(or $(basename $(notdir $(lastword $(wildcard $(X1_BUILD)/4_route.odb \
	    $(X1_BUILD)/4_eco.odb $(X1_BUILD)/5_final.odb)))),4_route)

x1-check-floorplan:
	@$(MAKE) --no-print-directory x1-floorplan-check DB=$(X1_BUILD)/2_place.odb

# The last database that the layout reached is proved against the derivative's RTL.
x1-equiv: $(X1_BUILD)/synth.v
	@$(MAKE) --no-print-directory x1-equiv-proof

.PHONY: x1-equiv-proof
x1-equiv-proof: BUILD = $(X1_BUILD)
x1-equiv-proof: RTL = $(X1_RTL)
x1-equiv-proof: EQUIV_TOP = cfar_x1
x1-equiv-proof: EQUIV_MACROS = $(X1_MACROS)
x1-equiv-proof:
	$(call equiv_rule,$(X1_LAST_DESIGN))

# DERIVATIVE CFAR_X1 VIEWS
# The one-lane macro's hand-off set comes from its final layout through the release's views stage and scripts, run
# from the derivative's flow copy, so the files carry its top's name. The outline is a rectangle: nothing is cut
# back from a notch, and the pins' ways out reach the west, south and east edges. The GDS is the final one.
# The abstract, Liberty and library checks run on every call, also when the views are up to date.
X1_VIEWS = $(X1_BUILD)/views
X1_LIBERTY_VIEWS = $(X1_VIEWS)/cfar_x1_ss.lib $(X1_VIEWS)/cfar_x1_tt.lib $(X1_VIEWS)/cfar_x1_ff.lib
X1_VIEWS_ENV = $(X1_ENV) CFAR_OUTLINE=rectangle CFAR_VIEWS_TARGET=x1-views
X1_INPUTS_views = $(X1_BUILD)/5_final.gds $(X1_SETTINGS) flow/views.tcl $(PNR_HOOKS) scripts/finish_abstract.py \
  scripts/derate_liberty.py scripts/check_liberty.py $(X1_CONSTRAINTS)
RELEASE_VIEWS := views/cfar.lef views/cfar_ss.lib views/cfar_tt.lib views/cfar_ff.lib

.PHONY: x1-views x1-check-abstract x1-check-liberty x1-check-library x1-update-views
x1-views: $(X1_VIEWS)/cfar_x1.lef
	@status=0; \
	$(MAKE) --no-print-directory x1-check-abstract || status=1; \
	$(MAKE) --no-print-directory x1-check-liberty || status=1; \
	$(MAKE) --no-print-directory x1-check-library || status=1; \
	exit $$status

ifneq ($(BUILD),$(X1_BUILD))
$(X1_VIEWS)/cfar_x1.lef: $(X1_STAMPS)/views.sum
	$(x1_flow)
	$(call views_rule,$(X1_VIEWS_ENV),$(X1_FLOW),$(X1_BUILD))
	CFAR_VIEWS_TARGET=x1-views python3 scripts/derate_liberty.py $(X1_LIBERTY_VIEWS)
	CFAR_VIEWS_TARGET=x1-views python3 scripts/finish_abstract.py --rectangle $(X1_BUILD)/5_final.def $(TECH_LEF) $@
endif

# Pin edges and layers, the die and the east edge's clearances come from the derivative's settings.
x1-check-abstract:
	python3 scripts/check_abstract.py --rectangle --settings flow/settings.tcl --settings flow/x1/settings.tcl \
	    $(X1_VIEWS)/cfar_x1.lef $(X1_BUILD)/5_final.def $(X1_VIEWS)/cfar_x1.v

# The block arrivals are those that each corner's views session writes to the derivative's reports.
x1-check-liberty:
	python3 scripts/check_liberty.py $(X1_VIEWS)/cfar_x1.v signoff/cfar_x1.toml $(X1_BUILD)/reports $(X1_LIBERTY_VIEWS)

# Both macros go into one library of the SoC, so their global names must not clash with release 1.3's views.
x1-check-library:
	python3 scripts/check_library.py $(TECH_LEF) $(RELEASE_VIEWS) $(X1_VIEWS)/cfar_x1.lef $(X1_LIBERTY_VIEWS)

# The derivative's LEF and Liberty views are committed beside the release's, and its sign-off compares them.
x1-update-views: x1-views
	cp $(X1_VIEWS)/cfar_x1.lef $(X1_LIBERTY_VIEWS) views/

# DERIVATIVE CFAR_X1 SIGN-OFF AND CI
# Sign-off of the derivative's lock, design and bench, with coverage and mutants from its RTL freeze on.
.PHONY: x1-ci-signoff x1-picture
x1-ci-signoff: x1-src
	signoff run signoff/cfar_x1.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)-x1-ci

# The picture of the derivative's final layout, drawn from a fresh copy of flow/ because the stages' copy may be
# older than the picture script.
x1-picture: x1-final
	$(x1_flow)
	QT_QPA_PLATFORM=offscreen CFAR_BUILD=$(X1_BUILD) CFAR_PICTURE=$(X1_BUILD)/picture_large.png \
	    openroad -exit -no_splash $(X1_FLOW)/picture.tcl
	magick $(X1_BUILD)/picture_large.png -resize 520x520 -strip doc/images/cfar_x1_layout.png

# FASTER SPEED GRADE CFAR_1600 SOURCES
# The 1.6 GHz grade is release 1.3's sources with its own patch series in 1600/, applied after the released patches
# to a copy under $(G1600_BUILD)/src, with the released case files beside them. Its bench patch renames only the
# module under test and sets the clk period to 625 ps.
G1600_BUILD := build/1600
G1600_SRC := $(G1600_BUILD)/src
G1600_PATCHES := $(R14_PATCHES) $(wildcard 1600/rtl.patch 1600/model.patch 1600/bench.patch)

.PHONY: 1600-src
1600-src:
	@rm -rf $(G1600_SRC).new && mkdir -p $(G1600_SRC).new
	@cp -r rtl model tb tests sim $(G1600_SRC).new/
	@for patch in $(G1600_PATCHES); do \
	    echo "apply $$patch"; \
	    patch -d $(G1600_SRC).new -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@for cases in eco/cases eco/1.3/cases 1600/cases; do \
	    if [ -d $$cases ]; then cp $$cases/* $(G1600_SRC).new/tests/cases/; fi; \
	done
	@rm -rf $(G1600_SRC) && mv $(G1600_SRC).new $(G1600_SRC)
	@$(MAKE) --no-print-directory $(G1600_STALL_DIR)/cfar_stall_snapshot_tb.sv

G1600_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("1600/design.json"))["files"]))')

# FASTER SPEED GRADE CFAR_1600 LAYOUT
# A fresh synthesis and layout in release 1.0's L, by the release's stages. Each stage runs from a copy of flow/
# under $(G1600_BUILD)/flow, where the stages of flow/1600 replace those of the same name and settings.tcl reads
# the release's settings and then the grade's.
G1600_STAMPS = $(G1600_BUILD)/stamps
G1600_FLOW = $(G1600_BUILD)/flow
G1600_CONSTRAINTS := constraints/cfar_1600_func.sdc constraints/cfar_shift.sdc constraints/cfar_ports.tcl \
  constraints/cfar_bus_reset.sdc
G1600_ENV = CFAR_BUILD=$(G1600_BUILD) CFAR_NETLIST=$(G1600_BUILD)/synth.v CFAR_SDC=constraints/cfar_1600_func.sdc \
  CFAR_SHIFT_SDC=constraints/cfar_shift.sdc
G1600_SETTINGS := flow/settings.tcl flow/1600/settings.tcl
G1600_STAGE_FILES = $(wildcard flow/1600/*.tcl)

G1600_INPUTS_floorplan = $(G1600_BUILD)/synth.v $(G1600_SETTINGS) flow/floorplan.tcl flow/outline.tcl flow/macros.tcl \
  flow/spare_cells.tcl flow/pdn.tcl flow/drive.tcl flow/scan.tcl flow/edge_pins.csv $(G1600_STAGE_FILES) \
  $(G1600_CONSTRAINTS)
G1600_INPUTS_place = $(G1600_BUILD)/1_floorplan.odb $(G1600_SETTINGS) flow/place.tcl flow/scan.tcl \
  $(G1600_STAGE_FILES) $(G1600_CONSTRAINTS)
G1600_INPUTS_cts = $(G1600_BUILD)/2_place.odb $(G1600_SETTINGS) flow/cts.tcl flow/scan.tcl $(G1600_STAGE_FILES) \
  $(PNR_HOOKS) $(G1600_CONSTRAINTS)
G1600_INPUTS_route = $(G1600_BUILD)/3_cts.odb $(G1600_SETTINGS) flow/route.tcl $(G1600_STAGE_FILES) $(PNR_HOOKS) \
  $(G1600_CONSTRAINTS)
G1600_INPUTS_eco = $(G1600_BUILD)/4_route.odb $(G1600_SETTINGS) flow/eco.tcl flow/vt.tcl $(G1600_STAGE_FILES) \
  $(PNR_HOOKS) $(G1600_CONSTRAINTS)
G1600_INPUTS_final = $(G1600_BUILD)/4_eco.odb $(G1600_SETTINGS) flow/final.tcl $(G1600_STAGE_FILES) $(PNR_HOOKS) \
  $(G1600_CONSTRAINTS)

define g1600_flow
	@mkdir -p $(G1600_BUILD)/logs
	@rm -rf $(G1600_FLOW) && mkdir -p $(G1600_FLOW)
	@cp flow/*.tcl flow/edge_pins.csv $(G1600_FLOW)/ && cp flow/1600/*.tcl $(G1600_FLOW)/
	@printf 'source flow/settings.tcl\nsource flow/1600/settings.tcl\n' > $(G1600_FLOW)/settings.tcl
endef

define g1600_stage
	$(g1600_flow)
	$(G1600_ENV) $(PNR) $(G1600_FLOW)/$(1).tcl > $(G1600_BUILD)/logs/$(1).log 2>&1 \
	    || { tail -40 $(G1600_BUILD)/logs/$(1).log; exit 1; }
endef

.PHONY: 1600-synth 1600-floorplan 1600-place 1600-cts 1600-route 1600-eco 1600-final 1600-early
ifneq ($(BUILD),$(G1600_BUILD))
$(G1600_STAMPS)/%.sum: $$(G1600_INPUTS_$$*) FORCE
	@mkdir -p $(@D)
	@sha256sum $(G1600_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

1600-floorplan: $(G1600_BUILD)/1_floorplan.odb
1600-place: $(G1600_BUILD)/2_place.odb
1600-cts: $(G1600_BUILD)/3_cts.odb
1600-route: $(G1600_BUILD)/4_route.odb
1600-eco: $(G1600_BUILD)/4_eco.odb
1600-final: $(G1600_BUILD)/5_final.gds

# 1600-synth renews the patched copy and synthesizes it with the release's script and recipe, with the grade's top
# and constraints; the content stamp decides whether synthesis runs again.
$(G1600_BUILD)/synth.v: 1600-synth ;

$(G1600_BUILD)/1_floorplan.odb: $(G1600_STAMPS)/floorplan.sum
	$(call g1600_stage,floorplan)

$(G1600_BUILD)/2_place.odb: $(G1600_STAMPS)/place.sum
	$(call g1600_stage,place)

$(G1600_BUILD)/2_place.def: $(G1600_BUILD)/2_place.odb ;

$(G1600_BUILD)/3_cts.odb: $(G1600_STAMPS)/cts.sum
	$(call g1600_stage,cts)

$(G1600_BUILD)/4_route.odb: $(G1600_STAMPS)/route.sum
	$(call g1600_stage,route)

$(G1600_BUILD)/4_eco.odb: $(G1600_STAMPS)/eco.sum
	$(call g1600_stage,eco)

$(G1600_BUILD)/5_final.gds: $(G1600_STAMPS)/final.sum
	$(call g1600_stage,final)

$(G1600_BUILD)/5_final.odb $(G1600_BUILD)/5_final.def: $(G1600_BUILD)/5_final.gds ;
endif

# Constraints and taps on the placed layout.
1600-early: $(G1600_BUILD)/2_place.def
	signoff run signoff/cfar_1600.toml --early $(G1600_BUILD)/2_place.def -D build=$(G1600_BUILD)

1600-synth: 1600-src
	@CFAR_TOP=cfar_1600 $(MAKE) --no-print-directory synth BUILD=$(G1600_BUILD) RTL="$(G1600_RTL)" \
	    CFAR_SDC=constraints/cfar_1600_func.sdc CONSTRAINTS="$(G1600_CONSTRAINTS)"

# The worst setup path of each pipeline stage at SS, on the placed layout or, with STAGE=name, a later one.
.PHONY: 1600-stages
1600-stages:
	@mkdir -p $(G1600_BUILD)/logs
	$(G1600_ENV) CFAR_LEVEL_SETTINGS=flow/1600/settings.tcl CFAR_CHECK_STAGE=$(or $(STAGE),2_place) \
	    $(PNR) scripts/stage_paths.tcl > $(G1600_BUILD)/logs/stages_$(or $(STAGE),2_place).log 2>&1 \
	    || { tail -20 $(G1600_BUILD)/logs/stages_$(or $(STAGE),2_place).log; exit 1; }
	@cat $(G1600_BUILD)/reports/$(or $(STAGE),2_place)_stages.rpt

# FASTER SPEED GRADE CFAR_1600 VIEWS
# The grade's hand-off set comes from its final layout through the release's views stage and scripts, run from the
# grade's flow copy, so the files carry its top's name. The GDS is the final one. The abstract, Liberty, drop-in and
# library checks run on every call, also when the views are up to date.
G1600_VIEWS = $(G1600_BUILD)/views
G1600_LIBERTY_VIEWS = $(G1600_VIEWS)/cfar_1600_ss.lib $(G1600_VIEWS)/cfar_1600_tt.lib $(G1600_VIEWS)/cfar_1600_ff.lib
G1600_VIEWS_ENV = $(G1600_ENV) CFAR_VIEWS_TARGET=1600-views
G1600_INPUTS_views = $(G1600_BUILD)/5_final.gds $(G1600_SETTINGS) flow/views.tcl $(G1600_STAGE_FILES) $(PNR_HOOKS) \
  scripts/finish_abstract.py scripts/derate_liberty.py scripts/check_liberty.py $(G1600_CONSTRAINTS)
X1_RELEASE_VIEWS := views/cfar_x1.lef views/cfar_x1_ss.lib views/cfar_x1_tt.lib views/cfar_x1_ff.lib

.PHONY: 1600-views 1600-check-abstract 1600-check-liberty 1600-check-drop-in 1600-check-library 1600-update-views
1600-views: $(G1600_VIEWS)/cfar_1600.lef
	@status=0; \
	$(MAKE) --no-print-directory 1600-check-abstract || status=1; \
	$(MAKE) --no-print-directory 1600-check-liberty || status=1; \
	$(MAKE) --no-print-directory 1600-check-drop-in || status=1; \
	$(MAKE) --no-print-directory 1600-check-library || status=1; \
	exit $$status

ifneq ($(BUILD),$(G1600_BUILD))
$(G1600_VIEWS)/cfar_1600.lef: $(G1600_STAMPS)/views.sum
	$(g1600_flow)
	$(call views_rule,$(G1600_VIEWS_ENV),$(G1600_FLOW),$(G1600_BUILD))
	CFAR_VIEWS_TARGET=1600-views python3 scripts/derate_liberty.py $(G1600_LIBERTY_VIEWS)
	CFAR_VIEWS_TARGET=1600-views python3 scripts/finish_abstract.py $(G1600_BUILD)/5_final.def $(TECH_LEF) $@
endif

1600-check-abstract:
	python3 scripts/check_abstract.py --settings flow/settings.tcl --settings flow/1600/settings.tcl \
	    $(G1600_VIEWS)/cfar_1600.lef $(G1600_BUILD)/5_final.def $(G1600_VIEWS)/cfar_1600.v

# The block arrivals are those that each corner's views session writes to the grade's reports.
1600-check-liberty:
	python3 scripts/check_liberty.py $(G1600_VIEWS)/cfar_1600.v signoff/cfar_1600.toml $(G1600_BUILD)/reports \
	    $(G1600_LIBERTY_VIEWS)

# The grade goes into the slot of cfar, whose copies were placed on release 1.0's abstract: everything but the
# MACRO and FOREIGN names must match it, and obstructions keep the notch and its clearances.
1600-check-drop-in:
	python3 scripts/check_drop_in.py --macro cfar_1600 $(REFERENCE_LEF) $(G1600_VIEWS)/cfar_1600.lef flow/settings.tcl

# The grade, release 1.3 and the one-lane derivative go into one library of the SoC.
1600-check-library:
	python3 scripts/check_library.py $(TECH_LEF) $(RELEASE_VIEWS) $(X1_RELEASE_VIEWS) $(G1600_VIEWS)/cfar_1600.lef \
	    $(G1600_LIBERTY_VIEWS)

# The grade's LEF and Liberty views are committed beside the others, and its sign-off compares them.
1600-update-views: 1600-views
	cp $(G1600_VIEWS)/cfar_1600.lef $(G1600_LIBERTY_VIEWS) views/
# STALLS COUNTER
# A directed bench of the grade's STALLS counter alone, on the sources of the last 1600-src, with snapshots in the
# cycle of a carry out of the low bits, in the cycle after it and across the wrap at 2^32. The simulator's exit is
# written into the log, so that a run that stops short fails.
G1600_STALLS_DIR := $(G1600_BUILD)/stalls
G1600_STALLS_LOG := $(G1600_STALLS_DIR)/stalls.log

# The sources are made only when they are missing, so that a planted fault can damage them in place.
$(G1600_SRC)/rtl/cfar_config.sv:
	@$(MAKE) --no-print-directory 1600-src

.PHONY: 1600-stalls
1600-stalls: $(G1600_SRC)/rtl/cfar_config.sv
	@mkdir -p $(G1600_STALLS_DIR)
	@$(stalls_rule)
	@grep -h "^STALLS\|^ERROR\|error:" $(G1600_STALLS_LOG) | tail -25
	@grep -q "^STALLS CHECK PASS" $(G1600_STALLS_LOG) && ! grep -q "STALLS CHECK FAIL" $(G1600_STALLS_LOG)

# DECODE CASES
# Directed runs of the grade's input decode on the sources of the last 1600-src: a flush request that reaches the
# core around the decode cycle of aimed beats (1600-flush-decode), mid-line frame starts under output holds
# around their transfer (1600-frame-stall), and a flush request that reaches the core in each cycle of a held
# mid-line frame start's wait (1600-flush-meet), and the runs of release 1.4's mends (1600-flush-stall,
# 1600-flush-twice and 1600-bus-reset-ready, as on release 1.4's RTL). scripts/decode_cases.py writes their cases
# from the grade's model copy and reads the verdict from the log.
G1600_DECODE_DIR := $(G1600_BUILD)/decode
G1600_DECODE_CASES := $(G1600_DECODE_DIR)/cases

# Every case file that the runs read is a target (decode_case_files, defined with release 1.3's run above).
G1600_DECODE_FILES := $(call decode_case_files,$(G1600_DECODE_CASES))

$(G1600_DECODE_FILES) &: $(G1600_SRC)/rtl/cfar_config.sv scripts/decode_cases.py
	@mkdir -p $(G1600_DECODE_CASES)
	python3 scripts/decode_cases.py cases $(G1600_SRC)/model $(G1600_DECODE_CASES)

G1600_DECODE_TARGETS := 1600-flush-decode 1600-frame-stall 1600-flush-meet 1600-flush-stall 1600-flush-twice \
  1600-bus-reset-ready

.PHONY: $(G1600_DECODE_TARGETS)
$(G1600_DECODE_TARGETS): 1600-%: $(G1600_DECODE_FILES)
	@$(call decode_case_rule,$(subst -,_,$*),rtl)
	@python3 scripts/decode_cases.py check $(G1600_DECODE_DIR)/$(subst -,_,$*)_rtl.log $(subst -,_,$*)

# SRAM CLOCK LEADS
# How far each SRAM's clock pin leads the registers that drive it, at SS and FF on the final layout, one corner a
# session.
.PHONY: 1600-sram-leads
1600-sram-leads:
	@mkdir -p $(G1600_BUILD)/logs
	@for corner in ss ff; do \
	    $(G1600_ENV) CFAR_LEVEL_SETTINGS=flow/1600/settings.tcl CFAR_CORNER=$$corner CFAR_DB=$(G1600_BUILD)/5_final.odb \
	        $(PNR) scripts/sram_leads.tcl > $(G1600_BUILD)/logs/sram_leads_$$corner.log 2>&1 \
	        || { tail -5 $(G1600_BUILD)/logs/sram_leads_$$corner.log; exit 1; }; \
	    grep "^SRAM leads" $(G1600_BUILD)/reports/sram_leads_$$corner.rpt; \
	done

# FASTER SPEED GRADE CFAR_1600 CHECKS
# The project's own checks on the grade's final layout, through the release's rules with the grade's top,
# constraints and settings. The benches instantiate cfar, so 1600/checks.patch makes copies for cfar_1600 under
# $(G1600_CHECKS). The hold-buffer and clock-leaf steps are reports, and fail only when they cannot run.
G1600_CHECKS = $(G1600_BUILD)/checks
G1600_LAST_DESIGN = $(lastword $(G1600_BUILD)/synth.v $(wildcard $(G1600_BUILD)/1_floorplan.odb \
  $(G1600_BUILD)/2_place.odb $(G1600_BUILD)/3_cts.odb $(G1600_BUILD)/4_route.odb $(G1600_BUILD)/4_eco.odb \
  $(G1600_BUILD)/5_final.odb))
G1600_SUB = CFAR_TOP=cfar_1600 CFAR_LEVEL=cfar_1600 CFAR_LEVEL_SETTINGS=flow/1600/settings.tcl \
  $(MAKE) --no-print-directory BUILD=$(G1600_BUILD) RTL="$(G1600_RTL)" CFAR_SDC=constraints/cfar_1600_func.sdc \
  CFAR_SHIFT_SDC=constraints/cfar_shift.sdc XCHECK_BENCH=$(G1600_CHECKS)/tests/xcheck_tb.sv \
  SCAN_SHIFT_BENCH=$(G1600_CHECKS)/tests/scan_shift_tb.sv LANES_TOP=cfar_1600
G1600_FLOORPLAN_ENV = CFAR_BUILD=$(G1600_BUILD) CFAR_SDC=constraints/cfar_1600_func.sdc \
  CFAR_LEVEL_SETTINGS=flow/1600/settings.tcl
G1600_CLOCK_SPREAD_AIM := 30.0

.PHONY: 1600-checks 1600-benches 1600-xcheck 1600-scan-shift 1600-vt-share 1600-closure 1600-clock-tree 1600-lanes \
  1600-floorplan-check 1600-reach 1600-hold-buffers 1600-clock-leaves 1600-check-flow 1600-check-floorplan \
  1600-equiv 1600-equiv-proof

1600-checks:
	@mkdir -p $(G1600_BUILD)/logs
	@status=0; \
	$(MAKE) --no-print-directory 1600-xcheck || status=1; \
	$(MAKE) --no-print-directory 1600-scan-shift || status=1; \
	$(MAKE) --no-print-directory 1600-vt-share || status=1; \
	$(G1600_SUB) check-flow || status=1; \
	$(MAKE) --no-print-directory 1600-closure || status=1; \
	$(MAKE) --no-print-directory 1600-clock-tree || status=1; \
	$(MAKE) --no-print-directory 1600-lanes || status=1; \
	$(MAKE) --no-print-directory 1600-floorplan-check || status=1; \
	$(MAKE) --no-print-directory 1600-reach || status=1; \
	$(MAKE) --no-print-directory 1600-hold-buffers || status=1; \
	$(MAKE) --no-print-directory 1600-clock-leaves || status=1; \
	$(MAKE) --no-print-directory 1600-flush-decode-netlist || status=1; \
	$(MAKE) --no-print-directory 1600-frame-stall-netlist || status=1; \
	$(MAKE) --no-print-directory 1600-flush-meet-netlist || status=1; \
	$(MAKE) --no-print-directory 1600-flush-stall-netlist || status=1; \
	$(MAKE) --no-print-directory 1600-flush-twice-netlist || status=1; \
	$(MAKE) --no-print-directory 1600-bus-reset-ready-netlist || status=1; \
	$(MAKE) --no-print-directory 1600-stall-snapshots-netlist || status=1; \
	exit $$status

1600-benches:
	@rm -rf $(G1600_CHECKS)/tests && mkdir -p $(G1600_CHECKS)/tests
	@cp tests/xcheck_tb.sv tests/scan_shift_tb.sv $(G1600_CHECKS)/tests/
	@patch -d $(G1600_CHECKS) -p1 --no-backup-if-mismatch -s < 1600/checks.patch

1600-xcheck: 1600-benches
	@status=0; \
	$(G1600_SUB) xcheck || status=1; \
	$(G1600_SUB) xcheck NETLIST=$(G1600_BUILD)/synth.v || status=1; \
	exit $$status

# The chains are traced by location from the scan ports, as in cfar: seven of clk flops and one of hclk flops.
1600-scan-shift: 1600-benches
	@$(G1600_SUB) scan-shift NETLIST=$(G1600_BUILD)/5_final.def

# DB=path counts another database or DEF.
1600-vt-share:
	@$(G1600_SUB) vt-share DB=$(or $(DB),$(G1600_BUILD)/5_final.odb)

1600-closure:
	@mkdir -p $(G1600_BUILD)/logs
	@$(G1600_SUB) closure

# The spread of the flops of each clock in functional mode is set against the 30 ps aim of the tree. It is only
# reported, because the aim is not a limit.
1600-clock-tree:
	@$(G1600_SUB) clock-tree; \
	    status=$$?; \
	    awk -v aim=$(G1600_CLOCK_SPREAD_AIM) '$$1 == "func" { \
	        printf "%s %s: flop spread %.1f ps, %s the %.0f ps aim\n", $$3, toupper($$2), $$8, \
	        ($$8 <= aim ? "within" : "over"), aim }' $(G1600_BUILD)/reports/clock_tree.rpt; \
	    exit $$status

1600-clock-leaves:
	@$(G1600_SUB) clock-leaves

1600-hold-buffers:
	@$(G1600_SUB) hold-buffers

1600-lanes:
	@$(G1600_SUB) lanes

# The floorplan and scan check of the grade's L. DB=path checks another database.
1600-floorplan-check:
	$(call floorplan_check_rule,$(G1600_FLOORPLAN_ENV),$(or $(DB),$(G1600_BUILD)/5_final.odb),$(G1600_BUILD)/logs/check_floorplan.log)

# Reach of every spare type from every logic cell and the tie loads, on the final layout.
1600-reach:
	@mkdir -p $(G1600_BUILD)/reports
	python3 scripts/spare_report.py $(G1600_BUILD)/5_final.def --report $(G1600_BUILD)/reports/spares_final.rpt

# CI steps, which follow the layout steps and build nothing themselves. The flow check takes the last stage that
# the layout reached, and the floorplan check the placed one.
1600-check-flow:
	@mkdir -p $(G1600_BUILD)/logs
	@$(G1600_SUB) check-flow CFAR_CHECK_STAGE=$(or $(basename $(notdir $(lastword $(wildcard \
	    $(G1600_BUILD)/4_route.odb $(G1600_BUILD)/4_eco.odb $(G1600_BUILD)/5_final.odb)))),4_route)

1600-check-floorplan:
	@$(MAKE) --no-print-directory 1600-floorplan-check DB=$(G1600_BUILD)/2_place.odb

# The last database that the layout reached is proved against the grade's RTL.
1600-equiv: $(G1600_BUILD)/synth.v
	@$(MAKE) --no-print-directory 1600-equiv-proof

1600-equiv-proof: BUILD = $(G1600_BUILD)
1600-equiv-proof: RTL = $(G1600_RTL)
1600-equiv-proof: EQUIV_TOP = cfar_1600
1600-equiv-proof:
	$(call equiv_rule,$(G1600_LAST_DESIGN))
# FASTER SPEED GRADE CFAR_1600 SIGN-OFF AND CI
# Sign-off of the grade's lock, design and bench, with coverage and mutants on its RTL.
.PHONY: 1600-ci-signoff 1600-stall-snapshots
1600-ci-signoff: 1600-src
	signoff run signoff/cfar_1600.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)-1600-ci \
	    -j $(THREADS)

# Sign-off's bench may not change, so STALLS is read in long output holds by a copy of the grade's bench that
# scripts/stall_snapshot_bench.py writes, on the sources of the last 1600-src and the released workload case.
# 1600-src writes the copy too, because sign-off's coverage and mutants run it as an extra bench.
G1600_STALL_DIR := $(G1600_BUILD)/stall_snapshots
G1600_MACROS = $(shell python3 -c 'import json; print(" ".join(json.load(open("1600/design.json"))["macros"]))')
G1600_PERIOD = $(shell python3 -c 'import json; print(json.load(open("1600/design.json"))["clocks"][0]["period_ns"])')
G1600_STALL_PLUSARGS = +test=stall_snapshots +case=workload +cases=$(G1600_SRC)/tests/cases \
  +period_ns=$(G1600_PERIOD)

$(G1600_SRC)/tb/cfar_tb.sv:
	@echo "1600-stall-snapshots: run make 1600-src first"; exit 1

$(G1600_STALL_DIR)/cfar_stall_snapshot_tb.sv: $(G1600_SRC)/tb/cfar_tb.sv scripts/stall_snapshot_bench.py
	@mkdir -p $(@D)
	python3 scripts/stall_snapshot_bench.py make $< $@

1600-stall-snapshots: $(G1600_STALL_DIR)/cfar_stall_snapshot_tb.sv
	@rm -f $(G1600_STALL_DIR)/run.log
	$(stall_snapshot_rule)
	python3 scripts/stall_snapshot_bench.py check $(G1600_STALL_DIR)/run.log

# RUNS ON THE FINAL NETLIST
# The decode cases and the stall snapshots again, on the netlist that the router writes from the final database
# with its scan outputs. It is written on every call, so that a damaged database is seen, and needs no build step.
# The benches read the ports alone and hold scan_en low.
G1600_NETLIST_DIR := $(G1600_BUILD)/netlist_sim
G1600_SIM_NETLIST := $(G1600_NETLIST_DIR)/netlist.v

.PHONY: 1600-sim-netlist 1600-flush-decode-netlist 1600-frame-stall-netlist 1600-flush-meet-netlist \
  1600-flush-stall-netlist 1600-flush-twice-netlist 1600-bus-reset-ready-netlist 1600-stall-snapshots-netlist
1600-sim-netlist:
	@test -f $(G1600_BUILD)/5_final.odb || { echo "1600-sim-netlist: no $(G1600_BUILD)/5_final.odb"; exit 1; }
	@mkdir -p $(G1600_NETLIST_DIR)
	@CFAR_KEEP_SCAN_OUT=1 $(call netlist_rule,$(G1600_BUILD)/5_final.odb,$(G1600_SIM_NETLIST))
	@tclsh scripts/xcheck_cells.tcl $(G1600_NETLIST_DIR)/cells.v > $(G1600_NETLIST_DIR)/cells.log

1600-flush-decode-netlist 1600-frame-stall-netlist 1600-flush-meet-netlist 1600-flush-stall-netlist \
  1600-flush-twice-netlist 1600-bus-reset-ready-netlist: 1600-%-netlist: \
  $(G1600_DECODE_FILES) \
  1600-sim-netlist
	@$(call decode_case_rule,$(subst -,_,$*),netlist)
	@python3 scripts/decode_cases.py check $(G1600_DECODE_DIR)/$(subst -,_,$*)_netlist.log $(subst -,_,$*)

1600-stall-snapshots-netlist: $(G1600_SRC)/rtl/cfar_config.sv $(G1600_STALL_DIR)/cfar_stall_snapshot_tb.sv \
  1600-sim-netlist
	@rm -f $(G1600_STALL_DIR)/netlist.log
	@$(stall_snapshot_netlist_rule)
	@python3 scripts/stall_snapshot_bench.py check $(G1600_STALL_DIR)/netlist.log

# The picture of the grade's final layout, from a fresh copy of flow/ as for the derivative.
.PHONY: 1600-picture
1600-picture: 1600-final
	$(g1600_flow)
	QT_QPA_PLATFORM=offscreen CFAR_BUILD=$(G1600_BUILD) CFAR_PICTURE=$(G1600_BUILD)/picture_large.png \
	    openroad -exit -no_splash $(G1600_FLOW)/picture.tcl
	magick $(G1600_BUILD)/picture_large.png -resize 520x520 -strip doc/images/cfar_1600_layout.png
