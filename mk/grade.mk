# Release 2.0: the 1.0 GHz grade of release 1.1

GRADE_DIR := $(BUILD)/grade
GRADE_PERIOD_PS := 1000
GRADE_PERIOD_NS := 1.0
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_FUNC_SDC := $(GRADE_DIR)/constraints/$(TOP)_func.sdc
GRADE_SHIFT_SDC := constraints/$(TOP)_shift.sdc

.PHONY: grade-source grade-source-case

grade-source: $(GRADE_DESIGN) $(GRADE_FUNC_SDC)

# Write the design file from release 1.1's, with the period alone changed
# The copy keeps 1.1's patched sources, bench and cases, so the two cannot drift apart.
$(GRADE_DESIGN): $(ECO_DESIGN) mk/grade.mk
	@mkdir -p $(@D)
	python3 scripts/set_period.py --kind design --period $(GRADE_PERIOD_NS) $< $@

# Write the functional constraints from 1.1's, with the period alone changed
$(GRADE_FUNC_SDC): constraints/$(TOP)_func.sdc mk/grade.mk
	@mkdir -p $(@D)
	python3 scripts/set_period.py --kind sdc --period $(GRADE_PERIOD_PS) $< $@

# Show the writer refusing constraints whose period line was renamed
GRADE_CASE_DIR = $(GRADE_DIR)/case

grade-source-case:
	@mkdir -p $(GRADE_CASE_DIR)
	sed 's/^set core_period /set core_clock_period /' constraints/$(TOP)_func.sdc > $(GRADE_CASE_DIR)/renamed.sdc
	@if python3 scripts/set_period.py --kind sdc --period $(GRADE_PERIOD_PS) $(GRADE_CASE_DIR)/renamed.sdc \
	    $(GRADE_CASE_DIR)/out.sdc > $(GRADE_CASE_DIR)/renamed.log 2>&1; then \
	  echo "grade-source-case: FAIL, the renamed period line was not caught"; exit 1; \
	else \
	  cat $(GRADE_CASE_DIR)/renamed.log; \
	  echo "grade-source-case: PASS, the writer refused the renamed period line"; \
	fi

# Checks on the grade's placed design, as CI runs them for 1.0
.PHONY: grade-check-floorplan grade-equivalence grade-early

grade-check-floorplan: grade-place
	$(MAKE) --no-print-directory check-floorplan $(GRADE_LAYOUT)

grade-equivalence: grade-place
	$(MAKE) --no-print-directory equivalence NETLIST=$(GRADE_FLOW_WORK)/results/placed.v \
		RTL_FILES="$(ECO_RTL_FILES)" EQ_HINTS=$(GRADE_SYNTH_DIR)/stages

grade-early: grade-place
	signoff run signoff/$(TOP)_1000.toml --early $(GRADE_FLOW_WORK)/results/placed.def \
		--out $(BUILD)/signoff/$(TOP)_1000_early -j 8
