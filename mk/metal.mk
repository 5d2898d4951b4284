# Release 2.2: the REVISION register as a metal-only fix on the tape-out base

METAL_DIR := $(BUILD)/metal
METAL_SRC := $(METAL_DIR)/src
METAL_PATCHES := $(sort $(wildcard eco/release_2_2/*.patch))
METAL_SRC_DESIGN := $(METAL_SRC)/design.json
METAL_DESIGN := $(METAL_DIR)/design.json
METAL_RTL_FILES := $(RTL_FILES:%=$(METAL_SRC)/%)

.PHONY: metal-source

metal-source: $(METAL_DESIGN) $(GRADE_FUNC_SDC)

# A copy of the release 1.1 copy, with the 2.2 patches applied in name order. The
# patches live in a folder of their own, so the 1.1 copy, from which releases 1.1,
# 2.0 and 2.1 are built, never sees them. Only files whose content changed are
# replaced, so that later steps follow content.
$(METAL_SRC_DESIGN): $(ECO_DESIGN) $(call stamp,metal_source,$(ECO_DESIGN) $(ECO_RTL_FILES) $(wildcard $(ECO_SRC)/tb/*.sv) $(METAL_PATCHES))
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
