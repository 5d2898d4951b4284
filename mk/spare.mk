# Release 2.1: spare cells in the grade's tape-out base

SPARE_DIR := $(BUILD)/spare
SPARE_FLOW_WORK := $(CURDIR)/$(SPARE_DIR)/flow
SPARE_FLOW_STAMP := spare_flow_
SPARE_RESULTS = $(SPARE_FLOW_WORK)/results/asap7/$(TOP)/base

# Release 2.0's netlist, constraints and layout settings, with the spare step before
# detailed placement. Release 2.0 itself builds without it.
# The spare flops in the die's south corners lengthen the clock tree by about 21 ps,
# more than the delay that 2.0 puts below the clk port, so 2.1 takes none.
SPARE_CLOCK_ROOT_DELAY_CELL ?= none
SPARE_FLOW_SETTINGS = CORRELATED_RC=1 POST_CTS_TCL=$(CURDIR)/flow/post_cts_grade.tcl \
	CLOCK_ROOT_DELAY_CELL=$(SPARE_CLOCK_ROOT_DELAY_CELL) SETUP_SLACK_MARGIN=$(GRADE_SETUP_MARGIN) \
	PRE_DETAIL_PLACE_TCL=$(CURDIR)/flow/spare_cells.tcl
SPARE_LAYOUT = FLOW_WORK=$(SPARE_FLOW_WORK) FLOW_NETLIST=$(CURDIR)/$(GRADE_NETLIST) \
	FLOW_SDC=$(CURDIR)/$(GRADE_SYNTH_DIR)/$(TOP).sdc FLOW_STAMP=$(SPARE_FLOW_STAMP) FUNC_SDC=$(GRADE_FUNC_SDC) \
	FLOW_SETTINGS="$(SPARE_FLOW_SETTINGS)" \
	FLOW_EXTRA_SCRIPTS="flow/correlated_rc.tcl flow/post_cts_grade.tcl" FLOW_PLACE_SCRIPTS="flow/spare_cells.tcl flow/floorplan.tcl" \
	CHECK_DIR=$(SPARE_DIR)/checks VIEWS_DIR=$(CURDIR)/$(SPARE_DIR)/views

.PHONY: spare-floorplan spare-place spare-cts spare-route spare-eco spare-final spare-views spare-layout-picture spare-run-figures

spare-floorplan spare-place spare-cts spare-route spare-eco spare-final spare-views spare-layout-picture spare-run-figures: spare-%: grade-source
	$(MAKE) --no-print-directory $* $(SPARE_LAYOUT)

# Checks on the placed design, as CI runs them for 2.0
.PHONY: spare-check-floorplan

spare-check-floorplan: spare-place
	$(MAKE) --no-print-directory check-floorplan $(SPARE_LAYOUT)

# Show the chain check failing with the spare flops counted as chain flops
SPARE_CHAIN_CASE_LOG = $(SPARE_DIR)/case/chains_with_spares.log

spare-check-floorplan-case: spare-place
	@mkdir -p $(dir $(SPARE_CHAIN_CASE_LOG))
	@if $(MAKE) --no-print-directory check-floorplan $(SPARE_LAYOUT) SPARE_PREFIX= > $(SPARE_CHAIN_CASE_LOG) 2>&1; then \
	  echo "spare-check-floorplan-case: FAIL, the spare flops were not caught"; exit 1; \
	elif grep "check_floorplan: FAIL chains of .* and 0 of 0 spare flops" $(SPARE_CHAIN_CASE_LOG); then \
	  echo "spare-check-floorplan-case: PASS, the check refused the spare flops counted as chain flops"; \
	else \
	  tail -5 $(SPARE_CHAIN_CASE_LOG); echo "spare-check-floorplan-case: FAIL, the check stopped for another reason"; exit 1; \
	fi

# Show the scan run failing on the final netlist with the spare flops counted as chain flops
spare-scan-sim-case: spare-final
	@mkdir -p $(SPARE_DIR)/case
	@if $(MAKE) --no-print-directory scan-sim $(SPARE_LAYOUT) SPARE_PREFIX= CHECK_DIR=$(SPARE_DIR)/case/scan_counted \
	    > $(SPARE_DIR)/case/scan_counted.log 2>&1; then \
	  echo "spare-scan-sim-case: FAIL, the spare flops were not caught"; exit 1; \
	elif grep "the chains hold [0-9]* flops, the netlist has [0-9]* scan flops" $(SPARE_DIR)/case/scan_counted.log; then \
	  echo "spare-scan-sim-case: PASS, the scan run refused the spare flops counted as chain flops"; \
	else \
	  tail -5 $(SPARE_DIR)/case/scan_counted.log; echo "spare-scan-sim-case: FAIL, the run stopped for another reason"; exit 1; \
	fi

# Sign-off of release 2.1 on its own layout, with release 2.0's own checks, its views
# compared with 2.0's, its clock held to 1.1's mean arrival and the spare report
SIGNOFF_SPARE_CONFIG := signoff/$(TOP)_2_1.toml
SIGNOFF_SPARE_STEPS := views compare-views signoff-run power-figures scan-sim xcheck check-clocks check-m7 cell-report \
	check-floorplan sram-margins spare-report run-figures
SIGNOFF_SPARE_SETTINGS = $(SPARE_LAYOUT) RTL_FILES="$(ECO_RTL_FILES)" SIGNOFF_CONFIG=$(SIGNOFF_SPARE_CONFIG) \
	SIGNOFF_OUT=$(BUILD)/signoff/$(TOP)_2_1 SIGNOFF_LOG=$(BUILD)/signoff/$(TOP)_2_1.log \
	COMPARE_BEFORE=$(GRADE_DIR)/views COMPARE_AFTER=$(SPARE_DIR)/views CLOCK_REFERENCE=$(ECO_DIR)/checks/clocks \
	CLOCK_LIMITS="skew=100 branch_offset=48" SPARE_VIEW=$(CURDIR)/$(SPARE_DIR)/views/$(TOP)_spares.txt \
	-o $(SPARE_RESULTS)/6_final.odb

# One step of release 2.1 on its final netlist and DEF
signoff-spare-step-%:
	@echo "signoff: make $* for release 2.1"
	@if $(MAKE) --no-print-directory $* $(SIGNOFF_SPARE_SETTINGS) NETLIST=$(SPARE_RESULTS)/6_final.v \
	    CELL_DEF=$(SPARE_FLOW_WORK)/results/final.def FLOORPLAN_DEF=$(SPARE_FLOW_WORK)/results/final.def; then \
	  echo "signoff: 2.1-$* PASS$(SIGNOFF_DRY_RUN)"; \
	else \
	  echo "signoff: 2.1-$* FAIL$(SIGNOFF_DRY_RUN)"; exit 1; \
	fi

# Spare map: the release 2.1 layout with every spare cell marked
.PHONY: spare-picture

spare-picture:
	QT_QPA_PLATFORM=offscreen $(CHECK_ENV) PICTURE_DEF=$(SPARE_FLOW_WORK)/results/final.def PICTURE_DIR=$(SPARE_DIR)/pictures \
		MARK_PATTERN='spare_*' MARK_IMAGE=spare_map.png $(VIEWER) -no_splash -exit scripts/eco_picture.tcl

# Spare report and its cases on the placed design, as CI runs them
.PHONY: spare-place-report spare-place-report-case

spare-place-report spare-place-report-case: spare-place-%: spare-place
	$(MAKE) --no-print-directory spare-$* $(SPARE_LAYOUT) SPARE_DEF=$(SPARE_FLOW_WORK)/results/placed.def

# DRC on further draws of windows of the 2.1 final layout, each seed with its own
# output folder, four at a time: make spare-drc-draws [DRC_SEEDS="2 3 4"]
DRC_SEEDS ?= 2 3 4 5 6 7 8 9 10 11 12 13
DRC_DRAW_OUT = $(BUILD)/signoff/$(TOP)_2_1_drc

.PHONY: spare-drc-draws spare-drc-windows

spare-drc-draws:
	@mkdir -p $(dir $(DRC_DRAW_OUT))
	@printf '%s\n' $(DRC_SEEDS) | xargs -P 4 -I SEED sh -c \
	  'signoff run $(SIGNOFF_SPARE_CONFIG) --only drc --seed SEED --out $(DRC_DRAW_OUT)_SEED -j 2 > $(DRC_DRAW_OUT)_SEED.log 2>&1; \
	   echo "spare-drc-draws: seed SEED: $$(grep -E "^(PASS|FAIL) +drc" $(DRC_DRAW_OUT)_SEED.log || echo "no drc line")"'
	@failed=0; for seed in $(DRC_SEEDS); do \
	  grep -qE "^PASS +drc" $(DRC_DRAW_OUT)_$$seed.log || failed=$$((failed + 1)); \
	done; \
	echo "spare-drc-draws: $$failed of $(words $(DRC_SEEDS)) draws failed or did not run"; test $$failed -eq 0

# Windows that the release run and the further draws covered, and those never drawn
spare-drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --die 147.96 206.28 --names --map \
	  --def $(SPARE_FLOW_WORK)/results/final.def $(BUILD)/signoff/$(TOP)_2_1 $(foreach seed,$(DRC_SEEDS),$(DRC_DRAW_OUT)_$(seed))
