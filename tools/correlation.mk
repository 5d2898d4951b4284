# Timing correlation of the router against sign-off

CORR_DIR = $(CURDIR)/$(BUILD)/correlation
CORR_RELEASE ?= $(CURDIR)/$(BUILD)/eco
CORR_SIGNOFF ?= $(CURDIR)/$(BUILD)/signoff/olm_slice_1_1
CORR_RESULTS = $(CORR_RELEASE)/flow/results/asap7/$(TOP)/base
CORR_RUN = $(ROUTER) -no_splash -threads 4 -exit scripts/correlate_timing.tcl

# OpenRCX for CORRELATED_RC=1, in the grade's closure steps and here
export CORRELATED_RC_EXTRACT = $(VIEWER) -no_splash -threads 4 -exit

CORR_ENV = CORR_DB=$(CORR_RESULTS)/6_final.odb CORR_SDC=$(CORR_RESULTS)/6_final.sdc \
	CORR_LIBS_SLOW="$(KIT_LIB_SS)" CORR_LIBS_FAST="$(KIT_LIB_FF)" \
	CORR_RC_TCL=$(KIT_PLATFORM)/setRC.tcl CORR_POST_RC_TCL=$(CURDIR)/flow/layer_rc.tcl \
	CORR_RCX_RULES=$(KIT_PLATFORM)/rcx_patterns.rules \
	CORR_SETUP_REFERENCE=$(CORR_SIGNOFF)/timing/func/SS/sta.tsv \
	CORR_HOLD_REFERENCE=$(CORR_SIGNOFF)/timing/func/FF/sta.tsv \
	TECH_LEF=$(KIT_TECH_LEF) SC_LEF=$(firstword $(KIT_LEF)) \
	ADDITIONAL_LEFS="$(wordlist 2,$(words $(KIT_LEF)),$(KIT_LEF)) $(KIT_MACRO_LEF)" \
	SET_RC_TCL=$(KIT_PLATFORM)/setRC.tcl RCX_RULES=$(KIT_PLATFORM)/rcx_patterns.rules DESIGN_NAME=$(TOP)

# Factors, one a run: NAME:SETTINGS, with ; between settings
CORR_MODES_SETTING = CORR_MODES=func $(CURDIR)/constraints/$(TOP)_func.sdc shift $(CURDIR)/constraints/$(TOP)_shift.sdc
CORR_FUNC_SETTING = CORR_MODES=func $(CURDIR)/constraints/$(TOP)_func.sdc
CORR_FACTORS = \
	"flow:" \
	"signoff_spef:CORR_SPEF_SLOW=$(CORR_SIGNOFF)/parasitics/SS.spef;CORR_SPEF_FAST=$(CORR_SIGNOFF)/parasitics/FF.spef" \
	"cut_resistance:CORR_CUT_RESISTANCE=V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3" \
	"no_derate:CORR_DERATE=off" \
	"no_sram_derate:CORR_SRAM_DERATE=off" \
	"no_crpr:CORR_CRPR=off" \
	"ideal_clocks:CORR_CLOCKS=ideal" \
	"two_modes:$(CORR_MODES_SETTING)" \
	"slow_alone:CORR_CORNERS=slow;$(CORR_FUNC_SETTING)" \
	"fast_alone:CORR_CORNERS=fast;$(CORR_FUNC_SETTING)" \
	"placement_estimate:CORR_ESTIMATE=placement" \
	"global_route_estimate:CORR_ESTIMATE=global_routing" \
	"grade:CORRELATED_RC=1"

.PHONY: correlation correlation-grade correlation-case

# One table for each factor, each from a session of its own
correlation:
	@mkdir -p $(CORR_DIR)
	@for factor in $(CORR_FACTORS); do \
	  name=$${factor%%:*}; settings=$${factor#*:}; \
	  echo "correlation: $$name"; \
	  IFS=';' read -ra pairs <<< "$$settings"; \
	  env $(CORR_ENV) CORR_LABEL=$$name CORR_TABLE=$(CORR_DIR)/$$name.tsv CORR_SPEF_OUT=$(CORR_DIR)/$$name.spef \
	    "$${pairs[@]}" $(CORR_RUN) > $(CORR_DIR)/$$name.log 2>&1 || \
	    { tail -5 $(CORR_DIR)/$$name.log; echo "correlation: FAIL in $(CORR_DIR)/$$name.log"; exit 1; }; \
	  grep -E "^correlate: (setup|hold), |PASS" $(CORR_DIR)/$$name.log; \
	done

# The grade's setting on the release database, held to sign-off. The two timers on
# one SPEF differ by up to 0.11 ps, which the 0.5 ps limit lets pass.
correlation-grade:
	@mkdir -p $(CORR_DIR)
	env $(CORR_ENV) CORRELATED_RC=1 CORR_LABEL=grade CORR_OPTIMISM_LIMIT=0.5 \
	  CORR_TABLE=$(CORR_DIR)/grade.tsv CORR_SPEF_OUT=$(CORR_DIR)/grade.spef $(CORR_RUN) 2>&1 | \
	  tee $(CORR_DIR)/grade.log | grep "^correlate:"; test $${PIPESTATUS[0]} -eq 0

# Show the script failing on a missing SPEF and on an endpoint that the design lacks
correlation-case:
	@mkdir -p $(CORR_DIR)/case
	@grep -v "result_entry\[45\]" $(CORR_SIGNOFF)/timing/func/SS/sta.tsv | \
	  sed 's/g_bank\[2\]\.u_bank\.fifo_fill\[3\]/g_bank[2].u_bank.fifo_fill[9]/' > $(CORR_DIR)/case/renamed.tsv
	@if env $(CORR_ENV) CORR_SPEF_SLOW=$(CORR_DIR)/case/missing.spef CORR_SPEF_FAST=$(CORR_DIR)/case/missing.spef \
	    $(CORR_RUN) > $(CORR_DIR)/case/missing.log 2>&1; then \
	  echo "correlation-case: FAIL, the missing SPEF was not caught"; exit 1; \
	fi
	@grep "correlate: FAIL" $(CORR_DIR)/case/missing.log
	@if env $(CORR_ENV) CORR_SETUP_REFERENCE=$(CORR_DIR)/case/renamed.tsv \
	    $(CORR_RUN) > $(CORR_DIR)/case/renamed.log 2>&1; then \
	  echo "correlation-case: FAIL, the unknown endpoint was not caught"; exit 1; \
	fi
	@grep "correlate: FAIL" $(CORR_DIR)/case/renamed.log
	@echo "correlation-case: PASS, both bad inputs were refused"
