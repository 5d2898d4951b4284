# Release 3.0 synthesis with gatesyn, on the 3.0 copy at 1000 ps with the grade's script and settings

.PHONY: respin-synth

respin-synth: $(RESPIN_NETLIST) $(RESPIN_SYNTH_DIR)/$(TOP).sdc

$(RESPIN_NETLIST): $(KIT_DONE) $(call stamp,respin_synth,$(GRADE_FUNC_SDC) tools/synth.tcl $(RESPIN_RTL_FILES) $(GRADE_SYNTH_SETTINGS))
	@echo "synth: release 3.0 at $(GRADE_PERIOD_PS) ps, leakage price $(GRADE_LEAK_PRICE), $(SYNTH_THREADS) threads"
	@mkdir -p $(RESPIN_SYNTH_DIR)
	set -o pipefail; $(call synth_env,$(RESPIN_SYNTH_DIR),) SYNTH_RTL="$(RESPIN_RTL_FILES)" SYNTH_SDC=$(GRADE_FUNC_SDC) \
		SYNTH_LEAK_PRICE=$(GRADE_LEAK_PRICE) SYNTH_EFFORT=$(GRADE_SYNTH_EFFORT) \
		gatesyn --run-record $(RESPIN_SYNTH_DIR)/run.json tools/synth.tcl 2>&1 | tee $(RESPIN_SYNTH_DIR)/synth.log
	set -o pipefail; python3 scripts/cell_report.py --max-slvt 28 $@ | tee $(RESPIN_SYNTH_DIR)/cell_report.txt
	@gates=$$(grep -c "^ *ICG[A-Za-z0-9_]* " $@); \
	if [ "$$gates" -ne $(RESPIN_CLOCK_GATES) ]; then \
	  echo "synth: FAIL $$gates clock gates in $@, $(RESPIN_CLOCK_GATES) expected"; rm -f $@; exit 1; \
	fi; \
	echo "synth: $$gates clock gates in the netlist, as expected"

$(BUILD)/stamps/respin_synth.sha: $(RESPIN_DESIGN) $(GRADE_FUNC_SDC) $(GRADE_SYNTH_SETTINGS)

$(RESPIN_SYNTH_DIR)/$(TOP).sdc: $(GRADE_FUNC_SDC) $(RESPIN_NETLIST)
	cp $(GRADE_FUNC_SDC) $@

# Tie the 3.0 netlist to its synthesis, when a layout stage runs under the 3.0 settings
ifeq ($(FLOW_NETLIST),$(CURDIR)/$(RESPIN_NETLIST))
$(FLOW_NETLIST): $(RESPIN_NETLIST)
	@test -s $@
$(FLOW_SDC): $(RESPIN_SYNTH_DIR)/$(TOP).sdc
	@test -s $@
endif
