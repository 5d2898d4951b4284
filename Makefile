# Liger-OLM build

SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

TOP := olm_slice
BUILD := build
THREADS ?= 8
RTL_FILES := $(shell sed -n 's/^ *"\(rtl\/[^"]*\)".*/\1/p' design.json 2>/dev/null)
RTL_FILES := $(if $(RTL_FILES),$(RTL_FILES),$(wildcard rtl/*.sv))
FUNC_SDC ?= constraints/$(TOP)_func.sdc

# Content stamps
# A stamp changes only when the content of its inputs changes, so a stage is
# redone on a real change and never on a touched date. Use as a prerequisite:
#   $(call stamp,NAME,FILES) expands to build/stamps/NAME.sha
stamp = $(BUILD)/stamps/$(1).sha$(eval $(call stamp_rule,$(1),$(2)))
define stamp_rule
ifndef STAMP_RULE_$(1)
STAMP_RULE_$(1) := 1
$(BUILD)/stamps/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@cat $(2) /dev/null | sha256sum > $$@.new
	@echo "$(2)" | sha256sum >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp $(1): inputs changed"; fi
endif
endef

.PHONY: FORCE help
FORCE:

help:
	@echo "make test       fast checks that CI runs"
	@echo "make model      protocol model checks"
	@echo "make synth      synthesis of $(TOP)"
	@echo "make place      layout through global placement"
	@echo "make signoff    every stage to GDS, then the whole sign-off run"

# Landing checks
.PHONY: test
test:
	scripts/run_tests.sh

-include model/model.mk
-include mk/*.mk
-include tools/*.mk
