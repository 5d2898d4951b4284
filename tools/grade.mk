# Release 2.0 synthesis with gatesyn, on the release 1.1 sources at 1000 ps

GRADE_SYNTH_DIR := $(GRADE_DIR)/synth
GRADE_NETLIST := $(GRADE_SYNTH_DIR)/$(TOP).v
GRADE_LEAK_PRICE ?= 0.04
GRADE_SYNTH_EFFORT ?= high
GRADE_SYNTH_SETTINGS := $(GRADE_DIR)/stamps/synth.settings

.PHONY: grade-synth

grade-synth: $(GRADE_NETLIST) $(GRADE_SYNTH_DIR)/$(TOP).sdc

# Keep the settings in a file of their own, so that the stamp follows their values
$(GRADE_SYNTH_SETTINGS): FORCE
	@mkdir -p $(@D)
	@echo "GRADE_LEAK_PRICE=$(GRADE_LEAK_PRICE) GRADE_SYNTH_EFFORT=$(GRADE_SYNTH_EFFORT)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The 1.0 script and register policy, on the patched sources and the grade's constraints
$(GRADE_NETLIST): $(KIT_DONE) $(call stamp,grade_synth,$(GRADE_FUNC_SDC) tools/synth.tcl $(ECO_RTL_FILES) $(GRADE_SYNTH_SETTINGS))
	@echo "synth: release 2.0 at $(GRADE_PERIOD_PS) ps, leakage price $(GRADE_LEAK_PRICE), $(SYNTH_THREADS) threads"
	@mkdir -p $(GRADE_SYNTH_DIR)
	set -o pipefail; $(call synth_env,$(GRADE_SYNTH_DIR),) SYNTH_RTL="$(ECO_RTL_FILES)" SYNTH_SDC=$(GRADE_FUNC_SDC) \
		SYNTH_LEAK_PRICE=$(GRADE_LEAK_PRICE) SYNTH_EFFORT=$(GRADE_SYNTH_EFFORT) \
		gatesyn --run-record $(GRADE_SYNTH_DIR)/run.json tools/synth.tcl 2>&1 | tee $(GRADE_SYNTH_DIR)/synth.log
	set -o pipefail; python3 scripts/cell_report.py --max-slvt 28 $@ | tee $(GRADE_SYNTH_DIR)/cell_report.txt

$(BUILD)/stamps/grade_synth.sha: $(ECO_DESIGN) $(GRADE_FUNC_SDC) $(GRADE_SYNTH_SETTINGS)

$(GRADE_SYNTH_DIR)/$(TOP).sdc: $(GRADE_FUNC_SDC) $(GRADE_NETLIST)
	cp $(GRADE_FUNC_SDC) $@

# Release 2.0 layout: the 1.0 flow and scripts under a build folder of its own
GRADE_FLOW_WORK := $(CURDIR)/$(GRADE_DIR)/flow
GRADE_RESULTS = $(GRADE_FLOW_WORK)/results/asap7/$(TOP)/base
GRADE_LOGS = $(GRADE_FLOW_WORK)/logs/asap7/$(TOP)/base
GRADE_CLOCK_ROOT_DELAY_CELL ?= BUFx4f_ASAP7_75t_L
GRADE_SETUP_MARGIN ?= 25
GRADE_FLOW_SETTINGS ?= CORRELATED_RC=1 POST_CTS_TCL=$(CURDIR)/flow/post_cts_grade.tcl \
	CLOCK_ROOT_DELAY_CELL=$(GRADE_CLOCK_ROOT_DELAY_CELL) SETUP_SLACK_MARGIN=$(GRADE_SETUP_MARGIN)
GRADE_LAYOUT = FLOW_WORK=$(GRADE_FLOW_WORK) FLOW_NETLIST=$(CURDIR)/$(GRADE_NETLIST) \
	FLOW_SDC=$(CURDIR)/$(GRADE_SYNTH_DIR)/$(TOP).sdc FLOW_STAMP=grade_flow_ FUNC_SDC=$(GRADE_FUNC_SDC) \
	FLOW_SETTINGS="$(GRADE_FLOW_SETTINGS)" FLOW_EXTRA_SCRIPTS="flow/correlated_rc.tcl flow/post_cts_grade.tcl" CHECK_DIR=$(GRADE_DIR)/checks VIEWS_DIR=$(CURDIR)/$(GRADE_DIR)/views

.PHONY: grade-floorplan grade-place grade-cts grade-route grade-eco grade-final grade-views grade-layout-picture

grade-floorplan grade-place grade-cts grade-route grade-eco grade-final grade-views grade-layout-picture: grade-%: grade-source
	$(MAKE) --no-print-directory $* $(GRADE_LAYOUT)

# Tie the grade's netlist to its synthesis, when a layout stage runs under the grade's settings
ifeq ($(FLOW_NETLIST),$(CURDIR)/$(GRADE_NETLIST))
$(FLOW_NETLIST): $(GRADE_NETLIST)
	@test -s $@
$(FLOW_SDC): $(GRADE_SYNTH_DIR)/$(TOP).sdc
	@test -s $@
endif
