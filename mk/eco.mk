# Release 1.1: the BANK_STATUS change, applied to a copy of the sources

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_DESIGN := $(ECO_SRC)/design.json

.PHONY: eco-source

eco-source: $(ECO_DESIGN)

# Copy the sources, apply the patches in name order, and point the copy's
# design file at the patched files. rtl/ and tb/ are never written. Only files
# whose content changed are replaced, so that later steps follow content, and the
# step runs again, at no cost, until the design file itself changes.
$(ECO_DESIGN): $(call stamp,eco_source,design.json $(wildcard rtl/*.sv tb/*.sv) $(ECO_PATCHES))
	@echo "eco: applying $(ECO_PATCHES) to a copy in $(ECO_SRC)"
	rm -rf $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC).new/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC).new -p1 --no-backup-if-mismatch --forward --batch < $$patch || exit 1; \
	done
	sed -i 's#"\(rtl\|tb\)/#"$(ECO_SRC)/\1/#g' $(ECO_SRC).new/design.json
	rsync -rc --delete $(ECO_SRC).new/ $(ECO_SRC)/
	rm -rf $(ECO_SRC).new

# Endpoints of the changed modules are proved equal or changed, one by one
ECO_MODULE_PREFIXES := u_config.
ECO_PATCH := $(ECO_DIR)/patch/cones.tcl
ECO_ESTIMATE := $(ECO_DIR)/patch/estimate.txt

.PHONY: eco-patch

eco-patch: $(ECO_PATCH)

# Compare the routed 1.0 netlist with the patched one, and write the cells, endpoints
# and sweep of the layout patch with the estimate of its size. The layout's variables
# are set in a later include, hence the second expansion.
.SECONDEXPANSION:
$(ECO_PATCH): $$(FINAL_NETLIST) $(BUILD)/eco/synth/$(TOP).v $(call stamp,eco_patch,scripts/eco_cones.py scripts/liberty_text.py mk/eco.mk)
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --liberty $(KIT_LIB_SS) --before $(FINAL_NETLIST) \
		--after $(BUILD)/eco/synth/$(TOP).v --exact $(ECO_MODULE_PREFIXES) --tcl $@ --report $(ECO_ESTIMATE)

# Release 1.1 views against 1.0's, or another pair of views: no pin may change, and
# the Liberty arcs that moved most at SS are listed
.PHONY: compare-views

COMPARE_BEFORE ?= $(BUILD)/views
COMPARE_AFTER ?= $(ECO_DIR)/views

COMPARE_CORNERS ?= ss
COMPARE_OPTIONS ?=
COMPARE_REPORT ?=

# Each corner's Liberty view in turn, every corner run even after one fails, each
# kept in COMPARE_REPORT when that names a folder
compare-views:
	@$(if $(COMPARE_REPORT),mkdir -p $(COMPARE_REPORT);) failed=0; for corner in $(COMPARE_CORNERS); do \
	  echo "compare-views: $$corner"; \
	  python3 scripts/compare_views.py --lef $(COMPARE_BEFORE)/$(TOP).lef $(COMPARE_AFTER)/$(TOP).lef \
	    --lib $(COMPARE_BEFORE)/$(TOP)_$$corner.lib $(COMPARE_AFTER)/$(TOP)_$$corner.lib $(COMPARE_OPTIONS) \
	    $(if $(COMPARE_REPORT),> $(COMPARE_REPORT)/$$corner.txt; status=$$?; cat $(COMPARE_REPORT)/$$corner.txt; test $$status -eq 0) \
	    || failed=1; \
	done; test $$failed -eq 0

# The comparison with the whole abstract and the port groups, seen failing on faulty
# copies of an abstract and a Liberty view: make compare-views-case, or on the 3.0
# views with make respin-compare-views-case
VIEWS_CASE_LEF ?= tests/cases/small_abstract.lef
VIEWS_CASE_LIB ?= tests/cases/small_view.lib
VIEWS_CASE_DIR ?= $(BUILD)/test/view_faults

.PHONY: compare-views-case

compare-views-case:
	python3 tests/cases/view_faults.py $(VIEWS_CASE_LEF) $(VIEWS_CASE_LIB) $(VIEWS_CASE_DIR) -- $(RESPIN_COMPARE_OPTIONS)

# Picture of the release 1.1 layout with the cells of the functional patch marked
.PHONY: eco-picture

eco-picture:
	QT_QPA_PLATFORM=offscreen $(CHECK_ENV) PICTURE_DEF=$(ECO_FLOW_WORK)/results/final.def PICTURE_DIR=$(ECO_DIR)/pictures \
		$(VIEWER) -no_splash -exit scripts/eco_picture.tcl
