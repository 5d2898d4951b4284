# Release 1.1 synthesis and layout, on the patched copy of the sources

ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_RTL_FILES := $(RTL_FILES:%=$(ECO_SRC)/%)

.PHONY: eco-synth

eco-synth: $(ECO_SYNTH_DIR)/$(TOP).v

# The 1.0 script and settings, on the patched sources
# The stamp reads the patched copy, which is written before it, so a change to
# the testbench alone does not synthesize again
$(ECO_SYNTH_DIR)/$(TOP).v: $(KIT_DONE) $(call stamp,eco_synth,$(SYNTH_SDC) tools/synth.tcl $(ECO_RTL_FILES))
	@echo "synth: release 1.1 sources in $(ECO_SRC), $(SYNTH_THREADS) threads"
	@mkdir -p $(ECO_SYNTH_DIR)
	set -o pipefail; $(call synth_env,$(ECO_SYNTH_DIR),) SYNTH_RTL="$(ECO_RTL_FILES)" \
		gatesyn --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log
	set -o pipefail; python3 scripts/cell_report.py --max-slvt 28 $@ | tee $(ECO_SYNTH_DIR)/cell_report.txt

$(BUILD)/stamps/eco_synth.sha: $(ECO_DESIGN)

# Release 1.1 layout: the functional patch on the routed 1.0 database, then the
# timing ECO stage of 1.0 on the result, the final stage and GDS
ECO_FLOW_WORK := $(CURDIR)/$(ECO_DIR)/flow
ECO_RESULTS = $(ECO_FLOW_WORK)/results/asap7/$(TOP)/base
ECO_LOGS = $(ECO_FLOW_WORK)/logs/asap7/$(TOP)/base
ECO_ORFS = $(subst $(FLOW_WORK),$(ECO_FLOW_WORK),$(ORFS))

.PHONY: eco-layout eco-final

eco-layout: $(ECO_RESULTS)/5_6_repair.odb

# The patch is read by content, through the stamp
$(ECO_RESULTS)/5_5_functional_eco.odb: $(FLOW_RESULTS)/5_4_eco.odb $(call stamp,eco_functional,flow/config.mk flow/functional_eco.tcl $(ECO_PATCH))
	@echo "flow: functional ECO of release 1.1 on $<"
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	rm -f $@
	ECO_INPUT=$< ECO_OUTPUT=$@ ECO_PATCH=$(CURDIR)/$(ECO_PATCH) \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/functional_eco.tcl RUN_LOG_NAME_STEM=5_5_functional_eco
	$(call scan_log,$(ECO_LOGS)/5_5_functional_eco.log)
	touch $@

$(BUILD)/stamps/eco_functional.sha: $(ECO_PATCH)

$(ECO_RESULTS)/5_6_repair.odb: $(ECO_RESULTS)/5_5_functional_eco.odb $(call stamp,eco_repair,$(ECO_SCRIPTS))
	@echo "flow: timing repair of release 1.1"
	rm -f $@
	ECO_INPUT=$< ECO_OUTPUT=$@ ECO_MODES="$(ECO_MODES)" ECO_HOLD_MARGIN= \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_6_repair
	$(call scan_log,$(ECO_LOGS)/5_6_repair.log)
	touch $@

eco-final: $(ECO_RESULTS)/6_final.odb

# The final stage reads the routed stage's constraints, which the ECO leaves unchanged
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_6_repair.odb $(call stamp,eco_final,$(FINAL_SCRIPTS))
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $< $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed do-gds
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FLOW_WORK)/results/final.gds
	ODB_FILE=$@ DEF_FILE=$(ECO_FLOW_WORK)/results/final.def $(ROUTER) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(ECO_LOGS)/6_9_write_def.log 2>&1

# A step of the release 1.1 sign-off runs with FLOW_WORK set to the ECO's, which
# makes this rule the 1.0 flow's own
ifneq ($(FLOW_WORK),$(ECO_FLOW_WORK))
$(ECO_FLOW_WORK)/results/final.def: $(ECO_RESULTS)/6_final.odb ;
endif

# The 1.0 final stage writes the routed netlist beside its database
$(FINAL_NETLIST): $(FLOW_RESULTS)/6_final.odb ;

# Figures of the runs table from the ECO stages' logs and the final report
.PHONY: eco-figures

eco-figures: $(ECO_RESULTS)/6_final.odb
	tools/eco_figures.sh $(ECO_LOGS) $(ECO_FLOW_WORK)/reports/asap7/$(TOP)/base

# Show the functional ECO failing on the 1.0 database with M3 blocked over some of its wires
ECO_FUNCTIONAL_CASE_DIR = $(ECO_FLOW_WORK)/case/eco_blockage

.PHONY: eco-functional-case

eco-functional-case: $(FLOW_RESULTS)/5_4_eco.odb $(ECO_PATCH)
	mkdir -p $(ECO_FUNCTIONAL_CASE_DIR) $(ECO_LOGS)
	rm -f $(ECO_FUNCTIONAL_CASE_DIR)/output.odb
	ROUTED_ODB=$< CASE_ODB=$(ECO_FUNCTIONAL_CASE_DIR)/input.odb $(ROUTER) -exit tests/cases/eco_blockage.tcl \
		> $(ECO_FUNCTIONAL_CASE_DIR)/input.log 2>&1 || \
		{ tail -20 $(ECO_FUNCTIONAL_CASE_DIR)/input.log; echo "eco-functional-case: FAIL, no case input"; exit 1; }
	@grep "eco_blockage:" $(ECO_FUNCTIONAL_CASE_DIR)/input.log
	@if ECO_INPUT=$(ECO_FUNCTIONAL_CASE_DIR)/input.odb ECO_OUTPUT=$(ECO_FUNCTIONAL_CASE_DIR)/output.odb \
		ECO_PATCH=$(CURDIR)/$(ECO_PATCH) $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/functional_eco.tcl \
		RUN_LOG_NAME_STEM=5_5_functional_eco_case > $(ECO_FUNCTIONAL_CASE_DIR)/eco.log 2>&1; then \
		echo "eco-functional-case: FAIL, the blocked wires were not caught"; exit 1; \
	elif grep -q "^eco: .*DRC violations [1-9]" $(ECO_FUNCTIONAL_CASE_DIR)/eco.log && test ! -e $(ECO_FUNCTIONAL_CASE_DIR)/output.odb; then \
		sed -n '/^eco: summary/,$$p' $(ECO_FUNCTIONAL_CASE_DIR)/eco.log | grep "^eco:"; \
		echo "eco-functional-case: PASS, the functional ECO refused the blocked wires"; \
	else \
		tail -20 $(ECO_FUNCTIONAL_CASE_DIR)/eco.log; echo "eco-functional-case: FAIL, the ECO stopped before its checks"; exit 1; \
	fi
