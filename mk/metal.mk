# Release 2.2: the REVISION register as a metal-only fix on the tape-out base

METAL_DIR := $(BUILD)/metal
METAL_SRC := $(METAL_DIR)/src
METAL_PATCHES := $(sort $(wildcard eco/release_2_2/*.patch))
METAL_SRC_DESIGN := $(METAL_SRC)/design.json
METAL_DESIGN := $(METAL_DIR)/design.json
METAL_RTL_FILES := $(RTL_FILES:%=$(METAL_SRC)/%)
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_NETLIST := $(METAL_SYNTH_DIR)/$(TOP).v

.PHONY: metal-source

metal-source: $(METAL_DESIGN) $(GRADE_FUNC_SDC)

# A copy of the release 1.1 copy, with the 2.2 patches applied in name order. The
# patches live in a folder of their own, so the 1.1 copy, from which releases 1.1,
# 2.0 and 2.1 are built, never sees them. Only files whose content changed are
# replaced, so that later steps follow content.
$(METAL_SRC_DESIGN): $(ECO_DESIGN) $(call stamp,metal_source,$(ECO_DESIGN) $(RTL_FILES:%=$(ECO_SRC)/%) $(wildcard $(ECO_SRC)/tb/*.sv) $(METAL_PATCHES))
	@echo "metal: applying $(METAL_PATCHES) to a copy of $(ECO_SRC) in $(METAL_SRC)"
	@test -n "$(METAL_PATCHES)" || { echo "metal: FAIL no patch in eco/release_2_2"; exit 1; }
	rm -rf $(METAL_SRC).new
	mkdir -p $(METAL_SRC).new $(METAL_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/design.json $(METAL_SRC).new/
	for patch in $(METAL_PATCHES); do \
	  patch -d $(METAL_SRC).new -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	sed -i 's#"$(ECO_SRC)/#"$(METAL_SRC)/#g' $(METAL_SRC).new/design.json
	@if grep -q '"$(ECO_SRC)/' $(METAL_SRC).new/design.json; then echo "metal: FAIL the copy's design file names the 1.1 copy"; exit 1; fi
	rsync -rc --delete $(METAL_SRC).new/ $(METAL_SRC)/
	rm -rf $(METAL_SRC).new

# The grade's period: the design file written from the copy's with the period alone changed
$(METAL_DESIGN): $(METAL_SRC_DESIGN) mk/metal.mk
	@mkdir -p $(@D)
	python3 scripts/set_period.py --kind design --period $(GRADE_PERIOD_NS) $< $@

# Gate list of the fix on the 2.1 final netlist: the endpoints that the 2.2
# synthesis changes, the layers of every tapped net in the 2.1 DEF, and the
# edited netlist against the reference by simulation and by the solver
METAL_GATES := eco/release_2_2/gates.txt
METAL_GATES_DIR := $(METAL_DIR)/gates
METAL_EDITED := $(METAL_GATES_DIR)/$(TOP)_edited.v
METAL_GATES_TCL := $(METAL_GATES_DIR)/gates.tcl
METAL_GATES_REPORT := $(METAL_GATES_DIR)/gates.txt
METAL_BASE_NETLIST := $(BUILD)/spare/flow/results/asap7/$(TOP)/base/6_final.v
METAL_BASE_DEF := $(BUILD)/spare/flow/results/final.def

.PHONY: metal-gates

# The tape-out base is brought up to date first
metal-gates: spare-final metal-source
	$(MAKE) --no-print-directory $(METAL_GATES_TCL)

$(METAL_GATES_TCL): $(METAL_NETLIST) $(call stamp,metal_gates,$(METAL_GATES) scripts/metal_gates.py scripts/eco_cones.py $(METAL_BASE_NETLIST) $(METAL_BASE_DEF))
	@mkdir -p $(@D)
	set -o pipefail; python3 scripts/metal_gates.py --liberty $(KIT_LIB_SS) --before $(METAL_BASE_NETLIST) \
		--after $(METAL_NETLIST) --def $(METAL_BASE_DEF) --gates $(METAL_GATES) \
		--netlist $(METAL_EDITED) --tcl $@ --report $(METAL_GATES_REPORT) 2>&1 | tee $(METAL_GATES_DIR)/gates.log

# Prove the edited netlist equal to the 2.2 synthesis, scan held off, before any
# layout step: the fix's first stage reads the proof's record
METAL_PROOF := $(METAL_GATES_DIR)/equivalence.txt

.PHONY: metal-equivalence metal-gates-case

metal-equivalence: metal-gates
	$(MAKE) --no-print-directory $(METAL_PROOF)

$(METAL_PROOF): $(METAL_GATES_TCL)
	set -o pipefail; $(MAKE) --no-print-directory equivalence NETLIST=$(METAL_EDITED) RTL_FILES=$(METAL_NETLIST) \
		EQ_HINTS=$(METAL_SYNTH_DIR)/stages 2>&1 | tail -3 > $@.new
	grep -q "exit 0 (only 0 is a pass)" $@.new
	mv $@.new $@

# Show the gate list refused without the gate that sets reply bit 1, and with a
# tap on net2714, whose wiring reaches M6
METAL_GATES_CASE_DIR = $(METAL_GATES_DIR)/case

define metal_gates_case
	@mkdir -p $(METAL_GATES_CASE_DIR)
	@$(2) $(METAL_GATES) > $(METAL_GATES_CASE_DIR)/$(1).txt
	@if python3 scripts/metal_gates.py --liberty $(KIT_LIB_SS) --before $(METAL_BASE_NETLIST) --after $(METAL_NETLIST) \
	    --def $(METAL_BASE_DEF) --gates $(METAL_GATES_CASE_DIR)/$(1).txt --netlist $(METAL_GATES_CASE_DIR)/$(1).v \
	    --tcl $(METAL_GATES_CASE_DIR)/$(1).tcl --report $(METAL_GATES_CASE_DIR)/$(1).report > $(METAL_GATES_CASE_DIR)/$(1).log 2>&1; then \
	  echo "metal-gates-case: FAIL, $(3) was not refused"; exit 1; \
	elif grep -E "$(4)" $(METAL_GATES_CASE_DIR)/$(1).log; then \
	  echo "metal-gates-case: PASS, the list was refused $(3)"; \
	else \
	  tail -5 $(METAL_GATES_CASE_DIR)/$(1).log; echo "metal-gates-case: FAIL, the list stopped for another reason"; exit 1; \
	fi
endef

metal-gates-case: metal-gates
	$(call metal_gates_case,no_bit1,grep -v 'rev_data1\|reply_data1',without the gate of bit 1,FAIL 1 endpoints .*differ|differs .*reply_word_q\\\[1\\\])
	$(call metal_gates_case,m6_tap,sed 's/A=_34345_ B=rev_read_low/A=net2714 B=rev_read_low/',with a tap on net2714,FAIL 1 tapped nets reach M6.*net2714)

# Slack of the changed endpoints and of the paths through each wired spare,
# release 2.1 against 2.2, setup at SS and hold at FF, from each layout's views
METAL_TIMING_DIR = $(METAL_DIR)/checks/timing
METAL_TIMING_BEFORE ?= $(BUILD)/spare/views
METAL_TIMING_AFTER ?= $(METAL_DIR)/views
metal_timing = TIMING_LIBS="$(4)" TIMING_NETLIST=$(1)/$(TOP)_timing.v TIMING_SPEF=$(1)/$(TOP)_$(3).spef \
	TIMING_SDC=$(1)/$(TOP)_func.sdc TIMING_KIND=$(5) TIMING_ENDPOINTS=$(METAL_TIMING_DIR)/endpoints.txt \
	TIMING_SPARES=$(METAL_TIMING_DIR)/$(2).txt sta -no_splash -exit scripts/metal_timing.tcl \
	> $(METAL_TIMING_DIR)/$(6).log 2>&1 || { tail -5 $(METAL_TIMING_DIR)/$(6).log; exit 1; }

.PHONY: metal-timing

metal-timing:
	@mkdir -p $(METAL_TIMING_DIR)
	sed -n 's/^changed \(\S*\) \(\S*\)$$/\1\/\2/p' $(METAL_GATES_REPORT) > $(METAL_TIMING_DIR)/endpoints.txt
	test -s $(METAL_TIMING_DIR)/endpoints.txt
	awk '!/^#/ { print $$3 }' $(METAL_RESULTS)/used_spares.txt > $(METAL_TIMING_DIR)/spares.txt
	: > $(METAL_TIMING_DIR)/none.txt
	$(call metal_timing,$(METAL_TIMING_BEFORE),none,ss,$(KIT_LIB_SS),slack_max,before_ss)
	$(call metal_timing,$(METAL_TIMING_AFTER),spares,ss,$(KIT_LIB_SS),slack_max,after_ss)
	$(call metal_timing,$(METAL_TIMING_BEFORE),none,ff,$(KIT_LIB_FF),slack_min,before_ff)
	$(call metal_timing,$(METAL_TIMING_AFTER),spares,ff,$(KIT_LIB_FF),slack_min,after_ff)
	python3 scripts/metal_timing_table.py --before-setup $(METAL_TIMING_DIR)/before_ss.log \
		--after-setup $(METAL_TIMING_DIR)/after_ss.log --before-hold $(METAL_TIMING_DIR)/before_ff.log \
		--after-hold $(METAL_TIMING_DIR)/after_ff.log --output $(METAL_TIMING_DIR)/table.txt

# Settings of a step on the release 2.2 layout: the 2.1 layout's, in the folders of 2.2
METAL_LAYOUT = $(SPARE_LAYOUT) FLOW_WORK=$(METAL_FLOW_WORK) FLOW_STAMP=metal_flow_ \
	CHECK_DIR=$(METAL_DIR)/checks VIEWS_DIR=$(CURDIR)/$(METAL_DIR)/views

.PHONY: metal-views

metal-views: metal-final
	$(MAKE) --no-print-directory views $(METAL_LAYOUT) -o $(METAL_RESULTS)/6_final.odb

# The used-spare list joins the hand-off views and is read back
.PHONY: metal-used-view

metal-used-view:
	cp $(METAL_RESULTS)/used_spares.txt $(VIEWS_DIR)/$(TOP)_used_spares.txt
	@listed=$$(grep -vc '^#' $(VIEWS_DIR)/$(TOP)_used_spares.txt); \
	gates=$$(grep -c '^gate ' $(METAL_GATES)); \
	if [ "$$listed" -eq "$$gates" ] && [ "$$gates" -gt 0 ]; then \
	  echo "metal-used-view: $(VIEWS_DIR)/$(TOP)_used_spares.txt written and read back, $$listed spares for $$gates gates"; \
	else \
	  echo "metal-used-view: FAIL $$listed spares listed for $$gates gates"; exit 1; \
	fi

# DRC on further draws of windows of the 2.2 final layout, each seed with its own
# output folder, four at a time, until every window with changed wiring is drawn:
# make metal-drc-draws METAL_DRC_SEEDS="2 3 4 5"
METAL_DRC_SEEDS ?= 2 3 4 5
METAL_DRC_OUT = $(BUILD)/signoff/$(TOP)_2_2_drc

.PHONY: metal-drc-draws metal-drc-windows

metal-drc-draws:
	@mkdir -p $(dir $(METAL_DRC_OUT))
	@printf '%s\n' $(METAL_DRC_SEEDS) | xargs -P 4 -I SEED sh -c \
	  'signoff run $(SIGNOFF_METAL_CONFIG) --only drc --seed SEED --out $(METAL_DRC_OUT)_SEED -j 2 > $(METAL_DRC_OUT)_SEED.log 2>&1; \
	   echo "metal-drc-draws: seed SEED: $$(grep -E "^(PASS|FAIL) +drc" $(METAL_DRC_OUT)_SEED.log || echo "no drc line")"'
	@failed=0; for seed in $(METAL_DRC_SEEDS); do \
	  grep -qE "^PASS +drc" $(METAL_DRC_OUT)_$$seed.log || failed=$$((failed + 1)); \
	done; \
	echo "metal-drc-draws: $$failed of $(words $(METAL_DRC_SEEDS)) draws failed or did not run"; test $$failed -eq 0

# Windows that the release run and the further draws covered, those with changed
# wiring among them, and those never drawn
METAL_DRC_RUNS ?= $(BUILD)/signoff/$(TOP)_2_2 $(foreach seed,$(METAL_DRC_SEEDS),$(METAL_DRC_OUT)_$(seed))

metal-drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --die 147.96 206.28 --names --map --def $(METAL_FLOW_WORK)/results/final.def \
	  --changed $(METAL_RESULTS)/changed_nets.txt $(METAL_DRC_RUNS)

# Pictures of the release 2.2 layout with the used spares and the changed nets marked
.PHONY: metal-picture

metal-picture:
	QT_QPA_PLATFORM=offscreen $(CHECK_ENV) PICTURE_DEF=$(METAL_FLOW_WORK)/results/final.def PICTURE_DIR=$(METAL_DIR)/pictures \
		MARK_USED=$(METAL_RESULTS)/used_spares.txt MARK_NETS=$(METAL_RESULTS)/changed_nets.txt MARK_AREA="5 85 105 125" \
		$(VIEWER) -no_splash -exit scripts/metal_picture.tcl
