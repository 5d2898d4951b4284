# Layout flow with laypnr

ROUTER := /usr/local/bin/laypnr
VIEWER := openroad
FLOW_THREADS := 8
FLOW_WORK ?= $(CURDIR)/$(BUILD)/flow
FLOW_NETLIST ?= $(CURDIR)/$(BUILD)/synth/$(TOP).v
FLOW_SDC ?= $(CURDIR)/$(BUILD)/synth/$(TOP).sdc
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/$(TOP)/base
FLOW_STAMP ?= flow_
FLOW_SETTINGS ?=
FLOW_EXTRA_SCRIPTS ?=
FLOW_PLACE_SCRIPTS ?=
FLOW_SETTINGS_FILE = $(BUILD)/stamps/$(FLOW_STAMP)settings
FLOW_STAMP_EXTRA = $(FLOW_EXTRA_SCRIPTS) $(if $(FLOW_SETTINGS),$(FLOW_SETTINGS_FILE))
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
PLACE_SCRIPTS := $(strip flow/config.mk flow/scan_stitch.tcl flow/place_checks.tcl flow/write_placed.tcl $(FLOW_PLACE_SCRIPTS))
CTS_SCRIPTS := $(strip flow/config.mk flow/clock_tree.tcl flow/post_cts.tcl $(FLOW_STAMP_EXTRA))
ECO_SCRIPTS := $(strip flow/config.mk flow/eco.tcl $(FUNC_SDC) constraints/$(TOP)_shift.sdc $(FLOW_STAMP_EXTRA))
FINAL_SCRIPTS := $(strip flow/config.mk flow/layer_rc.tcl $(FLOW_STAMP_EXTRA))

# The stock flow, on the router's binary and the restricted kit. The -o files keep it
# from synthesizing again: stages are redone by content stamps here, never by dates.
ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	OPENROAD_EXE=$(ROUTER) NUM_CORES=$(FLOW_THREADS) \
	SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
	KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_MACRO_LEF=$(KIT_MACRO_LEF) \
	KIT_LEF="$(KIT_LEF)" KIT_LIB_SS="$(KIT_LIB_SS)" KIT_LIB_TT="$(KIT_LIB_TT)" KIT_LIB_FF="$(KIT_LIB_FF)" \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_SETTINGS)

# Environment of the checks that run outside the stock flow. The chain checks leave
# out the spare cells, whose names begin with SPARE_PREFIX.
SPARE_PREFIX ?= spare_
CHECK_ENV = SPARE_PREFIX="$(SPARE_PREFIX)" RESULTS_DIR=$(FLOW_RESULTS) LIB_FILES="$(KIT_LIB_SS)" FLOW_LEFS="$(KIT_TECH_LEF) $(KIT_LEF) $(KIT_MACRO_LEF)" \
	SDC_FILE=$(FLOW_SDC) FLOW_CONFIG=$(CURDIR)/flow/config.mk

# Refuse a build folder that stages with other stamps built, since its databases
# would then be newer than this set's stamps and never be redone
FLOW_OWNER = $(FLOW_WORK)/stamps_owner

$(FLOW_OWNER): FORCE
	@mkdir -p $(@D)
	@owner="$(FLOW_STAMP) $(FLOW_EXTRA_SCRIPTS)"; \
	if [ -f $@ ] && [ "$$(cat $@)" != "$$owner" ]; then \
	  echo "flow: FAIL $(FLOW_WORK) was built by the stages '$$(cat $@)', not '$$owner'"; exit 1; \
	fi; \
	echo "$$owner" > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Keep the layout settings of a build folder in a file of its own, so that the stamps follow their values
ifneq ($(FLOW_SETTINGS),)
$(FLOW_SETTINGS_FILE): FORCE
	@mkdir -p $(@D)
	@echo "FLOW_SETTINGS=$(FLOW_SETTINGS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(foreach stage,floorplan place cts eco final,$(BUILD)/stamps/$(FLOW_STAMP)$(stage).sha): $(FLOW_SETTINGS_FILE)
endif

# Fail on the messages that mean a broken stage: an SDC object that matches nothing,
# an unconstrained endpoint or an error. Macros and supplies are checked by
# flow/place_checks.tcl, which stops on a fault.
define scan_log
	@if grep -nE "\[WARNING STA-[0-9]+\].*(not found|does nothing|matches nothing)|[1-9][0-9]* unconstrained endpoint|\[ERROR" $(1); then \
		echo "flow: $(1) reports the faults above"; exit 1; \
	fi
endef

.PHONY: floorplan place cts route eco eco-case final check-floorplan check-floorplan-case check-floorplan-wire-case layout-picture

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_NETLIST) $(FLOW_SDC) $(call stamp,$(FLOW_STAMP)floorplan,$(strip $(FLOW_NETLIST) $(FLOW_SDC) $(KIT_LIB_SS) $(KIT_LEF) $(FLOORPLAN_SCRIPTS) $(if $(FLOW_SETTINGS),$(FLOW_SETTINGS_FILE)))) | $(FLOW_OWNER)
	@echo "flow: floorplan of $(FLOW_NETLIST)"
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call scan_log,$(FLOW_LOGS)/1_*.log $(FLOW_LOGS)/2_*.log)

place: $(PLACED_DEF)

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(call stamp,$(FLOW_STAMP)place,$(strip $(PLACE_SCRIPTS) $(if $(FLOW_SETTINGS),$(FLOW_SETTINGS_FILE)))) | $(FLOW_OWNER)
	@echo "flow: placement"
	$(ORFS) do-place
	$(call scan_log,$(FLOW_LOGS)/3_[1-5]_*.log)

$(PLACED_DEF): $(FLOW_RESULTS)/3_place.odb
	$(CHECK_ENV) $(ROUTER) -threads $(FLOW_THREADS) -exit flow/place_checks.tcl 2>&1 | tee $(FLOW_LOGS)/3_9_place_checks.log; \
		test $${PIPESTATUS[0]} -eq 0
	$(call scan_log,$(FLOW_LOGS)/3_9_place_checks.log)
	ODB_FILE=$< DEF_FILE=$@ VERILOG_FILE=$(PLACED_NETLIST) $(ROUTER) -exit flow/write_placed.tcl > $(FLOW_LOGS)/3_9_write_def.log 2>&1

cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(call stamp,$(FLOW_STAMP)cts,$(CTS_SCRIPTS)) | $(FLOW_OWNER)
	$(ORFS) do-cts
	$(call scan_log,$(FLOW_LOGS)/4_*.log)

route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb | $(FLOW_OWNER)
	$(ORFS) do-route
	$(call scan_log,$(FLOW_LOGS)/5_*.log)

# ECO on the routed database. It repairs with the flow's margins, routes the changed
# nets and saves 5_4_eco.odb, or a copy of 5_route.odb when nothing needs repair.
# ECO_HOLD_MARGIN in ps overrides HOLD_SLACK_MARGIN for this stage alone.
# ECO_FREE_PORTS names ports whose case analysis is lifted while slew and load
# are repaired.
ECO_HOLD_MARGIN ?=
ECO_FREE_PORTS ?=
ECO_SETTINGS := $(BUILD)/stamps/$(FLOW_STAMP)eco.settings
ECO_MODES = func $(CURDIR)/$(FUNC_SDC) shift $(CURDIR)/constraints/$(TOP)_shift.sdc
ECO_RUN = ECO_MODES="$(ECO_MODES)" ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_FREE_PORTS="$(ECO_FREE_PORTS)" \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl

eco: $(FLOW_RESULTS)/5_4_eco.odb

# Keep the settings in a file of their own, so that the stamp follows their values
$(ECO_SETTINGS): FORCE
	@mkdir -p $(@D)
	@echo "ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)" > $@.new
	@$(if $(ECO_FREE_PORTS),echo "ECO_FREE_PORTS=$(ECO_FREE_PORTS)" >> $@.new)
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/stamps/$(FLOW_STAMP)eco.sha: $(ECO_SETTINGS)

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_RESULTS)/5_route.odb $(call stamp,$(FLOW_STAMP)eco,$(ECO_SCRIPTS) $(ECO_SETTINGS)) | $(FLOW_OWNER)
	@echo "flow: ECO on the routed database"
	rm -f $@
	ECO_INPUT=$< ECO_OUTPUT=$@ $(ECO_RUN) RUN_LOG_NAME_STEM=5_4_eco
	$(call scan_log,$(FLOW_LOGS)/5_4_eco.log)
	touch $@

# Show the ECO failing on a routed design with M3 blocked over some of its wires
ECO_CASE_DIR = $(FLOW_WORK)/case/eco_blockage

eco-case: $(FLOW_RESULTS)/5_route.odb
	mkdir -p $(ECO_CASE_DIR)
	rm -f $(ECO_CASE_DIR)/output.odb
	ROUTED_ODB=$< CASE_ODB=$(ECO_CASE_DIR)/input.odb $(ROUTER) -exit tests/cases/eco_blockage.tcl > $(ECO_CASE_DIR)/input.log 2>&1 || \
		{ tail -20 $(ECO_CASE_DIR)/input.log; echo "eco-case: FAIL, no case input"; exit 1; }
	@grep "eco_blockage:" $(ECO_CASE_DIR)/input.log
	@if ECO_INPUT=$(ECO_CASE_DIR)/input.odb ECO_OUTPUT=$(ECO_CASE_DIR)/output.odb $(ECO_RUN) \
		RUN_LOG_NAME_STEM=5_4_eco_case > $(ECO_CASE_DIR)/eco.log 2>&1; then \
		echo "eco-case: FAIL, the blocked wires were not caught"; exit 1; \
	elif grep -q "^eco: .*DRC violations [1-9]" $(ECO_CASE_DIR)/eco.log && test ! -e $(ECO_CASE_DIR)/output.odb; then \
		sed -n '/^eco: summary/,$$p' $(ECO_CASE_DIR)/eco.log | grep "^eco:"; \
		echo "eco-case: PASS, the ECO refused the blocked wires"; \
	else \
		tail -20 $(ECO_CASE_DIR)/eco.log; echo "eco-case: FAIL, the ECO stopped before its checks"; exit 1; \
	fi

final: $(FLOW_RESULTS)/6_final.odb

# The stock final stage begins with density fill, which only copies 5_route.odb while
# USE_FILL is off. Put the ECO's database in its place and run the rest.
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_4_eco.odb $(call stamp,$(FLOW_STAMP)final,$(FINAL_SCRIPTS)) | $(FLOW_OWNER)
	@fill="$$($(ORFS) print-USE_FILL)" || exit 1; \
	case "$$fill" in *"USE_FILL: 0"*) ;; *) echo "flow: the final stage skips density fill, but $$fill"; exit 1 ;; esac
	cp $< $(FLOW_RESULTS)/6_1_fill.odb
	$(ORFS) do-6_1_fill.sdc do-6_final.sdc do-6_report elapsed do-gds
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

# Hand-off views of the final layout, one session for each view, corner and mode
VIEWS_DIR ?= $(CURDIR)/$(BUILD)/views
VIEWS_CORNERS := ss tt ff
VIEWS_MODES := func shift
VIEWS_NETLISTS := timing lvs
VIEWS_FILES = $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef $(VIEWS_NETLISTS:%=_%.v) $(VIEWS_CORNERS:%=_%.spef) \
	$(VIEWS_CORNERS:%=_%.lib) $(VIEWS_MODES:%=_%.sdc) _cells.txt)
VIEWS_ENV = DESIGN_NAME=$(TOP) VIEWS_DIR=$(VIEWS_DIR) ODB_FILE=$(FLOW_RESULTS)/6_final.odb \
	VIEWS_SCRATCH=$(FLOW_WORK)/objects/views SPEF_FILE= VIEWS_LIBS=
VIEWS_RUN = $(ROUTER) -threads $(FLOW_THREADS) -exit flow/write_views.tcl

# Extract with OpenRCX in OpenROAD from the final DEF, as sign-off does, because the
# router's own extractor reads more capacitance from the same DEF and rules
VIEWS_EXTRACT = $(VIEWER) -no_splash -threads $(FLOW_THREADS) -exit flow/extract_views.tcl
VIEWS_EXTRACT_ENV = VIEWS_LEFS="$(KIT_TECH_LEF) $(KIT_LEF) $(KIT_MACRO_LEF)" VIEWS_DEF=$(FINAL_DEF) \
	VIEWS_RC_TCL=$(KIT_PLATFORM)/setRC.tcl VIEWS_RCX_RULES=$(KIT_PLATFORM)/rcx_patterns.rules

# One session: $(call views_session,LOG NAME,SETTINGS[,COMMAND])
define views_session
	@echo "views: $(1) in $(FLOW_LOGS)/7_views_$(1).log"
	@$(VIEWS_ENV) $(2) $(or $(3),$(VIEWS_RUN)) > $(FLOW_LOGS)/7_views_$(1).log 2>&1 || \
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

.PHONY: views views-check views-readback views-readback-case check-lef check-lef-case

# Write each corner's model from an SDC without the input drive, in a session with
# that corner alone, since a session with several gives every model the slow clock-to-output.
# The platform has no layout of fakeram_256x128, so the GDS holds the eight SRAMs as
# instances of an empty cell of that name, for the chip's merge to fill.
views: $(FLOW_RESULTS)/6_final.odb $(FLOW_WORK)/results/final.def
	@echo "views: from $< into $(VIEWS_DIR)"
	mkdir -p $(VIEWS_DIR) $(FLOW_LOGS)
	rm -f $(VIEWS_DIR)/$(TOP)*
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/$(TOP).gds
	$(call views_session,abstract,VIEWS_STEP=abstract)
	$(CHECK_LEF) $(VIEWS_DIR)/$(TOP).lef
	$(call views_session,spef_ss,VIEWS_CORNER=ss $(VIEWS_EXTRACT_ENV),$(VIEWS_EXTRACT))
	$(call views_session,spef_tt,VIEWS_CORNER=tt $(VIEWS_EXTRACT_ENV),$(VIEWS_EXTRACT))
	$(call views_session,spef_ff,VIEWS_CORNER=ff $(VIEWS_EXTRACT_ENV),$(VIEWS_EXTRACT))
	$(call views_session,func,VIEWS_STEP=constraints VIEWS_MODE=func VIEWS_SDC=$(FUNC_SDC) VIEWS_LIBS="$(KIT_LIB_SS)" SPEF_FILE=$(VIEWS_DIR)/$(TOP)_ss.spef)
	$(call views_session,shift,VIEWS_STEP=constraints VIEWS_MODE=shift VIEWS_SDC=constraints/$(TOP)_shift.sdc VIEWS_LIBS="$(KIT_LIB_SS)" SPEF_FILE=$(VIEWS_DIR)/$(TOP)_ss.spef)
	$(call views_session,ss,VIEWS_STEP=timing VIEWS_CORNER=ss VIEWS_SDC=$(FUNC_SDC) VIEWS_LIBS="$(KIT_LIB_SS)" SPEF_FILE=$(VIEWS_DIR)/$(TOP)_ss.spef)
	$(call views_session,tt,VIEWS_STEP=timing VIEWS_CORNER=tt VIEWS_SDC=$(FUNC_SDC) VIEWS_LIBS="$(KIT_LIB_TT)" SPEF_FILE=$(VIEWS_DIR)/$(TOP)_tt.spef)
	$(call views_session,ff,VIEWS_STEP=timing VIEWS_CORNER=ff VIEWS_SDC=$(FUNC_SDC) VIEWS_LIBS="$(KIT_LIB_FF)" SPEF_FILE=$(VIEWS_DIR)/$(TOP)_ff.spef)
	@echo "views: cell report of $(TOP)_lvs.v and the final DEF in $(VIEWS_DIR)/$(TOP)_cells.txt"
	@$(CELL_REPORT) --def $(FINAL_DEF) --output $(VIEWS_DIR)/$(TOP)_cells.txt $(VIEWS_DIR)/$(TOP)_lvs.v > $(FLOW_LOGS)/7_views_cells.log 2>&1; \
		status=$$?; grep -E "^(logic cells|fill, decap and tap|banned cells|SLVT share|FAIL)" $(FLOW_LOGS)/7_views_cells.log; test $$status -eq 0
	$(call scan_log,$(FLOW_LOGS)/7_views_*.log)
	$(check_views)
	$(call views_readback,$(VIEWS_DIR),$(READBACK_LOGS))

# List the views with their sizes, and fail on one that is missing or empty
views-check:
	$(check_views)

# M7 groups of the abstract
CHECK_LEF = python3 scripts/check_lef.py --tech $(KIT_TECH_LEF) --floorplan flow/floorplan.tcl
LEF_CASE_LOG = $(FLOW_WORK)/case/full_m7_cover.log

check-lef:
	$(CHECK_LEF) $(VIEWS_DIR)/$(TOP).lef

# Show the check failing on an abstract with one M7 obstruction over the whole block
check-lef-case:
	@mkdir -p $(dir $(LEF_CASE_LOG))
	@$(CHECK_LEF) tests/cases/full_m7_cover.lef > $(LEF_CASE_LOG) 2>&1; status=$$?; \
	cat $(LEF_CASE_LOG); \
	if [ $$status -ne 0 ] && grep -q "lie in a reserved group" $(LEF_CASE_LOG) && grep -q "under a third" $(LEF_CASE_LOG); then \
	  echo "check-lef-case: PASS, the check refused the full M7 cover"; \
	else \
	  echo "check-lef-case: FAIL, the full M7 cover was not refused for the groups"; exit 1; \
	fi

# Read every view back in a fresh session of its own, as the chip's integration would:
# the abstract with each Liberty as a placed macro, both netlists on the restricted kit,
# each SPEF on the timing netlist and each SDC on it, the GDS in KLayout and the cell report
READBACK_ENV = DESIGN_NAME=$(TOP) READBACK_TECH_LEF=$(KIT_TECH_LEF) READBACK_CELL_LEFS="$(KIT_LEF) $(KIT_MACRO_LEF)"
READBACK_RUN = $(ROUTER) -threads $(FLOW_THREADS) -exit scripts/readback_views.tcl
READBACK_LOGS ?= $(FLOW_WORK)/readback

# One session: $(call readback_session,LOGS,NAME,COMMAND). A warning once the script reads
# the view fails it, as does a FAIL line or an exit status other than 0. Fill, decap and tap
# cells have no Liberty, so ORD-2011 is let pass, and the script checks that no other cell lacks it.
define readback_session
	@$(3) > $(1)/$(2).log 2>&1; status=$$?; \
	grep -h '^readback:' $(1)/$(2).log | grep -v '^readback: reading'; \
	warnings="$$(awk '/^readback: reading/ { on = 1 } on && /WARNING|Warning:/ && !/ORD-2011/' $(1)/$(2).log | head -5)"; \
	if [ -n "$$warnings" ]; then echo "$$warnings"; fi; \
	if [ $$status -ne 0 ] || [ -n "$$warnings" ] || grep -q '^readback: FAIL' $(1)/$(2).log; then \
	  echo "views-readback: $(2) FAIL, see $(1)/$(2).log"; echo $(2) >> $(1)/failed; \
	fi
endef

# Every session on the views in a folder: $(call views_readback,VIEWS,LOGS)
define views_readback
	@rm -rf $(2) && mkdir -p $(2)/scratch && touch $(2)/failed
	@echo "views-readback: $(1), logs in $(2)"
	$(call readback_session,$(2),gds,python3 scripts/readback_gds.py $(1)/$(TOP).gds --top $(TOP) --lef $(1)/$(TOP).lef --empty 'fakeram_.*')
	$(call readback_session,$(2),abstract_ss,$(READBACK_ENV) READBACK_STEP=abstract READBACK_LEF=$(1)/$(TOP).lef READBACK_LIB=$(1)/$(TOP)_ss.lib READBACK_SCRATCH=$(2)/scratch $(READBACK_RUN))
	$(call readback_session,$(2),abstract_tt,$(READBACK_ENV) READBACK_STEP=abstract READBACK_LEF=$(1)/$(TOP).lef READBACK_LIB=$(1)/$(TOP)_tt.lib READBACK_SCRATCH=$(2)/scratch $(READBACK_RUN))
	$(call readback_session,$(2),abstract_ff,$(READBACK_ENV) READBACK_STEP=abstract READBACK_LEF=$(1)/$(TOP).lef READBACK_LIB=$(1)/$(TOP)_ff.lib READBACK_SCRATCH=$(2)/scratch $(READBACK_RUN))
	$(call readback_session,$(2),netlist_timing,$(READBACK_ENV) READBACK_STEP=netlist READBACK_NETLIST=$(1)/$(TOP)_timing.v READBACK_PHYSICAL=without READBACK_LIBS="$(KIT_LIB_SS)" $(READBACK_RUN))
	$(call readback_session,$(2),netlist_lvs,$(READBACK_ENV) READBACK_STEP=netlist READBACK_NETLIST=$(1)/$(TOP)_lvs.v READBACK_PHYSICAL=with READBACK_LIBS="$(KIT_LIB_SS)" $(READBACK_RUN))
	$(call readback_session,$(2),spef_ss,$(READBACK_ENV) READBACK_STEP=parasitics READBACK_NETLIST=$(1)/$(TOP)_timing.v READBACK_SPEF=$(1)/$(TOP)_ss.spef READBACK_LIBS="$(KIT_LIB_SS)" $(READBACK_RUN))
	$(call readback_session,$(2),spef_tt,$(READBACK_ENV) READBACK_STEP=parasitics READBACK_NETLIST=$(1)/$(TOP)_timing.v READBACK_SPEF=$(1)/$(TOP)_tt.spef READBACK_LIBS="$(KIT_LIB_TT)" $(READBACK_RUN))
	$(call readback_session,$(2),spef_ff,$(READBACK_ENV) READBACK_STEP=parasitics READBACK_NETLIST=$(1)/$(TOP)_timing.v READBACK_SPEF=$(1)/$(TOP)_ff.spef READBACK_LIBS="$(KIT_LIB_FF)" $(READBACK_RUN))
	$(call readback_session,$(2),sdc_func,$(READBACK_ENV) READBACK_STEP=constraints READBACK_NETLIST=$(1)/$(TOP)_timing.v READBACK_SDC=$(1)/$(TOP)_func.sdc READBACK_LIBS="$(KIT_LIB_SS)" $(READBACK_RUN))
	$(call readback_session,$(2),sdc_shift,$(READBACK_ENV) READBACK_STEP=constraints READBACK_NETLIST=$(1)/$(TOP)_timing.v READBACK_SDC=$(1)/$(TOP)_shift.sdc READBACK_LIBS="$(KIT_LIB_SS)" $(READBACK_RUN))
	$(call readback_session,$(2),cells,test -s $(1)/$(TOP)_cells.txt && sed -n 's/^\(banned cells\|SLVT share\)/readback: $(TOP)_cells.txt &/p' $(1)/$(TOP)_cells.txt && tail -1 $(1)/$(TOP)_cells.txt | grep -qx PASS)
	@if [ -s $(2)/failed ]; then \
	  echo "views-readback: FAIL $$(wc -l < $(2)/failed) of 13 sessions: $$(tr '\n' ' ' < $(2)/failed)"; exit 1; \
	fi; \
	echo "views-readback: all 13 sessions passed"
endef

views-readback:
	$(call views_readback,$(VIEWS_DIR),$(READBACK_LOGS))

# Show the read-back failing on a copy of the views whose SS parasitics are cut in half
READBACK_CASE_DIR = $(FLOW_WORK)/case/views_truncated

views-readback-case:
	@rm -rf $(READBACK_CASE_DIR) && mkdir -p $(READBACK_CASE_DIR)
	@for file in $(VIEWS_FILES); do ln -s $$file $(READBACK_CASE_DIR)/; done
	rm $(READBACK_CASE_DIR)/$(TOP)_ss.spef
	head -c $$(( $$(stat -c %s $(VIEWS_DIR)/$(TOP)_ss.spef) / 2 )) $(VIEWS_DIR)/$(TOP)_ss.spef > $(READBACK_CASE_DIR)/$(TOP)_ss.spef
	@if ( $(MAKE) --no-print-directory views-readback VIEWS_DIR=$(READBACK_CASE_DIR) READBACK_LOGS=$(READBACK_CASE_DIR)_logs \
	    > $(READBACK_CASE_DIR).log 2>&1 ); then \
	  cat $(READBACK_CASE_DIR).log; echo "views-readback-case: FAIL, the truncated SPEF was not caught"; exit 1; \
	fi
	@grep 'FAIL' $(READBACK_CASE_DIR).log
	@if grep -q '^views-readback: FAIL 1 of 13 sessions: spef_ss $$' $(READBACK_CASE_DIR).log; then \
	  echo "views-readback-case: PASS, the read-back refused the truncated SPEF and passed the rest"; \
	else \
	  echo "views-readback-case: FAIL, the read-back did not refuse exactly the truncated SPEF"; exit 1; \
	fi
