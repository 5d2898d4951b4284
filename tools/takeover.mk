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

# Show the proof refusing release 3.0's netlist against the 3.1 RTL, which differ
# only in the take-over margin and REVISION; eqcheck's exit 1 is a found difference,
# and 2 or more no answer
.PHONY: takeover-equivalence-case

TAKEOVER_EQ_CASE_LOG = $(TAKEOVER_DIR)/case/equivalence_3_0.log

takeover-equivalence-case: takeover-source respin-synth
	@mkdir -p $(dir $(TAKEOVER_EQ_CASE_LOG))
	@$(MAKE) --no-print-directory equivalence NETLIST=$(RESPIN_NETLIST) RTL_FILES="$(TAKEOVER_RTL_FILES)" \
	  EQ_HINTS=$(RESPIN_SYNTH_DIR)/stages > $(TAKEOVER_EQ_CASE_LOG) 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then \
	  echo "takeover-equivalence-case: FAIL, the 3.0 netlist was proved equal to the 3.1 RTL"; exit 1; \
	elif grep -q "Verdict: NOT-EQUIVALENT (exit 1)" $(TAKEOVER_EQ_CASE_LOG); then \
	  grep -m1 "Found difference for" $(TAKEOVER_EQ_CASE_LOG); \
	  echo "takeover-equivalence-case: PASS, the proof found the 3.0 netlist unequal to the 3.1 RTL"; \
	else \
	  tail -5 $(TAKEOVER_EQ_CASE_LOG); echo "takeover-equivalence-case: FAIL, the proof stopped without finding a difference"; exit 1; \
	fi

# The bench's take-over cases in Poppy, on the 3.1 copy and on the same copy
# without the mend, where each case must fail at the take-over
TAKEOVER_CASES = takeover_margin_pass takeover_margin_pass_early takeover_margin_full_queue
TAKEOVER_FAULT_DIR := $(TAKEOVER_DIR)/fault

takeover_bench_files = $(shell python3 -c 'import json; d = json.load(open("$(1)")); print(" ".join(d["files"] + ["$(dir $(1))tb/fakeram_256x128.sv", "$(BENCH_CELLS)"] + d["bench"]["files"]))')

.PHONY: takeover-cases-fault

takeover-cases-fault: takeover-source $(TAKEOVER_FAULT_DESIGN) $$(BENCH_CELLS)
	@mkdir -p $(TAKEOVER_FAULT_DIR)
	@printf '%s\n' $(call takeover_bench_files,$(TAKEOVER_SRC_DESIGN)) > $(TAKEOVER_FAULT_DIR)/mended.f
	@printf '%s\n' $(call takeover_bench_files,$(TAKEOVER_FAULT_DESIGN)) > $(TAKEOVER_FAULT_DIR)/fault.f
	@echo "takeover-cases-fault: +test=takeover_margin on $(TAKEOVER_SRC) and on $(TAKEOVER_FAULT_SRC)"
	@poppy sim -f $(TAKEOVER_FAULT_DIR)/mended.f --top $(BENCH_TOP) --timescale 1ns/1ps --seed 1 --threads $(BENCH_JOBS) \
	  +test=takeover_margin +period_ns=$(GRADE_PERIOD_NS) > $(TAKEOVER_FAULT_DIR)/mended.log 2>&1; \
	if ! grep -qx 'BENCH PASS' $(TAKEOVER_FAULT_DIR)/mended.log; then \
	  tail -5 $(TAKEOVER_FAULT_DIR)/mended.log; echo "takeover-cases-fault: FAIL, the cases fail on the mended copy"; exit 1; \
	fi
	@poppy sim -f $(TAKEOVER_FAULT_DIR)/fault.f --top $(BENCH_TOP) --timescale 1ns/1ps --seed 1 --threads $(BENCH_JOBS) \
	  +test=takeover_margin +period_ns=$(GRADE_PERIOD_NS) > $(TAKEOVER_FAULT_DIR)/fault.log 2>&1; \
	failed=0; \
	for name in $(TAKEOVER_CASES); do \
	  if grep -q "model case $$name: B (thread [0-9]*) was granted at cycle [0-9]* and took flow A's entry over" $(TAKEOVER_FAULT_DIR)/fault.log \
	    && grep -q "model case $$name FAILED" $(TAKEOVER_FAULT_DIR)/fault.log; then \
	    grep -m1 "model case $$name: B (thread" $(TAKEOVER_FAULT_DIR)/fault.log; \
	  else \
	    echo "takeover-cases-fault: case $$name did not fail at the take-over"; failed=1; \
	  fi; \
	done; \
	if grep -qx 'BENCH PASS' $(TAKEOVER_FAULT_DIR)/fault.log; then failed=1; fi; \
	if [ $$failed -ne 0 ]; then tail -5 $(TAKEOVER_FAULT_DIR)/fault.log; echo "takeover-cases-fault: FAIL"; exit 1; fi; \
	echo "takeover-cases-fault: PASS, every case passes on the mended copy and fails at the take-over without the mend"
