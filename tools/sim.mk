# Testbench runs in Verilator and Poppy

BENCH_DIR := $(BUILD)/bench
BENCH_TOP := olm_tb
BENCH_JOBS ?= 4
BENCH_PERIOD ?= 1.1765
BENCH_SEED ?= 1
BENCH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
BENCH_MACROS := tb/fakeram_256x128.sv
BENCH_CELLS := $(BENCH_DIR)/icg_cells.sv
BENCH_SOURCES := $(BENCH_RTL) $(BENCH_MACROS) $(BENCH_CELLS) $(BENCH_FILES)
BENCH_BIN := $(BENCH_DIR)/verilator/V$(BENCH_TOP)
BENCH_ICG := ICGx1 ICGx2 ICGx2p67DC ICGx3 ICGx4 ICGx4DC ICGx5 ICGx5p33DC ICGx6p67DC ICGx8DC

.PHONY: sim sim-all sim-poppy sim-poppy-all bench-build

# Behavioural clock gate for every drive of the kit's ICG cell
$(BENCH_CELLS):
	@mkdir -p $(@D)
	@rm -f $@
	@for cell in $(BENCH_ICG); do \
	  printf 'module %s_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);\n  logic enable;\n  always_latch begin\n    if (!CLK) begin\n      enable <= ENA | SE;\n    end\n  end\n  assign GCLK = CLK & enable;\nendmodule\n\n' $$cell >> $@; \
	done

$(BENCH_BIN): $(BENCH_CELLS) $(call stamp,bench,$(BENCH_RTL) $(BENCH_MACROS) $(BENCH_FILES))
	@mkdir -p $(BENCH_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) --build-jobs $(BENCH_JOBS) -Mdir $(BENCH_DIR)/verilator \
	  $(BENCH_SOURCES) > $(BENCH_DIR)/verilator.log 2>&1 || (tail -40 $(BENCH_DIR)/verilator.log; exit 1)

bench-build: $(BENCH_BIN)

# One run: make sim TEST=workload [SEED=2]
sim: $(BENCH_BIN)
	@test -n "$(TEST)" || (echo "usage: make sim TEST=name [SEED=n]"; exit 2)
	@mkdir -p $(BENCH_DIR)/logs
	$(BENCH_BIN) +test=$(TEST) $(if $(SEED),+seed=$(SEED)) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/logs/$(TEST)$(if $(SEED),_$(SEED)).log 2>&1 || true
	@grep -v '^- ' $(BENCH_DIR)/logs/$(TEST)$(if $(SEED),_$(SEED)).log | tail -3
	@grep -v '^- ' $(BENCH_DIR)/logs/$(TEST)$(if $(SEED),_$(SEED)).log | grep -v '^%Error\|Aborting' | tail -1 | grep -qx 'BENCH PASS'

# Every run that the sign-off bench check makes, with its figures and a count
sim-all: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/logs
	@passed=0; failed=0; \
	python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' > $(BENCH_DIR)/plusargs.txt; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' '_-'); \
	  start=$$(date +%s.%N); \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/logs/$$name.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/logs/$$name.log | grep -v '^%Error\|Aborting' | tail -1); \
	  grep -h '^FIGURE' $(BENCH_DIR)/logs/$$name.log; \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(BENCH_DIR)/logs/$$name.log; then \
	    passed=$$((passed + 1)); echo "pass  $$args  ($$seconds s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$args  ($$seconds s, see $(BENCH_DIR)/logs/$$name.log)"; \
	  fi; \
	done < $(BENCH_DIR)/plusargs.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The same bench in Poppy, four-state: make sim-poppy TEST=latency [SEED=2]
sim-poppy: $(BENCH_CELLS)
	@test -n "$(TEST)" || (echo "usage: make sim-poppy TEST=name [SEED=n]"; exit 2)
	@mkdir -p $(BENCH_DIR)/poppy
	@printf '%s\n' $(BENCH_SOURCES) > $(BENCH_DIR)/poppy/files.f
	poppy sim -f $(BENCH_DIR)/poppy/files.f --top $(BENCH_TOP) --timescale 1ns/1ps --seed $(BENCH_SEED) --threads $(BENCH_JOBS) \
	  +test=$(TEST) $(if $(SEED),+seed=$(SEED)) +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/poppy/$(TEST).log 2>&1 || true
	@tail -3 $(BENCH_DIR)/poppy/$(TEST).log
	@tail -1 $(BENCH_DIR)/poppy/$(TEST).log | grep -qx 'BENCH PASS'

# Every sign-off run in Poppy
sim-poppy-all: $(BENCH_CELLS)
	@mkdir -p $(BENCH_DIR)/poppy
	@printf '%s\n' $(BENCH_SOURCES) > $(BENCH_DIR)/poppy/files.f
	@passed=0; failed=0; \
	python3 -c 'import json; [print(p) for p in json.load(open("design.json"))["bench"]["plusargs"]]' > $(BENCH_DIR)/poppy/plusargs.txt; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' =' '_-'); \
	  poppy sim -f $(BENCH_DIR)/poppy/files.f --top $(BENCH_TOP) --timescale 1ns/1ps --seed $(BENCH_SEED) --threads $(BENCH_JOBS) \
	    $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/poppy/$$name.log 2>&1; \
	  grep -h '^FIGURE' $(BENCH_DIR)/poppy/$$name.log; \
	  if [ "$$(tail -1 $(BENCH_DIR)/poppy/$$name.log)" = "BENCH PASS" ]; then \
	    passed=$$((passed + 1)); echo "pass  $$args"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL  $$args  (see $(BENCH_DIR)/poppy/$$name.log)"; \
	  fi; \
	done < $(BENCH_DIR)/poppy/plusargs.txt; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Round-robin survivor of the request crossbar, compared over all 64 inputs
ROUND_ROBIN_DIR := $(BENCH_DIR)/round_robin
ROUND_ROBIN_BIN := $(ROUND_ROBIN_DIR)/verilator/Vround_robin_tb
ROUND_ROBIN_SOURCES := rtl/olm_pkg.sv rtl/olm_req_xbar.sv tb/round_robin_tb.sv
ROUND_ROBIN_CASE := tests/cases/round_robin_visible_mutant.args

.PHONY: round-robin round-robin-case

$(ROUND_ROBIN_BIN): $(call stamp,round_robin,$(ROUND_ROBIN_SOURCES))
	@mkdir -p $(ROUND_ROBIN_DIR)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module round_robin_tb -Mdir $(ROUND_ROBIN_DIR)/verilator \
	  $(ROUND_ROBIN_SOURCES) > $(ROUND_ROBIN_DIR)/verilator.log 2>&1 || (tail -40 $(ROUND_ROBIN_DIR)/verilator.log; exit 1)

# Run the comparison: $(call round_robin,PLUSARGS,LOG)
define round_robin
$(ROUND_ROBIN_BIN) $(1) > $(2) 2>&1; status=$$?; \
grep '^round robin:' $(2); \
test $$status -eq 0 && grep -qx 'ROUND ROBIN PASS' $(2) && ! grep -q 'ROUND ROBIN FAIL\|%Error' $(2)
endef

round-robin: $(ROUND_ROBIN_BIN)
	@$(call round_robin,,$(ROUND_ROBIN_DIR)/survivor.log)

# Show the comparison failing on a mutant that also forces the found flag
round-robin-case: $(ROUND_ROBIN_BIN)
	@if ( $(call round_robin,$(shell cat $(ROUND_ROBIN_CASE)),$(ROUND_ROBIN_DIR)/case.log) ); then \
	  echo "round-robin-case: FAIL, the visible mutant was not caught"; exit 1; \
	elif ! grep -q 'a port requests, so the mutant enqueues another port' $(ROUND_ROBIN_DIR)/case.log; then \
	  echo "round-robin-case: FAIL, the comparison stopped without finding the visible choices"; exit 1; \
	else \
	  echo "round-robin-case: PASS, the comparison refused the visible mutant"; \
	fi
