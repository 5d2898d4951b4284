# Release 3.0: the grade's power respin, clock gating at the same speed, function and abstract

RESPIN_DIR := $(BUILD)/respin
RESPIN_SRC := $(RESPIN_DIR)/src
RESPIN_PATCHES := $(sort $(wildcard eco/release_3_0/*.patch))
RESPIN_SRC_DESIGN := $(RESPIN_SRC)/design.json
RESPIN_DESIGN := $(RESPIN_DIR)/design.json
RESPIN_RTL_FILES = $(RTL_FILES:%=$(RESPIN_SRC)/%)
RESPIN_SYNTH_DIR := $(RESPIN_DIR)/synth
RESPIN_CLOCK_GATES := 139
RESPIN_NETLIST := $(RESPIN_SYNTH_DIR)/$(TOP).v

.PHONY: respin-source

respin-source: $(RESPIN_DESIGN) $(GRADE_FUNC_SDC)

# A copy of the release 2.2 copy, with the 3.0 patches applied in name order. The
# patches live in a folder of their own, so the copies from which releases 1.1 to
# 2.2 are built never see them. Only files whose content changed are replaced, so
# that later steps follow content.
$(RESPIN_SRC_DESIGN): $(METAL_SRC_DESIGN) $(call stamp,respin_source,$(METAL_SRC_DESIGN) $(RTL_FILES:%=$(METAL_SRC)/%) $(wildcard $(METAL_SRC)/tb/*.sv) $(RESPIN_PATCHES))
	@echo "respin: applying $(RESPIN_PATCHES) to a copy of $(METAL_SRC) in $(RESPIN_SRC)"
	@test -n "$(RESPIN_PATCHES)" || { echo "respin: FAIL no patch in eco/release_3_0"; exit 1; }
	rm -rf $(RESPIN_SRC).new
	mkdir -p $(RESPIN_SRC).new $(RESPIN_SRC)
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(METAL_SRC)/design.json $(RESPIN_SRC).new/
	for patch in $(RESPIN_PATCHES); do \
	  patch -d $(RESPIN_SRC).new -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	sed -i 's#"$(METAL_SRC)/#"$(RESPIN_SRC)/#g' $(RESPIN_SRC).new/design.json
	@if grep -q '"$(METAL_SRC)/\|"$(ECO_SRC)/' $(RESPIN_SRC).new/design.json; then echo "respin: FAIL the copy's design file names an earlier copy"; exit 1; fi
	rsync -rc --delete $(RESPIN_SRC).new/ $(RESPIN_SRC)/
	rm -rf $(RESPIN_SRC).new

# The grade's period: the design file written from the copy's with the period alone changed
$(RESPIN_DESIGN): $(RESPIN_SRC_DESIGN) mk/respin.mk
	@mkdir -p $(@D)
	python3 scripts/set_period.py --kind design --period $(GRADE_PERIOD_NS) $< $@

# Release 3.0 layout: the grade's flow with 2.1's spare step, on the 3.0 netlist
RESPIN_FLOW_WORK := $(CURDIR)/$(RESPIN_DIR)/flow
RESPIN_RESULTS = $(RESPIN_FLOW_WORK)/results/asap7/$(TOP)/base
RESPIN_LOGS = $(RESPIN_FLOW_WORK)/logs/asap7/$(TOP)/base

# The gated tree of p30-4 came out 21.0 ps faster than 1.1's at the port registers
# at SS (11.7 ps at FF), so 3.0 takes 2.0's delay buffer below the clk port again.
# The clock root's buffers sit at the clk pin, 47 um from the nearest spare group
# of p30-5, so the spare step counts that pin as logic to reach.
RESPIN_CLOCK_ROOT_DELAY_CELL ?= BUFx4f_ASAP7_75t_L
RESPIN_FLOW_SETTINGS = $(subst CLOCK_ROOT_DELAY_CELL=$(SPARE_CLOCK_ROOT_DELAY_CELL),CLOCK_ROOT_DELAY_CELL=$(RESPIN_CLOCK_ROOT_DELAY_CELL),$(SPARE_FLOW_SETTINGS)) \
	SPARE_PORT_POINTS=clk
RESPIN_LAYOUT = FLOW_WORK=$(RESPIN_FLOW_WORK) FLOW_NETLIST=$(CURDIR)/$(RESPIN_NETLIST) \
	FLOW_SDC=$(CURDIR)/$(RESPIN_SYNTH_DIR)/$(TOP).sdc FLOW_STAMP=respin_flow_ FUNC_SDC=$(GRADE_FUNC_SDC) \
	FLOW_SETTINGS="$(RESPIN_FLOW_SETTINGS)" \
	FLOW_EXTRA_SCRIPTS="flow/correlated_rc.tcl flow/post_cts_grade.tcl" FLOW_PLACE_SCRIPTS="flow/spare_cells.tcl flow/floorplan.tcl" \
	CHECK_DIR=$(RESPIN_DIR)/checks VIEWS_DIR=$(CURDIR)/$(RESPIN_DIR)/views

.PHONY: respin-floorplan respin-place respin-cts respin-route respin-eco respin-final respin-views respin-layout-picture respin-run-figures

respin-floorplan respin-place respin-cts respin-route respin-eco respin-final respin-views respin-layout-picture respin-run-figures: respin-%: respin-source
	$(MAKE) --no-print-directory $* $(RESPIN_LAYOUT)

# Power of a layout by register group and by unit, from sign-off's power check in
# an output folder of its own: make metal-power, make respin-power
define power_groups
	@mkdir -p $(BUILD)/signoff
	signoff run $(1) --only power -v --out $(2) -j 4 > $(2).log 2>&1; \
	grep -E "^(PASS|FAIL) +power" $(2).log || { tail -5 $(2).log; echo "power: FAIL no power verdict"; exit 1; }
	set -o pipefail; python3 scripts/power_groups.py $(2) --netlist $(3) --json $(2)/groups.json | tee $(2)/groups.txt
endef

.PHONY: metal-power respin-power

metal-power:
	$(call power_groups,$(SIGNOFF_METAL_CONFIG),$(BUILD)/signoff/$(TOP)_2_2_power,$(METAL_RESULTS)/6_final.v)

respin-power:
	$(call power_groups,signoff/$(TOP)_3_0.toml,$(BUILD)/signoff/$(TOP)_3_0_power,$(RESPIN_RESULTS)/6_final.v)

# Power of 3.0 against 2.2 by sign-off figure, register group and unit, from the
# power checks of the two whole sign-off runs
.PHONY: respin-power-table

respin-power-table:
	@test -s $(BUILD)/signoff/$(TOP)_2_2/report.json && test -s $(BUILD)/signoff/$(TOP)_3_0/report.json || \
	  { echo "$@: FAIL the sign-off runs of 2.2 and 3.0 are not both there"; exit 1; }
	@mkdir -p $(RESPIN_DIR)/checks/power
	set -o pipefail; python3 scripts/power_groups.py $(BUILD)/signoff/$(TOP)_3_0 --netlist $(RESPIN_RESULTS)/6_final.v \
	  --before $(BUILD)/signoff/$(TOP)_2_2 $(METAL_RESULTS)/6_final.v | tee $(RESPIN_DIR)/checks/power/table.txt

# DRC on further draws of windows of the 3.0 final layout, each seed with its own
# output folder, four at a time: make respin-drc-draws [RESPIN_DRC_SEEDS="2 3"]
RESPIN_DRC_SEEDS ?= 2 3 4 5 6 7 8 9 10 11 12 13
RESPIN_DRC_OUT = $(BUILD)/signoff/$(TOP)_3_0_drc

.PHONY: respin-drc-draws respin-drc-windows

respin-drc-draws:
	@mkdir -p $(dir $(RESPIN_DRC_OUT))
	@printf '%s\n' $(RESPIN_DRC_SEEDS) | xargs -P 4 -I SEED sh -c \
	  'signoff run $(SIGNOFF_RESPIN_CONFIG) --only drc --seed SEED --out $(RESPIN_DRC_OUT)_SEED -j 2 > $(RESPIN_DRC_OUT)_SEED.log 2>&1; \
	   echo "respin-drc-draws: seed SEED: $$(grep -E "^(PASS|FAIL) +drc" $(RESPIN_DRC_OUT)_SEED.log || echo "no drc line")"'
	@failed=0; for seed in $(RESPIN_DRC_SEEDS); do \
	  grep -qE "^PASS +drc" $(RESPIN_DRC_OUT)_$$seed.log || failed=$$((failed + 1)); \
	done; \
	echo "respin-drc-draws: $$failed of $(words $(RESPIN_DRC_SEEDS)) draws failed or did not run"; test $$failed -eq 0

# Windows that the release run and the further draws covered, and those never drawn
respin-drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --die 147.96 206.28 --names --map \
	  --def $(RESPIN_FLOW_WORK)/results/final.def $(BUILD)/signoff/$(TOP)_3_0 $(foreach seed,$(RESPIN_DRC_SEEDS),$(RESPIN_DRC_OUT)_$(seed))

# Clock arrivals after the tree, before routing, on placement estimates: the port
# registers' mean against 1.1's, every register's mean and the gating checks
RESPIN_CTS_DEF = $(RESPIN_FLOW_WORK)/results/cts.def

.PHONY: respin-clocks-placed

respin-clocks-placed: respin-cts
	ODB_FILE=$(RESPIN_RESULTS)/4_cts.odb DEF_FILE=$(RESPIN_CTS_DEF) $(ROUTER) -exit $(FLOW_HOME)/scripts/write_def.tcl \
		> $(RESPIN_LOGS)/4_9_write_def.log 2>&1
	$(MAKE) --no-print-directory check-clocks $(RESPIN_LAYOUT) CHECK_DIR=$(RESPIN_DIR)/checks_cts FINAL_DEF=$(RESPIN_CTS_DEF) \
		FINAL_SPEF=estimate CLOCK_REFERENCE=$(ECO_DIR)/checks/clocks CLOCK_MEAN_SCOPE=ports CLOCK_GATES=$(RESPIN_CLOCK_GATES) \
		CLOCK_LIMITS="skew=100 branch_offset=48"

# The view comparison of 3.0 against 2.2: the whole abstract must be equal, and the
# port arcs are reported by port group, counting those that moved by more than 10 ps.
# The functional views hold scan_en constant, so it has no arc.
RESPIN_COMPARE_OPTIONS := --abstract --groups 10 --no-arc scan_en

.PHONY: respin-compare-views-case

respin-compare-views-case:
	$(MAKE) --no-print-directory compare-views-case VIEWS_CASE_LEF=$(RESPIN_DIR)/views/$(TOP).lef \
	  VIEWS_CASE_LIB=$(RESPIN_DIR)/views/$(TOP)_ss.lib VIEWS_CASE_DIR=$(RESPIN_DIR)/checks/view_faults

# Port arcs of 3.0 against 2.2 by port group at each corner, and the worst path of
# each port split into the register's clock arrival and the delay between port and
# register, at SS: make respin-port-arcs
RESPIN_PORT_ARCS_DIR = $(RESPIN_DIR)/checks/port_arcs
PORT_PATHS_ENV = FLOW_LEFS="$(KIT_TECH_LEF) $(KIT_LEF) $(KIT_MACRO_LEF)" PATHS_SDC=$(GRADE_FUNC_SDC) \
	PATHS_CORNER=ss PATHS_LIBS="$(KIT_LIB_SS)"

.PHONY: respin-port-arcs

respin-port-arcs: respin-views $(GRADE_FUNC_SDC)
	@mkdir -p $(RESPIN_PORT_ARCS_DIR)
	set -o pipefail; for corner in ss tt ff; do \
	  echo "respin-port-arcs: Liberty port arcs at $$corner, 2.2 against 3.0"; \
	  python3 scripts/port_arc_groups.py --lib $(METAL_DIR)/views/$(TOP)_$$corner.lib $(RESPIN_DIR)/views/$(TOP)_$$corner.lib \
	    | tee $(RESPIN_PORT_ARCS_DIR)/arcs_$$corner.txt || exit 1; \
	done
	$(PORT_PATHS_ENV) FINAL_DEF=$(METAL_FLOW_WORK)/results/final.def FINAL_SPEF=$(METAL_DIR)/views/$(TOP)_ss.spef \
	  PATHS_TABLE=$(RESPIN_PORT_ARCS_DIR)/paths_2_2.txt $(CHECK_OPENROAD) scripts/port_paths.tcl > $(RESPIN_PORT_ARCS_DIR)/paths_2_2.log 2>&1; \
	  status=$$?; grep -h '^port_paths:' $(RESPIN_PORT_ARCS_DIR)/paths_2_2.log; test $$status -eq 0
	$(PORT_PATHS_ENV) FINAL_DEF=$(RESPIN_FLOW_WORK)/results/final.def FINAL_SPEF=$(RESPIN_DIR)/views/$(TOP)_ss.spef \
	  PATHS_TABLE=$(RESPIN_PORT_ARCS_DIR)/paths_3_0.txt $(CHECK_OPENROAD) scripts/port_paths.tcl > $(RESPIN_PORT_ARCS_DIR)/paths_3_0.log 2>&1; \
	  status=$$?; grep -h '^port_paths:' $(RESPIN_PORT_ARCS_DIR)/paths_3_0.log; test $$status -eq 0
	@echo "respin-port-arcs: port paths at ss, 2.2 against 3.0"
	set -o pipefail; python3 scripts/port_arc_groups.py --paths $(RESPIN_PORT_ARCS_DIR)/paths_2_2.txt $(RESPIN_PORT_ARCS_DIR)/paths_3_0.txt \
	  | tee $(RESPIN_PORT_ARCS_DIR)/paths.txt

# Show the grouping refusing a path table with a short line
.PHONY: respin-port-arcs-case

respin-port-arcs-case:
	@if python3 scripts/port_arc_groups.py --paths tests/cases/port_paths_short_line.txt tests/cases/port_paths_short_line.txt; then \
	  echo "respin-port-arcs-case: FAIL, the short line was not caught"; exit 1; \
	else \
	  echo "respin-port-arcs-case: PASS, the grouping refused the short line"; \
	fi

# Picture of the release 3.0 layout with the 120 new clock gates marked
.PHONY: respin-picture

respin-picture:
	QT_QPA_PLATFORM=offscreen $(CHECK_ENV) PICTURE_DEF=$(RESPIN_FLOW_WORK)/results/final.def PICTURE_DIR=$(RESPIN_DIR)/pictures \
		MARK_PATTERN='*.u_[efmrs]*_gate.u_cell *.u_pending_gate.u_cell *.u_count_gate.u_cell' MARK_IMAGE=gates.png $(VIEWER) -no_splash -exit scripts/eco_picture.tcl
