# Release 3.1: the take-over margin, on top of release 3.0, laid out anew with 3.0's settings

TAKEOVER_DIR := $(BUILD)/takeover
TAKEOVER_SRC := $(TAKEOVER_DIR)/src
TAKEOVER_PATCHES := $(sort $(wildcard eco/release_3_1/*.patch))
TAKEOVER_SRC_DESIGN := $(TAKEOVER_SRC)/design.json
TAKEOVER_DESIGN := $(TAKEOVER_DIR)/design.json
TAKEOVER_RTL_FILES = $(RTL_FILES:%=$(TAKEOVER_SRC)/%)
TAKEOVER_SYNTH_DIR := $(TAKEOVER_DIR)/synth
TAKEOVER_NETLIST := $(TAKEOVER_SYNTH_DIR)/$(TOP).v

.PHONY: takeover-source

takeover-source: $(TAKEOVER_DESIGN) $(GRADE_FUNC_SDC)

# A copy of the release 3.0 copy, with the 3.1 patches applied in name order. The
# patches live in a folder of their own, so the copies from which releases 1.1 to
# 3.0 are built never see them. Only files whose content changed are replaced, so
# that later steps follow content.
$(TAKEOVER_SRC_DESIGN): $(RESPIN_SRC_DESIGN) $(call stamp,takeover_source,$(RESPIN_SRC_DESIGN) $(RTL_FILES:%=$(RESPIN_SRC)/%) $(wildcard $(RESPIN_SRC)/tb/*.sv) $(TAKEOVER_PATCHES))
	@echo "takeover: applying $(TAKEOVER_PATCHES) to a copy of $(RESPIN_SRC) in $(TAKEOVER_SRC)"
	@test -n "$(TAKEOVER_PATCHES)" || { echo "takeover: FAIL no patch in eco/release_3_1"; exit 1; }
	rm -rf $(TAKEOVER_SRC).new
	mkdir -p $(TAKEOVER_SRC).new $(TAKEOVER_SRC)
	cp -r $(RESPIN_SRC)/rtl $(RESPIN_SRC)/tb $(RESPIN_SRC)/design.json $(TAKEOVER_SRC).new/
	for patch in $(TAKEOVER_PATCHES); do \
	  patch -d $(TAKEOVER_SRC).new -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	sed -i 's#"$(RESPIN_SRC)/#"$(TAKEOVER_SRC)/#g' $(TAKEOVER_SRC).new/design.json
	@if grep -q '"$(RESPIN_SRC)/\|"$(METAL_SRC)/\|"$(ECO_SRC)/' $(TAKEOVER_SRC).new/design.json; then \
	  echo "takeover: FAIL the copy's design file names an earlier copy"; exit 1; fi
	rsync -rc --delete $(TAKEOVER_SRC).new/ $(TAKEOVER_SRC)/
	rm -rf $(TAKEOVER_SRC).new

# The grade's period: the design file written from the copy's with the period alone changed
$(TAKEOVER_DESIGN): $(TAKEOVER_SRC_DESIGN) mk/takeover.mk
	@mkdir -p $(@D)
	python3 scripts/set_period.py --kind design --period $(GRADE_PERIOD_NS) $< $@

# Release 3.1 layout: release 3.0's settings on the 3.1 netlist. The change reaches
# the modify logic of all eight banks, so the layout is new rather than an ECO. The
# routed ECO also repairs the scan-enable tree's slew, which the first 3.1 layout
# left 10.7 ps over the limit at SS behind the case analysis that hides it. The
# spare step spreads each column's groups evenly over the column, since repair
# after the step put buffers 27.5 um and 25.9 um from the nearest group, beyond
# the channels' logic at the time of the step.
TAKEOVER_FLOW_WORK := $(CURDIR)/$(TAKEOVER_DIR)/flow
TAKEOVER_RESULTS = $(TAKEOVER_FLOW_WORK)/results/asap7/$(TOP)/base
TAKEOVER_LOGS = $(TAKEOVER_FLOW_WORK)/logs/asap7/$(TOP)/base
#
# With 3.0's delay buffer below the clk port, the 3.1 tree put the port registers'
# mean clock arrival 17.4 ps after 1.1's at SS, so 3.1 takes none.
TAKEOVER_CLOCK_ROOT_DELAY_CELL ?= none
TAKEOVER_FLOW_SETTINGS = $(subst CLOCK_ROOT_DELAY_CELL=$(RESPIN_CLOCK_ROOT_DELAY_CELL),CLOCK_ROOT_DELAY_CELL=$(TAKEOVER_CLOCK_ROOT_DELAY_CELL),$(RESPIN_FLOW_SETTINGS)) \
	SPARE_FULL_COLUMNS=1
TAKEOVER_LAYOUT = FLOW_WORK=$(TAKEOVER_FLOW_WORK) FLOW_NETLIST=$(CURDIR)/$(TAKEOVER_NETLIST) \
	FLOW_SDC=$(CURDIR)/$(TAKEOVER_SYNTH_DIR)/$(TOP).sdc FLOW_STAMP=takeover_flow_ FUNC_SDC=$(GRADE_FUNC_SDC) \
	FLOW_SETTINGS="$(TAKEOVER_FLOW_SETTINGS)" \
	FLOW_EXTRA_SCRIPTS="flow/correlated_rc.tcl flow/post_cts_grade.tcl" FLOW_PLACE_SCRIPTS="flow/spare_cells.tcl flow/floorplan.tcl" \
	CHECK_DIR=$(TAKEOVER_DIR)/checks VIEWS_DIR=$(CURDIR)/$(TAKEOVER_DIR)/views ECO_FREE_PORTS=scan_en

.PHONY: takeover-floorplan takeover-place takeover-cts takeover-route takeover-eco takeover-final takeover-views \
	takeover-layout-picture takeover-run-figures

takeover-floorplan takeover-place takeover-cts takeover-route takeover-eco takeover-final takeover-views \
takeover-layout-picture takeover-run-figures: takeover-%: takeover-source
	$(MAKE) --no-print-directory $* $(TAKEOVER_LAYOUT)

# Checks on the placed design, which CI runs for the delivered release: the floorplan
# and scan targets, the spare report with its case, the proof of the placed netlist
# against the 3.1 RTL and the early sign-off run
.PHONY: takeover-check-floorplan takeover-check-floorplan-case takeover-place-report takeover-place-report-case \
	takeover-equivalence takeover-early

takeover-check-floorplan: takeover-place
	$(MAKE) --no-print-directory check-floorplan $(TAKEOVER_LAYOUT)

# Show the chain check failing with the spare flops counted as chain flops
TAKEOVER_CHAIN_CASE_LOG = $(TAKEOVER_DIR)/case/chains_with_spares.log

takeover-check-floorplan-case: takeover-place
	@mkdir -p $(dir $(TAKEOVER_CHAIN_CASE_LOG))
	@if $(MAKE) --no-print-directory check-floorplan $(TAKEOVER_LAYOUT) SPARE_PREFIX= > $(TAKEOVER_CHAIN_CASE_LOG) 2>&1; then \
	  echo "takeover-check-floorplan-case: FAIL, the spare flops were not caught"; exit 1; \
	elif grep "check_floorplan: FAIL chains of .* and 0 of 0 spare flops" $(TAKEOVER_CHAIN_CASE_LOG); then \
	  echo "takeover-check-floorplan-case: PASS, the check refused the spare flops counted as chain flops"; \
	else \
	  tail -5 $(TAKEOVER_CHAIN_CASE_LOG); echo "takeover-check-floorplan-case: FAIL, the check stopped for another reason"; exit 1; \
	fi

takeover-place-report takeover-place-report-case: takeover-place-%: takeover-place
	$(MAKE) --no-print-directory spare-$* $(TAKEOVER_LAYOUT) SPARE_DEF=$(TAKEOVER_FLOW_WORK)/results/placed.def

takeover-equivalence: takeover-place
	$(MAKE) --no-print-directory equivalence NETLIST=$(TAKEOVER_FLOW_WORK)/results/placed.v \
		RTL_FILES="$(TAKEOVER_RTL_FILES)" EQ_HINTS=$(TAKEOVER_SYNTH_DIR)/stages

takeover-early: takeover-place
	signoff run signoff/$(TOP)_3_1.toml --early $(TAKEOVER_FLOW_WORK)/results/placed.def \
		--out $(BUILD)/signoff/$(TOP)_3_1_early -j 8

# The view comparison of 3.1 against 3.0: the whole abstract must be equal, and the
# port arcs are reported by port group, as for 3.0 against 2.2
.PHONY: takeover-compare-views

takeover-compare-views: takeover-views respin-views
	$(MAKE) --no-print-directory compare-views COMPARE_BEFORE=$(RESPIN_DIR)/views COMPARE_AFTER=$(TAKEOVER_DIR)/views \
	  COMPARE_CORNERS="ss tt ff" COMPARE_OPTIONS="$(RESPIN_COMPARE_OPTIONS)" COMPARE_REPORT=$(TAKEOVER_DIR)/checks/compare_views

# Sign-off of release 3.1 on its own layout with 3.0's own checks, its abstract held
# to 3.0's and its port arcs reported by group at every corner, the port registers'
# clock held to 1.1's mean, and the bench's take-over cases seen failing on 3.0's RTL
SIGNOFF_TAKEOVER_CONFIG := signoff/$(TOP)_3_1.toml
SIGNOFF_TAKEOVER_STEPS := views compare-views takeover-compare-views-case takeover-cases-fault signoff-run power-figures \
	scan-sim xcheck check-clocks check-m7 cell-report check-floorplan sram-margins spare-report run-figures
SIGNOFF_TAKEOVER_SETTINGS = $(TAKEOVER_LAYOUT) RTL_FILES="$(TAKEOVER_RTL_FILES)" SIGNOFF_CONFIG=$(SIGNOFF_TAKEOVER_CONFIG) \
	SIGNOFF_OUT=$(BUILD)/signoff/$(TOP)_3_1 SIGNOFF_LOG=$(BUILD)/signoff/$(TOP)_3_1.log \
	COMPARE_BEFORE=$(RESPIN_DIR)/views COMPARE_AFTER=$(TAKEOVER_DIR)/views COMPARE_CORNERS="ss tt ff" COMPARE_OPTIONS="$(RESPIN_COMPARE_OPTIONS)" \
	COMPARE_REPORT=$(TAKEOVER_DIR)/checks/compare_views \
	CLOCK_REFERENCE=$(ECO_DIR)/checks/clocks CLOCK_MEAN_SCOPE=ports CLOCK_GATES=$(RESPIN_CLOCK_GATES) \
	CLOCK_LIMITS="skew=100 branch_offset=48" SPARE_VIEW=$(CURDIR)/$(TAKEOVER_DIR)/views/$(TOP)_spares.txt \
	-o $(TAKEOVER_RESULTS)/6_final.odb

# One step of release 3.1 on its final netlist and DEF
signoff-takeover-step-%:
	@echo "signoff: make $* for release 3.1"
	@if $(MAKE) --no-print-directory $* $(SIGNOFF_TAKEOVER_SETTINGS) NETLIST=$(TAKEOVER_RESULTS)/6_final.v \
	    CELL_DEF=$(TAKEOVER_FLOW_WORK)/results/final.def FLOORPLAN_DEF=$(TAKEOVER_FLOW_WORK)/results/final.def; then \
	  echo "signoff: 3.1-$* PASS$(SIGNOFF_DRY_RUN)"; \
	else \
	  echo "signoff: 3.1-$* FAIL$(SIGNOFF_DRY_RUN)"; exit 1; \
	fi

# The view comparison seen failing on faulty copies of the 3.1 views
.PHONY: takeover-compare-views-case

takeover-compare-views-case:
	$(MAKE) --no-print-directory compare-views-case VIEWS_CASE_LEF=$(TAKEOVER_DIR)/views/$(TOP).lef \
	  VIEWS_CASE_LIB=$(TAKEOVER_DIR)/views/$(TOP)_ss.lib VIEWS_CASE_DIR=$(TAKEOVER_DIR)/checks/view_faults

# The 3.1 copy with the take-over mend taken out again, on which the bench's
# take-over cases must fail
TAKEOVER_MEND_PATCH := eco/release_3_1/2_takeover_margin.patch
TAKEOVER_FAULT_SRC := $(TAKEOVER_DIR)/fault/src
TAKEOVER_FAULT_DESIGN := $(TAKEOVER_FAULT_SRC)/design.json

$(TAKEOVER_FAULT_DESIGN): $(TAKEOVER_SRC_DESIGN) $(TAKEOVER_MEND_PATCH)
	rm -rf $(TAKEOVER_FAULT_SRC)
	mkdir -p $(TAKEOVER_FAULT_SRC)
	cp -r $(TAKEOVER_SRC)/rtl $(TAKEOVER_SRC)/tb $(TAKEOVER_SRC)/design.json $(TAKEOVER_FAULT_SRC)/
	patch -R -d $(TAKEOVER_FAULT_SRC) -p1 --no-backup-if-mismatch --batch < $(TAKEOVER_MEND_PATCH)
	sed -i 's#"$(TAKEOVER_SRC)/#"$(TAKEOVER_FAULT_SRC)/#g' $(TAKEOVER_FAULT_SRC)/design.json
	@if grep -q 'takeover_open' $(TAKEOVER_FAULT_SRC)/rtl/*.sv; then echo "takeover: FAIL the mend is still in $(TAKEOVER_FAULT_SRC)"; exit 1; fi

# DRC on further draws of windows of the 3.1 final layout, and the windows that the
# sign-off run and the draws covered: make takeover-drc-draws takeover-drc-windows
TAKEOVER_DRC_OUT = $(BUILD)/signoff/$(TOP)_3_1_drc

.PHONY: takeover-drc-draws takeover-drc-windows

takeover-drc-draws:
	$(MAKE) --no-print-directory respin-drc-draws SIGNOFF_RESPIN_CONFIG=$(SIGNOFF_TAKEOVER_CONFIG) RESPIN_DRC_OUT=$(TAKEOVER_DRC_OUT)

takeover-drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --die 147.96 206.28 --names --map \
	  --def $(TAKEOVER_FLOW_WORK)/results/final.def $(BUILD)/signoff/$(TOP)_3_1 $(foreach seed,$(RESPIN_DRC_SEEDS),$(TAKEOVER_DRC_OUT)_$(seed))
