# Sign-off of the final layout

SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)
SIGNOFF_LOG := $(BUILD)/signoff/$(TOP).log
SIGNOFF_ARGS ?= -j 8
SIGNOFF_STEPS := views signoff-run scan-sim xcheck check-clocks check-m7 cell-report check-floorplan run-figures
SIGNOFF_FLOW_WORK := $(CURDIR)/$(BUILD)/flow
SIGNOFF_DRY_RUN = $(if $(findstring n,$(firstword -$(MAKEFLAGS))), (dry run))

# Release 1.1, signed off on its ECO layout with the same own checks, its views
# in a folder of their own and its figures from the ECO stages
SIGNOFF_ECO_CONFIG := signoff/$(TOP)_1_1.toml
SIGNOFF_ECO_STEPS := views compare-views signoff-run scan-sim xcheck check-clocks check-m7 cell-report check-floorplan eco-figures
SIGNOFF_ECO_SETTINGS = FLOW_WORK=$(ECO_FLOW_WORK) CHECK_DIR=$(ECO_DIR)/checks VIEWS_DIR=$(CURDIR)/$(ECO_DIR)/views \
	RTL_FILES="$(ECO_RTL_FILES)" SIGNOFF_CONFIG=$(SIGNOFF_ECO_CONFIG) SIGNOFF_OUT=$(BUILD)/signoff/$(TOP)_1_1 \
	SIGNOFF_LOG=$(BUILD)/signoff/$(TOP)_1_1.log -o $(ECO_RESULTS)/6_final.odb

# Release 2.0, signed off on its own layout with the same own checks, its clock held
# to 1.1's mean arrival, its views compared with 1.1's and its SRAM margins at 1000 ps.
# Skew may take 10% of the period, and a bank's branch 5% of the 965 ps budget.
SIGNOFF_GRADE_CONFIG := signoff/$(TOP)_1000.toml
SIGNOFF_GRADE_STEPS := views compare-views signoff-run power-figures scan-sim xcheck check-clocks check-m7 cell-report \
	check-floorplan sram-margins run-figures
SIGNOFF_GRADE_SETTINGS = $(GRADE_LAYOUT) RTL_FILES="$(ECO_RTL_FILES)" SIGNOFF_CONFIG=$(SIGNOFF_GRADE_CONFIG) \
	SIGNOFF_OUT=$(BUILD)/signoff/$(TOP)_1000 SIGNOFF_LOG=$(BUILD)/signoff/$(TOP)_1000.log \
	COMPARE_BEFORE=$(ECO_DIR)/views COMPARE_AFTER=$(GRADE_DIR)/views CLOCK_REFERENCE=$(ECO_DIR)/checks/clocks \
	CLOCK_LIMITS="skew=100 branch_offset=48" -o $(GRADE_RESULTS)/6_final.odb

# Release 2.2, signed off on its metal-only fix with 2.1's own checks, its views
# compared with 2.1's, the spare report on the used-spare list, the mask list and
# the changed paths' slack against 2.1
SIGNOFF_METAL_CONFIG := signoff/$(TOP)_2_2.toml
SIGNOFF_METAL_STEPS := views compare-views signoff-run power-figures scan-sim xcheck check-clocks check-m7 cell-report \
	check-floorplan sram-margins spare-used-report metal-used-view mask-list metal-timing metal-figures
SIGNOFF_METAL_SETTINGS = $(METAL_LAYOUT) RTL_FILES="$(METAL_RTL_FILES)" SIGNOFF_CONFIG=$(SIGNOFF_METAL_CONFIG) \
	SIGNOFF_OUT=$(BUILD)/signoff/$(TOP)_2_2 SIGNOFF_LOG=$(BUILD)/signoff/$(TOP)_2_2.log \
	COMPARE_BEFORE=$(SPARE_DIR)/views COMPARE_AFTER=$(METAL_DIR)/views CLOCK_REFERENCE=$(ECO_DIR)/checks/clocks \
	CLOCK_LIMITS="skew=100 branch_offset=48" SPARE_VIEW=$(CURDIR)/$(METAL_DIR)/views/$(TOP)_spares.txt \
	MASK_REPORT=$(METAL_DIR)/checks/masks/mask_list.txt MASK_VIEW=$(CURDIR)/$(METAL_DIR)/views/$(TOP)_masks.txt \
	-o $(METAL_RESULTS)/6_final.odb

# Release 3.0, signed off on its own layout with 2.1's own checks, its abstract held
# to 2.2's and its port arcs reported by group at every corner, the port registers'
# clock held to 1.1's mean and every register's reported, and the power table against
# 2.2 from the two sign-off runs
SIGNOFF_RESPIN_CONFIG := signoff/$(TOP)_3_0.toml
SIGNOFF_RESPIN_STEPS := views compare-views respin-compare-views-case signoff-run power-figures respin-power-table \
	scan-sim xcheck check-clocks check-m7 cell-report check-floorplan sram-margins spare-report run-figures
SIGNOFF_RESPIN_SETTINGS = $(RESPIN_LAYOUT) RTL_FILES="$(RESPIN_RTL_FILES)" SIGNOFF_CONFIG=$(SIGNOFF_RESPIN_CONFIG) \
	SIGNOFF_OUT=$(BUILD)/signoff/$(TOP)_3_0 SIGNOFF_LOG=$(BUILD)/signoff/$(TOP)_3_0.log \
	COMPARE_BEFORE=$(METAL_DIR)/views COMPARE_AFTER=$(RESPIN_DIR)/views COMPARE_CORNERS="ss tt ff" COMPARE_OPTIONS="$(RESPIN_COMPARE_OPTIONS)" \
	COMPARE_REPORT=$(RESPIN_DIR)/checks/compare_views \
	CLOCK_REFERENCE=$(ECO_DIR)/checks/clocks CLOCK_MEAN_SCOPE=ports CLOCK_GATES=$(RESPIN_CLOCK_GATES) \
	CLOCK_LIMITS="skew=100 branch_offset=48" SPARE_VIEW=$(CURDIR)/$(RESPIN_DIR)/views/$(TOP)_spares.txt \
	-o $(RESPIN_RESULTS)/6_final.odb

.PHONY: signoff signoff-run release

# Build every stage to GDS, then run each step even after one fails, and repeat
# the results below the long sign-off report. The configuration names the layout
# in build/flow, so another FLOW_WORK is refused.
signoff:
	@if [ "$(abspath $(FLOW_WORK))" != "$(SIGNOFF_FLOW_WORK)" ]; then \
	  echo "signoff: FAIL the configuration reads $(SIGNOFF_FLOW_WORK), not $(FLOW_WORK)"; exit 1; \
	fi
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory eco-final
	$(MAKE) --no-print-directory grade-final
	$(MAKE) --no-print-directory spare-final
	$(MAKE) --no-print-directory metal-final
	$(MAKE) --no-print-directory respin-final
	$(MAKE) --no-print-directory takeover-final
	@set -o pipefail; $(MAKE) --no-print-directory -j1 -k $(SIGNOFF_STEPS:%=signoff-step-%) \
	  $(SIGNOFF_ECO_STEPS:%=signoff-eco-step-%) $(SIGNOFF_GRADE_STEPS:%=signoff-grade-step-%) \
	  $(SIGNOFF_SPARE_STEPS:%=signoff-spare-step-%) $(SIGNOFF_METAL_STEPS:%=signoff-metal-step-%) \
	  $(SIGNOFF_RESPIN_STEPS:%=signoff-respin-step-%) $(SIGNOFF_TAKEOVER_STEPS:%=signoff-takeover-step-%) 2>&1 | \
	  awk '{ print } /^signoff: [^ ]+ (PASS|FAIL)$$/ { results = results $$0 "\n" } END { printf "\n%s", results }' || \
	  { echo "signoff: FAIL"; exit 1; }
	@echo "signoff: PASS"

# The same run with the release bars, under which nothing may be open
release:
	$(MAKE) --no-print-directory signoff SIGNOFF_ARGS="$(SIGNOFF_ARGS) --release"

# One step on the final netlist and DEF, which also gives the cell report the fill, decap and tap cells
signoff-step-%:
	@echo "signoff: make $*"
	@if $(MAKE) --no-print-directory $* NETLIST=$(FINAL_NETLIST) CELL_DEF=$(FINAL_DEF) FLOORPLAN_DEF=$(FINAL_DEF); then \
	  echo "signoff: $* PASS$(SIGNOFF_DRY_RUN)"; \
	else \
	  echo "signoff: $* FAIL$(SIGNOFF_DRY_RUN)"; exit 1; \
	fi

# One step of release 1.1 on its final netlist and DEF
signoff-eco-step-%:
	@echo "signoff: make $* for release 1.1"
	@if $(MAKE) --no-print-directory $* $(SIGNOFF_ECO_SETTINGS) NETLIST=$(ECO_RESULTS)/6_final.v \
	    CELL_DEF=$(ECO_FLOW_WORK)/results/final.def FLOORPLAN_DEF=$(ECO_FLOW_WORK)/results/final.def; then \
	  echo "signoff: 1.1-$* PASS$(SIGNOFF_DRY_RUN)"; \
	else \
	  echo "signoff: 1.1-$* FAIL$(SIGNOFF_DRY_RUN)"; exit 1; \
	fi

# One step of release 2.0 on its final netlist and DEF
signoff-grade-step-%:
	@echo "signoff: make $* for release 2.0"
	@if $(MAKE) --no-print-directory $* $(SIGNOFF_GRADE_SETTINGS) NETLIST=$(GRADE_RESULTS)/6_final.v \
	    CELL_DEF=$(GRADE_FLOW_WORK)/results/final.def FLOORPLAN_DEF=$(GRADE_FLOW_WORK)/results/final.def; then \
	  echo "signoff: 2.0-$* PASS$(SIGNOFF_DRY_RUN)"; \
	else \
	  echo "signoff: 2.0-$* FAIL$(SIGNOFF_DRY_RUN)"; exit 1; \
	fi

# The whole sign-off run, which passes only on its last line SIGNOFF PASS (OPEN and PARTIAL exit 0)
signoff-run:
	mkdir -p $(dir $(SIGNOFF_LOG))
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_LOG)
	@verdict="$$(tail -1 $(SIGNOFF_LOG))"; \
	echo "signoff: the run ended with $$verdict"; \
	case "$$verdict" in "SIGNOFF PASS"*) ;; *) exit 1 ;; esac

# SRAM path margins at SS from a layout's views: make sram-margins [VIEWS_DIR=build/eco/views]
.PHONY: sram-margins

sram-margins:
	@MARGIN_LIBS="$(KIT_LIB_SS)" MARGIN_NETLIST=$(VIEWS_DIR)/$(TOP)_timing.v MARGIN_SPEF=$(VIEWS_DIR)/$(TOP)_ss.spef \
	  MARGIN_SDC=$(FUNC_SDC) sta -no_splash -exit scripts/sram_margins.tcl > $(VIEWS_DIR)/sram_margins.log 2>&1; \
	status=$$?; grep -E '^sram_margins:|Error' $(VIEWS_DIR)/sram_margins.log; \
	test $$status -eq 0 && grep -q '^sram_margins: capture slack' $(VIEWS_DIR)/sram_margins.log

# Power figures of the last sign-off run, with the standard cells' leakage apart from the SRAMs'
.PHONY: power-figures

power-figures:
	@python3 scripts/power_figures.py $(SIGNOFF_OUT)/report.json --def $(FINAL_DEF) --lib $(KIT_MACRO_LIB)

# One step of release 2.2 on its final netlist and DEF
signoff-metal-step-%:
	@echo "signoff: make $* for release 2.2"
	@if $(MAKE) --no-print-directory $* $(SIGNOFF_METAL_SETTINGS) NETLIST=$(METAL_RESULTS)/6_final.v \
	    CELL_DEF=$(METAL_FLOW_WORK)/results/final.def FLOORPLAN_DEF=$(METAL_FLOW_WORK)/results/final.def; then \
	  echo "signoff: 2.2-$* PASS$(SIGNOFF_DRY_RUN)"; \
	else \
	  echo "signoff: 2.2-$* FAIL$(SIGNOFF_DRY_RUN)"; exit 1; \
	fi

# One step of release 3.0 on its final netlist and DEF
signoff-respin-step-%:
	@echo "signoff: make $* for release 3.0"
	@if $(MAKE) --no-print-directory $* $(SIGNOFF_RESPIN_SETTINGS) NETLIST=$(RESPIN_RESULTS)/6_final.v \
	    CELL_DEF=$(RESPIN_FLOW_WORK)/results/final.def FLOORPLAN_DEF=$(RESPIN_FLOW_WORK)/results/final.def; then \
	  echo "signoff: 3.0-$* PASS$(SIGNOFF_DRY_RUN)"; \
	else \
	  echo "signoff: 3.0-$* FAIL$(SIGNOFF_DRY_RUN)"; exit 1; \
	fi
