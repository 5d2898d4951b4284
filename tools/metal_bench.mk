# Release 2.2 bench on the release 2.1 RTL, in Poppy

METAL_CASE_DIR := $(BUILD)/metal/case
METAL_CASE_LOG := $(METAL_CASE_DIR)/config.log
METAL_CASE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
METAL_CASE_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_SRC_DESIGN)"))["bench"]["files"]))')

.PHONY: metal-bench-case

# The RTL comes from the 1.1 copy, from which 2.1 is built, and the bench and model
# from the 2.2 copy. Run +test=config up to its first mismatch, which must be an
# ERROR reply to a read of 0x08. The clock gate models come from a later include,
# hence the second expansion.
metal-bench-case: metal-source $$(BENCH_CELLS)
	@mkdir -p $(METAL_CASE_DIR)
	@if grep -q 'REG_REVISION' $(METAL_CASE_RTL); then echo "metal-bench-case: FAIL, the RTL of $(ECO_SRC) already has REVISION"; exit 1; fi
	@printf '%s\n' $(METAL_CASE_RTL) $(ECO_SRC)/tb/fakeram_256x128.sv $(BENCH_CELLS) $(METAL_CASE_BENCH) > $(METAL_CASE_DIR)/files.f
	@echo "metal-bench-case: the bench of $(METAL_SRC) on the RTL of $(ECO_SRC), +test=config up to the first mismatch"
	@poppy sim -f $(METAL_CASE_DIR)/files.f --top $(BENCH_TOP) --timescale 1ns/1ps --seed 1 --threads $(BENCH_JOBS) \
	  +test=config +period_ns=$(GRADE_PERIOD_NS) +mismatch_limit=1 > $(METAL_CASE_LOG) 2>&1; \
	first=$$(grep -m1 '^MISMATCH' $(METAL_CASE_LOG)); \
	if grep -qx 'BENCH PASS' $(METAL_CASE_LOG); then \
	  echo "metal-bench-case: FAIL, the 2.2 bench passed on the 2.1 RTL"; exit 1; \
	elif [ -z "$$first" ]; then \
	  tail -5 $(METAL_CASE_LOG); echo "metal-bench-case: FAIL, the run stopped without a mismatch"; exit 1; \
	elif ! echo "$$first" | grep -q 'REVISION read by thread [0-9]* replied ERROR'; then \
	  echo "metal-bench-case: FAIL, the first mismatch is not an ERROR reply to a read of 0x08:"; echo "$$first"; exit 1; \
	else \
	  echo "$$first"; \
	  echo "metal-bench-case: PASS, the 2.2 bench refused the 2.1 RTL at its first read of 0x08"; \
	fi
