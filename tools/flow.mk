# Layout flow with laypnr

ROUTER := /usr/local/bin/laypnr
VIEWER := openroad
FLOW_THREADS := 8
FLOW_WORK ?= $(CURDIR)/$(BUILD)/flow
FLOW_NETLIST ?= $(CURDIR)/$(BUILD)/synth/$(TOP).v
FLOW_SDC ?= $(CURDIR)/$(BUILD)/synth/$(TOP).sdc
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/$(TOP)/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/$(TOP)/base
PLACED_DEF = $(FLOW_WORK)/results/placed.def
PLACED_NETLIST = $(FLOW_WORK)/results/placed.v

# Tie the absolute names that the stock flow needs to the synthesis targets, so
# that a layout stage from a clean checkout, or after an RTL change, synthesizes first
ifeq ($(FLOW_NETLIST),$(CURDIR)/$(BUILD)/synth/$(TOP).v)
$(FLOW_NETLIST): $(BUILD)/synth/$(TOP).v
	@test -s $@
$(FLOW_SDC): $(BUILD)/synth/$(TOP).sdc
	@test -s $@
endif

FLOORPLAN_SCRIPTS := flow/config.mk flow/floorplan.tcl flow/scan_insert.tcl flow/pins.tcl \
	flow/macros.tcl flow/channels.tcl flow/pdn.tcl flow/m7_reservation.tcl
PLACE_SCRIPTS := flow/config.mk flow/scan_stitch.tcl flow/place_checks.tcl flow/write_placed.tcl
CTS_SCRIPTS := flow/config.mk flow/post_cts.tcl
FINAL_SCRIPTS := flow/config.mk flow/layer_rc.tcl

# The stock flow, on the router's binary and the restricted kit. The -o files keep it
# from synthesizing again: stages are redone by content stamps here, never by dates.
ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(ROUTER) NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
	KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_MACRO_LEF=$(KIT_MACRO_LEF) \
	KIT_LEF="$(KIT_LEF)" KIT_LIB_SS="$(KIT_LIB_SS)" KIT_LIB_TT="$(KIT_LIB_TT)" KIT_LIB_FF="$(KIT_LIB_FF)" \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# Environment of the checks that run outside the stock flow
CHECK_ENV = RESULTS_DIR=$(FLOW_RESULTS) LIB_FILES="$(KIT_LIB_SS)" FLOW_LEFS="$(KIT_TECH_LEF) $(KIT_LEF) $(KIT_MACRO_LEF)" \
	SDC_FILE=$(FLOW_SDC) FLOW_CONFIG=$(CURDIR)/flow/config.mk

# Fail on the messages that mean a broken stage: an SDC object that matches nothing,
# an unconstrained endpoint or an error. Macros and supplies are checked by
# flow/place_checks.tcl, which stops on a fault.
define scan_log
	@if grep -nE "\[WARNING STA-[0-9]+\].*(not found|does nothing|matches nothing)|[1-9][0-9]* unconstrained endpoint|\[ERROR" $(1); then \
		echo "flow: $(1) reports the faults above"; exit 1; \
	fi
endef

.PHONY: floorplan place cts route final check-floorplan check-floorplan-case check-floorplan-wire-case layout-picture

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_NETLIST) $(FLOW_SDC) $(call stamp,flow_floorplan,$(FLOW_NETLIST) $(FLOW_SDC) $(KIT_LIB_SS) $(KIT_LEF) $(FLOORPLAN_SCRIPTS))
	@echo "flow: floorplan of $(FLOW_NETLIST)"
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call scan_log,$(FLOW_LOGS)/1_*.log $(FLOW_LOGS)/2_*.log)

place: $(PLACED_DEF)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(call stamp,flow_place,$(PLACE_SCRIPTS))
	@echo "flow: placement"
	$(ORFS) do-place
	$(call scan_log,$(FLOW_LOGS)/3_[1-5]_*.log)

$(PLACED_DEF): $(FLOW_RESULTS)/3_place.odb
	$(CHECK_ENV) $(ROUTER) -threads $(FLOW_THREADS) -exit flow/place_checks.tcl 2>&1 | tee $(FLOW_LOGS)/3_9_place_checks.log; \
		test $${PIPESTATUS[0]} -eq 0
	$(call scan_log,$(FLOW_LOGS)/3_9_place_checks.log)
	ODB_FILE=$< DEF_FILE=$@ VERILOG_FILE=$(PLACED_NETLIST) $(ROUTER) -exit flow/write_placed.tcl > $(FLOW_LOGS)/3_9_write_def.log 2>&1

cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(call stamp,flow_cts,$(CTS_SCRIPTS))
	$(ORFS) do-cts
	$(call scan_log,$(FLOW_LOGS)/4_*.log)

route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb
	$(ORFS) do-route
	$(call scan_log,$(FLOW_LOGS)/5_*.log)

final: $(FLOW_RESULTS)/6_final.odb

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb $(call stamp,flow_final,$(FINAL_SCRIPTS))
	$(ORFS) do-final do-gds
	cp $(FLOW_RESULTS)/6_final.gds $(FLOW_WORK)/results/final.gds
	ODB_FILE=$@ DEF_FILE=$(FLOW_WORK)/results/final.def $(ROUTER) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(FLOW_LOGS)/6_9_write_def.log 2>&1

$(FLOW_WORK)/results/final.def: $(FLOW_RESULTS)/6_final.odb ;

# Figures of the runs table from the final stage's logs and reports
.PHONY: run-figures
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/$(TOP)/base

run-figures: $(FLOW_RESULTS)/6_final.odb
	tools/run_figures.sh $(FLOW_LOGS) $(FLOW_REPORTS)

# Floorplan and scan targets on the placed design, or on the routed one with
# FLOORPLAN_DEF=$(FLOW_WORK)/results/final.def
FLOORPLAN_DEF ?= $(PLACED_DEF)

check-floorplan: $(FLOORPLAN_DEF)
	$(CHECK_ENV) FLOORPLAN_DEF=$(FLOORPLAN_DEF) $(VIEWER) -no_splash -exit scripts/check_floorplan.tcl

# Layout pictures of the placed design, or of the routed one with
# PICTURE_DEF=$(FLOW_WORK)/results/final.def PICTURE_DIR=$(FLOW_WORK)/pictures/final PICTURE_WIDTH=420
PICTURE_DEF ?= $(PLACED_DEF)
PICTURE_DIR ?= $(FLOW_WORK)/pictures
PICTURE_WIDTH ?= 700

layout-picture: $(PICTURE_DEF)
	QT_QPA_PLATFORM=offscreen $(CHECK_ENV) PICTURE_DIR=$(PICTURE_DIR) PICTURE_DEF=$(PICTURE_DEF) PICTURE_WIDTH=$(PICTURE_WIDTH) \
		$(VIEWER) -no_splash -exit scripts/layout_picture.tcl

# Show the check failing on a placed design with one SRAM turned to R0
CASE_DEF = $(FLOW_WORK)/case/sram_turned.def

check-floorplan-case: $(PLACED_DEF)
	mkdir -p $(dir $(CASE_DEF))
	awk '!done && / fakeram_256x128 \+ FIXED / { sub(/\) [A-Z]+ ;$$/, ") N ;"); done = 1 } { print }' $< > $(CASE_DEF)
	@if $(CHECK_ENV) FLOORPLAN_DEF=$(CASE_DEF) $(VIEWER) -no_splash -exit scripts/check_floorplan.tcl > $(CASE_DEF).log 2>&1; then \
		echo "check-floorplan-case: FAIL, the turned SRAM was not caught"; exit 1; \
	else \
		grep "check_floorplan: FAIL" $(CASE_DEF).log; \
		echo "check-floorplan-case: PASS, the check refused the turned SRAM"; \
	fi

# Show the check failing on a routed design with its first M7 wire moved into the
# group whose west edge lies 6.144 um east of the die's
WIRE_CASE_DEF = $(FLOW_WORK)/case/m7_wire_moved.def

check-floorplan-wire-case: $(FLOW_WORK)/results/final.def
	mkdir -p $(dir $(WIRE_CASE_DEF))
	awk '!moved && /^ *(\+ ROUTED|NEW) M7 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)/ { sub(/M7 \( [0-9]+ /, "M7 ( 6656 "); moved = 1 } { print }' $< > $(WIRE_CASE_DEF)
	@if $(CHECK_ENV) FLOORPLAN_DEF=$(WIRE_CASE_DEF) $(VIEWER) -no_splash -exit scripts/check_floorplan.tcl > $(WIRE_CASE_DEF).log 2>&1; then \
		echo "check-floorplan-wire-case: FAIL, the moved wire was not caught"; exit 1; \
	else \
		grep "check_floorplan: FAIL" $(WIRE_CASE_DEF).log; \
		echo "check-floorplan-wire-case: PASS, the check refused the moved wire"; \
	fi

# Hand-off views of the final layout, one session of the router for each corner and mode
VIEWS_DIR ?= $(CURDIR)/$(BUILD)/views
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
VIEWS_FILES = $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v .spef $(VIEWS_CORNERS:%=_%.lib) $(VIEWS_MODES:%=_%.sdc))
VIEWS_ENV = DESIGN_NAME=$(TOP) VIEWS_DIR=$(VIEWS_DIR) ODB_FILE=$(FLOW_RESULTS)/6_final.odb \
	SPEF_FILE=$(FLOW_RESULTS)/6_final.spef VIEWS_SCRATCH=$(FLOW_WORK)/objects/views
VIEWS_RUN = $(ROUTER) -threads $(FLOW_THREADS) -exit flow/write_views.tcl

# One session: $(call views_session,LOG NAME,SETTINGS)
define views_session
	@echo "views: $(1) in $(FLOW_LOGS)/7_views_$(1).log"
	@$(VIEWS_ENV) $(2) $(VIEWS_RUN) > $(FLOW_LOGS)/7_views_$(1).log 2>&1 || \
		{ tail -20 $(FLOW_LOGS)/7_views_$(1).log; echo "views: FAIL in $(FLOW_LOGS)/7_views_$(1).log"; exit 1; }
endef

define check_views
	@missing=0; \
	for file in $(VIEWS_FILES); do \
	  if [ -s $$file ]; then \
	    printf 'views: %10d bytes  %s\n' $$(stat -c %s $$file) $$file; \
	  else \
	    echo "views: FAIL $$file is missing or empty"; missing=$$((missing + 1)); \
	  fi; \
	done; \
	test $$missing -eq 0 && echo "views: all $(words $(VIEWS_FILES)) files written" || { echo "views: FAIL $$missing files"; exit 1; }
endef

.PHONY: views views-check

# Write each corner's model from an SDC without the input drive, in a session with
# that corner alone, since a session with several gives every model the slow clock-to-output
views: $(FLOW_RESULTS)/6_final.odb
	@echo "views: from $< into $(VIEWS_DIR)"
	mkdir -p $(VIEWS_DIR) $(FLOW_LOGS)
	rm -f $(VIEWS_FILES)
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/$(TOP).gds
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS_DIR)/$(TOP).spef
	$(call views_session,abstract,VIEWS_STEP=abstract VIEWS_LIBS="$(KIT_LIB_SS)")
	$(call views_session,func,VIEWS_STEP=constraints VIEWS_MODE=func VIEWS_SDC=constraints/$(TOP)_func.sdc VIEWS_LIBS="$(KIT_LIB_SS)")
	$(call views_session,shift,VIEWS_STEP=constraints VIEWS_MODE=shift VIEWS_SDC=constraints/$(TOP)_shift.sdc VIEWS_LIBS="$(KIT_LIB_SS)")
	$(call views_session,ss,VIEWS_STEP=timing VIEWS_CORNER=ss VIEWS_SDC=constraints/$(TOP)_func.sdc VIEWS_LIBS="$(KIT_LIB_SS)")
	$(call views_session,tt,VIEWS_STEP=timing VIEWS_CORNER=tt VIEWS_SDC=constraints/$(TOP)_func.sdc VIEWS_LIBS="$(KIT_LIB_TT)")
	$(call views_session,ff,VIEWS_STEP=timing VIEWS_CORNER=ff VIEWS_SDC=constraints/$(TOP)_func.sdc VIEWS_LIBS="$(KIT_LIB_FF)")
	$(call scan_log,$(FLOW_LOGS)/7_views_*.log)
	$(check_views)

# List the views with their sizes, and fail on one that is missing or empty
views-check:
	$(check_views)
