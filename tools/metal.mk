# Release 2.2 synthesis with gatesyn: the reference netlist of the metal-only fix,
# on the 2.2 copy at 1000 ps with the grade's script and settings

METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_NETLIST := $(METAL_SYNTH_DIR)/$(TOP).v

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
