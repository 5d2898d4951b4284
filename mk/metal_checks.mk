# Release 2.2 checks

METAL_CHECK_DIR ?= $(BUILD)/metal/checks
SPARE_USED_DEF ?= $(BUILD)/metal/flow/results/final.def
SPARE_USED_LIST ?= $(BUILD)/metal/flow/results/asap7/$(TOP)/base/used_spares.txt

.PHONY: spare-used-report spare-used-report-case mask-list mask-list-case

# The spare report on the 2.2 DEF with the list of spares that the fix wired in,
# in a check folder of its own so that it never replaces another release's report
spare-used-report:
	@test -s $(SPARE_USED_DEF) && test -s $(SPARE_USED_LIST) || \
	  { echo "$@: FAIL no $(SPARE_USED_DEF) or $(SPARE_USED_LIST), so the 2.2 layout is not built"; exit 1; }
	@$(MAKE) --no-print-directory spare-report SPARE_DEF=$(SPARE_USED_DEF) SPARE_USED=$(SPARE_USED_LIST) CHECK_DIR=$(METAL_CHECK_DIR)
	@sed -n '/^spares used and left by kind/,/^spares used and left by group/p' $(METAL_CHECK_DIR)/spares/report.txt | sed '$$d'
	@sed -n '/^reach left by kind/,/^  OAI22/p' $(METAL_CHECK_DIR)/spares/report.txt

# Case: a used NOR input moved back from its functional net onto its group's tie net
spare-used-report-case: SPARE_DEF = $(SPARE_USED_DEF)
spare-used-report-case: SPARE_USED = $(SPARE_USED_LIST)
spare-used-report-case:
	@mkdir -p $(SPARE_CASE_DIR)
	$(call spare_case,used-on-tie,^  spare_g43_nor1 A on the tie net spare_g43_lo,spare_g43_nor1 A back on the tie net spare_g43_lo)

# Layers whose shapes differ between the 2.1 and 2.2 GDS, which are the masks that
# the fix needs. With MASK_VIEW set, the list is copied there and read back.
MASK_BEFORE ?= build/spare/flow/results/final.gds
MASK_AFTER ?= build/metal/flow/results/final.gds
MASK_REPORT ?= $(CHECK_DIR)/masks/mask_list.txt
MASK_ALLOW ?= M1 V1 M2 V2 M3 V3 M4 V4 M5
MASK_LAYER_NAMES ?= $(KIT_PLATFORM)/KLayout/asap7.lyp $(KIT_PLATFORM)/KLayout/asap7.lyt
MASK_VIEW ?=

mask_list = $(PYTHON_EXE) scripts/mask_list.py --before $(1) --after $(2) --allow $(MASK_ALLOW) --layers $(MASK_LAYER_NAMES)

mask-list:
	@mkdir -p $(dir $(MASK_REPORT))
	@echo "mask-list: $(MASK_BEFORE) against $(MASK_AFTER), report in $(MASK_REPORT)"
	@$(call mask_list,$(MASK_BEFORE),$(MASK_AFTER)) --output $(MASK_REPORT) > $(basename $(MASK_REPORT)).log 2>&1; status=$$?; \
	grep -E "^(mask list: (compared|geometry)|layers that differ|  layer|  +[0-9]+/|masks|FAIL|PASS)" $(basename $(MASK_REPORT)).log; \
	test $$status -eq 0
	@if [ -n "$(MASK_VIEW)" ]; then \
	  cp $(MASK_REPORT) $(MASK_VIEW) && test -s $(MASK_VIEW) && tail -1 $(MASK_VIEW) | grep -qx PASS && \
	  grep -q "^masks: [A-Z]" $(MASK_VIEW) || \
	    { echo "mask-list: FAIL $(MASK_VIEW) was not written or does not read back as a passing list"; exit 1; }; \
	  echo "mask-list: $(MASK_VIEW) written and read back"; \
	fi

# Case: one filler of the 2.2 GDS moved by a placement site (0.054 um), which
# changes base layers that a metal-only fix must leave alone
MASK_CASE_DIR = $(CHECK_DIR)/masks_case

mask-list-case:
	@mkdir -p $(MASK_CASE_DIR)
	@$(PYTHON_EXE) tests/cases/mask_faults.py $(MASK_AFTER) $(MASK_CASE_DIR)/moved_filler.gds
	@$(call mask_list,$(MASK_BEFORE),$(MASK_CASE_DIR)/moved_filler.gds) > $(MASK_CASE_DIR)/moved_filler.log 2>&1; status=$$?; \
	grep -E "^  FILLER|^masks:|^FAIL: " $(MASK_CASE_DIR)/moved_filler.log; \
	if [ $$status -ne 0 ] && grep -qE "^FAIL: layers outside the allowed list differ: well fin " $(MASK_CASE_DIR)/moved_filler.log; then \
	  echo "$@: PASS, the mask list refused the moved filler's base layers"; \
	else \
	  echo "$@: FAIL, the moved filler was not refused for its base layers"; exit 1; \
	fi
