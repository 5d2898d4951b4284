# Spare cell checks

SPARE_DEF ?= $(FINAL_DEF)
SPARE_GROUPS ?= 48
SPARE_MAX_REACH ?= 25
SPARE_REPORT_DIR = $(CHECK_DIR)/spares

# Spares that a metal fix wired into the logic, left empty for release 2.1
SPARE_USED ?=

# Run the report on a DEF: $(call spare_report,DEF), since the LEF list must come after the DEF
spare_report = python3 scripts/spare_report.py $(1) --groups $(SPARE_GROUPS) --max-reach $(SPARE_MAX_REACH) \
	$(if $(SPARE_USED),--used $(SPARE_USED)) --lef $(KIT_TECH_LEF) $(KIT_LEF) $(KIT_MACRO_LEF)

.PHONY: spare-report spare-report-case

# Groups, ties, open outputs, clocks, scan chains and reach of the spares in a DEF, by
# default the final one (SPARE_DEF=$(PLACED_DEF) for the placed design). With
# SPARE_VIEW set, the report joins the hand-off views there and is read back.
SPARE_VIEW ?=

spare-report:
	@mkdir -p $(SPARE_REPORT_DIR)
	@echo "spare-report: $(SPARE_DEF), report in $(SPARE_REPORT_DIR)/report.txt"
	@$(call spare_report,$(SPARE_DEF)) --output $(SPARE_REPORT_DIR)/report.txt > $(SPARE_REPORT_DIR)/report.log 2>&1; status=$$?; \
	grep -E "^(design|groups|spare cells|used:|ties:|outputs:|clocks:|scan chains:|reach:|FAIL|PASS)" $(SPARE_REPORT_DIR)/report.log; \
	test $$status -eq 0
	@if [ -n "$(SPARE_VIEW)" ]; then \
	  cp $(SPARE_REPORT_DIR)/report.txt $(SPARE_VIEW) && test -s $(SPARE_VIEW) && tail -1 $(SPARE_VIEW) | grep -qx PASS && \
	  grep -q "^groups complete $(SPARE_GROUPS) of $(SPARE_GROUPS)$$" $(SPARE_VIEW) || \
	    { echo "spare-report: FAIL $(SPARE_VIEW) was not written or does not read back complete"; exit 1; }; \
	  echo "spare-report: $(SPARE_VIEW) written and read back"; \
	fi

# Show the report failing on a copy of the DEF: $(call spare_case,FAULT,REASON,WHAT)
SPARE_CASE_DIR = $(CHECK_DIR)/spares_case

define spare_case
	@python3 tests/cases/spare_faults.py --fault $(1) $(SPARE_DEF) $(SPARE_CASE_DIR)/$(1).def
	@$(call spare_report,$(SPARE_CASE_DIR)/$(1).def) > $(SPARE_CASE_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E "$(2)|^FAIL: " $(SPARE_CASE_DIR)/$(1).log; \
	if [ $$status -ne 0 ] && grep -qE "$(2)" $(SPARE_CASE_DIR)/$(1).log; then \
		echo "$@: PASS, the report refused $(3)"; \
	else \
		echo "$@: FAIL, $(3) was not refused for its fault"; exit 1; \
	fi
endef

# Cases: a group without its XOR, and a NAND input moved off its tie net, onto VSS and left open
spare-report-case:
	@mkdir -p $(SPARE_CASE_DIR)
	$(call spare_case,missing-cell,^  group 05 incomplete: missing xor0$$,the group without spare_g05_xor0)
	$(call spare_case,rail-input,^  spare_g11_nand1 B on the rail VSS,spare_g11_nand1 B on the VSS rail)
	$(call spare_case,open-input,^  spare_g11_nand1 B open,spare_g11_nand1 B left open)
