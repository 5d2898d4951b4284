# Release 3.1 synthesis with gatesyn, on the 3.1 copy at 1000 ps with the grade's script and settings

.PHONY: takeover-synth

takeover-synth: $(TAKEOVER_NETLIST) $(TAKEOVER_SYNTH_DIR)/$(TOP).sdc

$(TAKEOVER_NETLIST): $(KIT_DONE) $(call stamp,takeover_synth,$(GRADE_FUNC_SDC) tools/synth.tcl $(TAKEOVER_RTL_FILES) $(GRADE_SYNTH_SETTINGS))
	@echo "synth: release 3.1 at $(GRADE_PERIOD_PS) ps, leakage price $(GRADE_LEAK_PRICE), $(SYNTH_THREADS) threads"
	@mkdir -p $(TAKEOVER_SYNTH_DIR)
	set -o pipefail; $(call synth_env,$(TAKEOVER_SYNTH_DIR),) SYNTH_RTL="$(TAKEOVER_RTL_FILES)" SYNTH_SDC=$(GRADE_FUNC_SDC) \
		SYNTH_LEAK_PRICE=$(GRADE_LEAK_PRICE) SYNTH_EFFORT=$(GRADE_SYNTH_EFFORT) \
		gatesyn --run-record $(TAKEOVER_SYNTH_DIR)/run.json tools/synth.tcl 2>&1 | tee $(TAKEOVER_SYNTH_DIR)/synth.log
	set -o pipefail; python3 scripts/cell_report.py --max-slvt 28 $@ | tee $(TAKEOVER_SYNTH_DIR)/cell_report.txt
	@gates=$$(grep -c "^ *ICG[A-Za-z0-9_]* " $@); \
	if [ "$$gates" -ne $(RESPIN_CLOCK_GATES) ]; then \
	  echo "synth: FAIL $$gates clock gates in $@, $(RESPIN_CLOCK_GATES) expected"; rm -f $@; exit 1; \
	fi; \
	echo "synth: $$gates clock gates in the netlist, as expected"

$(BUILD)/stamps/takeover_synth.sha: $(TAKEOVER_DESIGN) $(GRADE_FUNC_SDC) $(GRADE_SYNTH_SETTINGS)

$(TAKEOVER_SYNTH_DIR)/$(TOP).sdc: $(GRADE_FUNC_SDC) $(TAKEOVER_NETLIST)
	cp $(GRADE_FUNC_SDC) $@

# Tie the 3.1 netlist to its synthesis, when a layout stage runs under the 3.1 settings
ifeq ($(FLOW_NETLIST),$(CURDIR)/$(TAKEOVER_NETLIST))
$(FLOW_NETLIST): $(TAKEOVER_NETLIST)
	@test -s $@
$(FLOW_SDC): $(TAKEOVER_SYNTH_DIR)/$(TOP).sdc
	@test -s $@
endif
