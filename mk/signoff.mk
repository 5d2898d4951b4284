# Sign-off of the final layout

SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)
SIGNOFF_LOG := $(BUILD)/signoff/$(TOP).log
SIGNOFF_ARGS ?= -j 8
SIGNOFF_STEPS := views signoff-run scan-sim xcheck check-clocks check-m7 cell-report check-floorplan run-figures
SIGNOFF_FLOW_WORK := $(CURDIR)/$(BUILD)/flow
SIGNOFF_DRY_RUN = $(if $(findstring n,$(firstword -$(MAKEFLAGS))), (dry run))

.PHONY: signoff signoff-run

# Build every stage to GDS, then run each step even after one fails, and repeat
# the results below the long sign-off report. The configuration names the layout
# in build/flow, so another FLOW_WORK is refused.
signoff:
	@if [ "$(abspath $(FLOW_WORK))" != "$(SIGNOFF_FLOW_WORK)" ]; then \
	  echo "signoff: FAIL the configuration reads $(SIGNOFF_FLOW_WORK), not $(FLOW_WORK)"; exit 1; \
	fi
	$(MAKE) --no-print-directory final
	@set -o pipefail; $(MAKE) --no-print-directory -j1 -k $(SIGNOFF_STEPS:%=signoff-step-%) 2>&1 | \
	  awk '{ print } /^signoff: [^ ]+ (PASS|FAIL)$$/ { results = results $$0 "\n" } END { printf "\n%s", results }' || \
	  { echo "signoff: FAIL"; exit 1; }
	@echo "signoff: PASS"

# One step on the final netlist and DEF, which also gives the cell report the fill, decap and tap cells
signoff-step-%:
	@echo "signoff: make $*"
	@if $(MAKE) --no-print-directory $* NETLIST=$(FINAL_NETLIST) CELL_DEF=$(FINAL_DEF) FLOORPLAN_DEF=$(FINAL_DEF); then \
	  echo "signoff: $* PASS$(SIGNOFF_DRY_RUN)"; \
	else \
	  echo "signoff: $* FAIL$(SIGNOFF_DRY_RUN)"; exit 1; \
	fi

# The whole sign-off run, which passes only on its last line SIGNOFF PASS (OPEN and PARTIAL exit 0)
signoff-run:
	mkdir -p $(dir $(SIGNOFF_LOG))
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_LOG)
	@verdict="$$(tail -1 $(SIGNOFF_LOG))"; \
	echo "signoff: the run ended with $$verdict"; \
	case "$$verdict" in "SIGNOFF PASS"*) ;; *) exit 1 ;; esac
