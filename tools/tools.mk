# TOOLS
SYNTH = gatesyn
PNR = laypnr -exit -no_init -no_splash -threads $(THREADS)
SIM = poppy
EQUIV = eqcheck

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
define views_rule
	@mkdir -p $(BUILD)/logs
	for corner in SS FF TT; do \
	    CFAR_CORNER=$$corner $(PNR) flow/views.tcl > $(BUILD)/logs/views_$$corner.log 2>&1 \
	        || { tail -40 $(BUILD)/logs/views_$$corner.log; exit 1; }; \
	done
endef

# The router writes its database in a schema of its own, so the netlist for equivalence is written by the router.
define netlist_rule
	CFAR_DB=$(1) CFAR_OUT=$(2) $(PNR) tools/hooks/export_netlist.tcl > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

# EQUIVALENCE
# The checker refuses paths through a link and inputs in its working folder, so it runs in the real folder with
# its inputs one level below. Scan outputs are taken off both designs and scan_en is held low.
EQUIV_LIBS = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*)) \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
             $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib

define equiv_rule
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@echo "reference and netlist for $(1)"
	@$(SYNTH) ref --top cfar $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@$(call netlist_rule,$(1),$(EQUIV_DIR)/in/net.v)
	@cp -r $(BUILD)/stages $(EQUIV_DIR)/in/stages
	@sed -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQUIV_LIBS)))|' \
	    -e 's|@THREADS@|$(THREADS)|' tools/hooks/equiv_job.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > equiv.log 2>&1; \
	    status=$$?; tail -15 equiv.log; exit $$status
endef

empty :=
space := $(empty) $(empty)
comma := ,
