# Release 2.2 synthesis with gatesyn: the reference netlist of the metal-only fix,
# on the 2.2 copy at 1000 ps with the grade's script and settings

.PHONY: metal-synth

metal-synth: $(METAL_NETLIST)

$(METAL_NETLIST): $(KIT_DONE) $(call stamp,metal_synth,$(GRADE_FUNC_SDC) tools/synth.tcl $(METAL_RTL_FILES) $(GRADE_SYNTH_SETTINGS))
	@echo "synth: release 2.2 at $(GRADE_PERIOD_PS) ps, leakage price $(GRADE_LEAK_PRICE), $(SYNTH_THREADS) threads"
	@mkdir -p $(METAL_SYNTH_DIR)
	set -o pipefail; $(call synth_env,$(METAL_SYNTH_DIR),) SYNTH_RTL="$(METAL_RTL_FILES)" SYNTH_SDC=$(GRADE_FUNC_SDC) \
		SYNTH_LEAK_PRICE=$(GRADE_LEAK_PRICE) SYNTH_EFFORT=$(GRADE_SYNTH_EFFORT) \
		gatesyn --run-record $(METAL_SYNTH_DIR)/run.json tools/synth.tcl 2>&1 | tee $(METAL_SYNTH_DIR)/synth.log
	set -o pipefail; python3 scripts/cell_report.py --max-slvt 28 $@ | tee $(METAL_SYNTH_DIR)/cell_report.txt

$(BUILD)/stamps/metal_synth.sha: $(METAL_DESIGN) $(GRADE_FUNC_SDC) $(GRADE_SYNTH_SETTINGS)

# Release 2.2 layout with laypnr: the gate list wired from spares on the routed
# 2.1 database, its nets routed in a scratch session with every other net held,
# spliced back, and the 2.1 final stage on the result
METAL_FLOW_WORK := $(CURDIR)/$(METAL_DIR)/flow
METAL_RESULTS = $(METAL_FLOW_WORK)/results/asap7/$(TOP)/base
METAL_LOGS = $(METAL_FLOW_WORK)/logs/asap7/$(TOP)/base
METAL_BASE_ODB := $(BUILD)/spare/flow/results/asap7/$(TOP)/base/6_final.odb
METAL_ORFS = $(subst $(FLOW_WORK),$(METAL_FLOW_WORK),$(ORFS)) CORRELATED_RC=1
METAL_LEFS = $(KIT_TECH_LEF) $(KIT_LEF) $(KIT_MACRO_LEF)
METAL_USED = $(METAL_RESULTS)/used_spares.txt
METAL_NETS = $(METAL_RESULTS)/changed_nets.txt

.PHONY: metal-fix metal-route metal-final

metal-fix metal-route metal-final: metal-%: metal-gates
	$(MAKE) --no-print-directory $(METAL_RESULTS)/$(if $(filter fix,$*),5_5_metal_fix.def,$(if $(filter route,$*),5_7_metal_splice.def,6_final.odb))

$(METAL_RESULTS)/5_5_metal_fix.def: $(METAL_GATES_TCL) $(METAL_PROOF) $(call stamp,metal_fix,flow/metal_fix.tcl $(METAL_GATES_TCL) $(METAL_BASE_ODB))
	@echo "flow: release 2.2 gates wired from spares on $(METAL_BASE_ODB)"
	@mkdir -p $(METAL_RESULTS) $(METAL_LOGS)
	rm -f $@
	METAL_GATES_TCL=$(CURDIR)/$(METAL_GATES_TCL) METAL_INPUT=$(CURDIR)/$(METAL_BASE_ODB) METAL_USED=$(METAL_USED) \
		METAL_NETS=$(METAL_NETS) METAL_OUTPUT=$(METAL_RESULTS)/5_5_metal_fix.odb METAL_DEF=$@.new \
		$(ROUTER) -threads $(FLOW_THREADS) -exit flow/metal_fix.tcl > $(METAL_LOGS)/5_5_metal_fix.log 2>&1 || \
		{ tail -20 $(METAL_LOGS)/5_5_metal_fix.log; exit 1; }
	$(call scan_log,$(METAL_LOGS)/5_5_metal_fix.log)
	@grep "^metal_fix:" $(METAL_LOGS)/5_5_metal_fix.log
	mv $@.new $@

# The changed nets alone, on M2 to M5, every other net held as special wiring
$(METAL_RESULTS)/5_6_metal_route.def: $(METAL_RESULTS)/5_5_metal_fix.def $(call stamp,metal_route,flow/metal_route.tcl)
	@echo "flow: routing the changed nets of release 2.2"
	rm -f $@
	METAL_LEFS="$(METAL_LEFS)" METAL_DEF=$< METAL_NETS=$(METAL_NETS) METAL_DRC_REPORT=$(METAL_RESULTS)/5_6_metal_route_drc.rpt \
		METAL_ROUTED_DEF=$@.new $(ROUTER) -threads $(FLOW_THREADS) -exit flow/metal_route.tcl > $(METAL_LOGS)/5_6_metal_route.log 2>&1 || \
		{ grep "^metal_route:" $(METAL_LOGS)/5_6_metal_route.log; tail -5 $(METAL_LOGS)/5_6_metal_route.log; exit 1; }
	$(call scan_log,$(METAL_LOGS)/5_6_metal_route.log)
	@grep "^metal_route:" $(METAL_LOGS)/5_6_metal_route.log
	mv $@.new $@

$(METAL_RESULTS)/5_7_metal_splice.def: $(METAL_RESULTS)/5_6_metal_route.def $(call stamp,metal_splice,scripts/splice_def.py)
	python3 scripts/splice_def.py --patched $(METAL_RESULTS)/5_5_metal_fix.def --routed $< --nets $(METAL_NETS) --output $@.new
	mv $@.new $@

$(METAL_RESULTS)/6_1_fill.odb: $(METAL_RESULTS)/5_7_metal_splice.def $(call stamp,metal_read,flow/read_layout.tcl)
	LAYOUT_LEFS="$(METAL_LEFS)" LAYOUT_DEF=$< LAYOUT_ODB=$@ $(ROUTER) -exit flow/read_layout.tcl > $(METAL_LOGS)/5_8_metal_read.log 2>&1 || \
		{ tail -20 $(METAL_LOGS)/5_8_metal_read.log; exit 1; }
	$(call scan_log,$(METAL_LOGS)/5_8_metal_read.log)

# The final stage reads the 2.1 routed stage's constraints, which the fix leaves unchanged
$(METAL_RESULTS)/6_final.odb: $(METAL_RESULTS)/6_1_fill.odb $(call stamp,metal_final,$(FINAL_SCRIPTS) flow/correlated_rc.tcl)
	cp $(BUILD)/spare/flow/results/asap7/$(TOP)/base/5_route.sdc $(METAL_RESULTS)/5_route.sdc
	$(METAL_ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed do-gds
	cp $(METAL_RESULTS)/6_final.gds $(METAL_FLOW_WORK)/results/final.gds
	ODB_FILE=$@ DEF_FILE=$(METAL_FLOW_WORK)/results/final.def $(ROUTER) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(METAL_LOGS)/6_9_write_def.log 2>&1

ifneq ($(FLOW_WORK),$(METAL_FLOW_WORK))
$(METAL_FLOW_WORK)/results/final.def: $(METAL_RESULTS)/6_final.odb ;
endif

# Figures of the runs table from the fix's logs and the final report
.PHONY: metal-figures

metal-figures: $(METAL_RESULTS)/6_final.odb
	tools/metal_figures.sh $(METAL_LOGS) $(METAL_FLOW_WORK)/reports/asap7/$(TOP)/base
