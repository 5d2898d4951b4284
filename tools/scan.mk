# Scan shift, four-state reset and layout checks

CHECK_DIR := $(BUILD)/checks
CHECK_THREADS ?= 4
FINAL_NETLIST = $(FLOW_RESULTS)/6_final.v
FINAL_DEF = $(FLOW_WORK)/results/final.def
FINAL_SPEF = $(FLOW_RESULTS)/6_final.spef
STITCH_LOG = $(FLOW_LOGS)/3_1_place_gp_skip_io.log
SRAM_MODEL := tb/fakeram_256x128_plain.sv
CELL_MODELS := $(CHECK_DIR)/cells/models.f
KIT_CELL_MODELS := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
POPPY := poppy sim --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS)
CHECK_OPENROAD := openroad -no_splash -threads $(CHECK_THREADS) -exit

.PHONY: scan-sim scan-sim-case xcheck xcheck-case check-clocks check-clocks-case check-clocks-reference-case check-clocks-port-case check-m7 check-m7-case

# Kit cell models for every threshold
# The kit models the RVT cells only, so the LVT and SLVT copies are the same models
# under their names. Flop and latch outputs get 50 ps: the clock tree delays the clock by
# delta cycles in a zero-delay run, and a flop would otherwise take its neighbour's new value.
$(CELL_MODELS): $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	@rm -f $@
	@for tag in R L SL; do \
	  for model in $(KIT_CELL_MODELS); do \
	    copy=$(@D)/$${tag}_$$(basename $$model); \
	    rename=""; \
	    if [ $$tag != R ]; then \
	      rename="/^primitive/,/^endprimitive/d; s/^module\s+(\w+)_ASAP7_75t_R\b/module \1_ASAP7_75t_$$tag/"; \
	    fi; \
	    sed -E -e 's/^(\s*)buf \((QN|Q), (int_fwire_IQN?)\);/\1buf #0.05 (\2, \3);/' -e "$$rename" $$model > $$copy || exit 1; \
	    echo $$copy >> $@; \
	  done; \
	done
	@echo "scan: cell models for R, L and SL in $(@D)"

# Chain tracer: prints each chain's length and inversion parity as plusargs
# It follows scan_in through SI and QN, across buffers and inverters, to scan_out.
# Spare flops, named with SPARE_PREFIX, count only once a fix has stitched them in.
define SCAN_TRACE_SOURCE
BEGIN {
  RS = ";"
}

# Record the scan inputs of flops and the inputs of buffers and inverters by net
$1 ~ /^(SDFH|BUF|HB|INV|CKINV|CKBUF)/ {
  text = $0
  inst = $2
  input_pin = $1 ~ /^SDFH/ ? "SI" : "A"
  output_pin = $1 ~ /^SDFH/ ? "QN" : "Y"
  kind[inst] = $1 ~ /^SDFH/ ? "flop" : "buffer"
  inverting[inst] = $1 ~ /INV/ ? 1 : 0
  while (match(text, /\.[A-Za-z0-9_]+\([^()]*\)/)) {
    connection = substr(text, RSTART + 1, RLENGTH - 2)
    text = substr(text, RSTART + RLENGTH)
    pin = connection
    sub(/\(.*/, "", pin)
    net = connection
    sub(/^[^(]*\(/, "", net)
    gsub(/[ \t\n]/, "", net)
    if (pin == input_pin) {
      loads[net] = loads[net] " " inst
    }
    if (pin == output_pin) {
      drives[inst] = net
    }
  }
  if (kind[inst] == "flop" && spare != "" && index(inst, spare) == 1) {
    spares[inst] = 1
    spare_flops++
  } else if (kind[inst] == "flop") {
    flops++
  }
}

# Follow a net through buffers and inverters to the next scan input or the chain's port
function follow(net, inversions, depth,    list, count, i, inst) {
  if (net == target) {
    found++
    found_kind = "port"
    found_inversions = inversions
    return
  }
  count = split(loads[net], list, " ")
  for (i = 1; i <= count; i++) {
    inst = list[i]
    if (kind[inst] == "flop") {
      found++
      found_kind = "flop"
      found_inst = inst
      found_inversions = inversions
    } else if (depth < 64) {
      follow(drives[inst], inversions + inverting[inst], depth + 1)
    }
  }
}

END {
  for (chain = 0; chain < 8; chain++) {
    target = "scan_out[" chain "]"
    net = "scan_in[" chain "]"
    stages = 0
    inversions = 0
    complete = 0
    while (stages <= flops) {
      found = 0
      follow(net, 0, 0)
      if (found != 1) {
        break
      }
      inversions += found_inversions
      if (found_kind == "port") {
        complete = 1
        break
      }
      stages++
      inversions++
      used += (found_inst in spares)
      net = drives[found_inst]
    }
    if (!complete) {
      printf "scan: chain %d forks or ends after %d flops (%d branches)\n", chain, stages, found > "/dev/stderr"
      broken++
    }
    printf "+length%d=%d +invert%d=%d ", chain, stages, chain, inversions % 2
  }
  printf "+scan_flops=%d\n", flops + used
  printf "scan: %d spare flops left out of the count, %d of them in a chain\n", spare_flops, used > "/dev/stderr"
  exit (broken > 0)
}
endef

# Scan shift through every chain: $(call scan_shift,NETLIST,CHAINS,FOLDER)
# CHAINS is the netlist whose traced chains give the expected lengths and inversions.
define scan_shift
mkdir -p $(3) && \
printf '%s\n' $(SRAM_MODEL) $(1) tb/scan_shift_tb.sv > $(3)/files.f && \
{ awk -v spare="$(SPARE_PREFIX)" "$$SCAN_TRACE" $(2) > $(3)/chains.txt || { echo "scan: the chains of $(2) are broken"; echo FAIL; false; }; } && \
echo "scan: $(1), chains traced in $(2): $$(cat $(3)/chains.txt)" && \
{ $(POPPY) -f $(CELL_MODELS) -f $(3)/files.f --top scan_shift_tb -nospecify --seed 1 \
    $$(cat $(3)/chains.txt) > $(3)/sim.log 2>&1; \
  status=$$?; \
  grep '^scan_shift:\|ERROR' $(3)/sim.log; \
  tail -1 $(3)/sim.log; \
  test $$status -eq 0 && tail -1 $(3)/sim.log | grep -qx PASS; }
endef

scan-sim scan-sim-case: export SCAN_TRACE = $(value SCAN_TRACE_SOURCE)

scan-sim: $(CELL_MODELS)
	@$(call scan_shift,$(FINAL_NETLIST),$(FINAL_NETLIST),$(CHECK_DIR)/scan)

# Show the scan run failing on a netlist copy in which one flop's SI is cut from its chain
SCAN_CASE_NETLIST = $(CHECK_DIR)/scan_case/olm_slice_cut.v

scan-sim-case: $(CELL_MODELS)
	@mkdir -p $(dir $(SCAN_CASE_NETLIST))
	awk '/\.SI\(/ && ++seen == 2000 { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); print "scan case: cut at line " NR > "/dev/stderr" } { print }' \
	  $(FINAL_NETLIST) > $(SCAN_CASE_NETLIST)
	@if ( $(call scan_shift,$(SCAN_CASE_NETLIST),$(FINAL_NETLIST),$(CHECK_DIR)/scan_case) ); then \
	  echo "scan-sim-case: FAIL, the cut chain was not caught"; exit 1; \
	else \
	  echo "scan-sim-case: PASS, the scan run refused the cut chain"; \
	fi

# Four-state reset run: $(call reset_x,SOURCES,FOLDER,OPTIONS,NAME)
define reset_x
mkdir -p $(2) && \
printf '%s\n' $(SRAM_MODEL) $(1) tb/reset_x_tb.sv > $(2)/files.f && \
echo "xcheck: $(4), from an unknown start" && \
{ $(POPPY) -f $(CELL_MODELS) -f $(2)/files.f --top reset_x_tb --seed 1 $(3) > $(2)/sim.log 2>&1; \
  status=$$?; \
  grep '^reset_x:\|ERROR' $(2)/sim.log; \
  tail -1 $(2)/sim.log; \
  test $$status -eq 0 && tail -1 $(2)/sim.log | grep -qx PASS; }
endef

xcheck: $(CELL_MODELS)
	@$(call reset_x,$(FINAL_NETLIST),$(CHECK_DIR)/xcheck_netlist,-nospecify,netlist $(FINAL_NETLIST)); netlist=$$?; \
	$(call reset_x,$(RTL_FILES),$(CHECK_DIR)/xcheck_rtl,,RTL); rtl=$$?; \
	echo "xcheck: netlist $$( [ $$netlist -eq 0 ] && echo PASS || echo FAIL), RTL $$( [ $$rtl -eq 0 ] && echo PASS || echo FAIL)"; \
	test $$netlist -eq 0 -a $$rtl -eq 0

# Show the run failing on an RTL copy in which the request buffers' count register lost its reset
XCHECK_CASE_DIR = $(CHECK_DIR)/xcheck_case

xcheck-case: $(CELL_MODELS)
	@mkdir -p $(XCHECK_CASE_DIR)
	sed '/^ *count <= 2'"'"'d0;$$/d' rtl/olm_req_port.sv > $(XCHECK_CASE_DIR)/olm_req_port.sv
	@diff rtl/olm_req_port.sv $(XCHECK_CASE_DIR)/olm_req_port.sv || true
	@if ( $(call reset_x,$(patsubst rtl/olm_req_port.sv,$(XCHECK_CASE_DIR)/olm_req_port.sv,$(RTL_FILES)),$(XCHECK_CASE_DIR),,RTL with the lost reset) ); then \
	  echo "xcheck-case: FAIL, the lost reset was not caught"; exit 1; \
	else \
	  echo "xcheck-case: PASS, the run refused the lost reset"; \
	fi

# Clock tree of the final layout at SS and FF: make check-clocks [CLOCK_LIMITS="skew=50"]
CLOCK_ENV = FLOW_LEFS="$(KIT_TECH_LEF) $(KIT_LEF) $(KIT_MACRO_LEF)" FINAL_DEF=$(FINAL_DEF) FINAL_SPEF=$(FINAL_SPEF) \
	CLOCK_SDC=$(FUNC_SDC) CLOCK_LIMITS="$(CLOCK_LIMITS)" CLOCK_GATES=$(CLOCK_GATES) CLOCK_MEAN_SCOPE=$(CLOCK_MEAN_SCOPE)

# With CLOCK_REFERENCE set to another layout's check folder, the mean arrival at each
# corner is held near that layout's
define check_clocks
mkdir -p $(1) && \
reference_mean() { sed -n 's/^check_clocks: pass [0-9]* registers and SRAMs, .*, mean \([0-9.]*\) ps, .*/\1/p' $(CLOCK_REFERENCE)/$$1.log 2>/dev/null; } && \
reference_port_mean() { sed -n 's/^check_clocks: [0-9]* port registers, mean \([0-9.]*\) ps, .*/\1/p' $(CLOCK_REFERENCE)/$$1.log 2>/dev/null; } && \
ref_ss=""; ref_ff=""; port_ss=""; port_ff=""; \
if [ -n "$(CLOCK_REFERENCE)" ]; then \
  ref_ss=$$(reference_mean ss); ref_ff=$$(reference_mean ff); \
  echo "check_clocks: reference means $${ref_ss:-missing} ps at ss and $${ref_ff:-missing} ps at ff, from $(CLOCK_REFERENCE)"; \
  if [ -z "$$ref_ss" ] || [ -z "$$ref_ff" ]; then ref_ss=missing; ref_ff=missing; fi; \
  if [ "$(CLOCK_MEAN_SCOPE)" = ports ]; then \
    port_ss=$$(reference_port_mean ss); port_ff=$$(reference_port_mean ff); \
    echo "check_clocks: reference port register means $${port_ss:-missing} ps at ss and $${port_ff:-missing} ps at ff"; \
    if [ -z "$$port_ss" ] || [ -z "$$port_ff" ]; then port_ss=missing; port_ff=missing; fi; \
  fi; \
fi; \
$(CLOCK_ENV) CLOCK_MEAN_REFERENCE=$$ref_ss CLOCK_PORT_REFERENCE=$$port_ss CLOCK_CORNER=ss CLOCK_LIBS="$(KIT_LIB_SS)" $(CHECK_OPENROAD) scripts/check_clocks.tcl > $(1)/ss.log 2>&1; ss=$$?; \
$(CLOCK_ENV) CLOCK_MEAN_REFERENCE=$$ref_ff CLOCK_PORT_REFERENCE=$$port_ff CLOCK_CORNER=ff CLOCK_LIBS="$(KIT_LIB_FF)" $(CHECK_OPENROAD) scripts/check_clocks.tcl > $(1)/ff.log 2>&1; ff=$$?; \
grep -h '^check_clocks:\|ERROR' $(1)/ss.log $(1)/ff.log; \
test $$ss -eq 0 -a $$ff -eq 0
endef

check-clocks:
	@$(call check_clocks,$(CHECK_DIR)/clocks)

# Show the check failing on a skew limit tightened to 5 ps
check-clocks-case:
	@if ( $(call check_clocks,$(CHECK_DIR)/clocks_case) ); then \
	  echo "check-clocks-case: FAIL, the tightened limit was not caught"; exit 1; \
	else \
	  echo "check-clocks-case: PASS, the check refused the tightened limit"; \
	fi

check-clocks-case: CLOCK_LIMITS = skew=5

# Show the check failing against a reference whose means lie 12 ps above this layout's,
# from the layout's own check-clocks logs
CLOCK_REFERENCE_CASE = $(CHECK_DIR)/clocks_reference_case

check-clocks-reference-case:
	@mkdir -p $(CLOCK_REFERENCE_CASE)/reference
	@for corner in ss ff; do \
	  awk '/^check_clocks: pass [0-9]* registers and SRAMs, / { sub(/mean [0-9.]+ ps/, sprintf("mean %.1f ps", $$0 ~ /mean/ ? substr($$0, index($$0, "mean ") + 5) + 12 : 0)) } { print }' \
	    $(CHECK_DIR)/clocks/$$corner.log > $(CLOCK_REFERENCE_CASE)/reference/$$corner.log || exit 1; \
	done
	@if ( $(call check_clocks,$(CLOCK_REFERENCE_CASE)) ); then \
	  echo "check-clocks-reference-case: FAIL, the shifted mean was not caught"; exit 1; \
	elif grep -q "FAIL mean .* over 10 ps" $(CLOCK_REFERENCE_CASE)/ss.log $(CLOCK_REFERENCE_CASE)/ff.log; then \
	  echo "check-clocks-reference-case: PASS, the check refused the mean 12 ps from the reference"; \
	else \
	  echo "check-clocks-reference-case: FAIL, the check stopped for another reason"; exit 1; \
	fi

check-clocks-reference-case: CLOCK_REFERENCE = $(CLOCK_REFERENCE_CASE)/reference

# Show the check failing against a reference whose port registers' mean lies 12 ps
# above this layout's, with that mean held: make check-clocks-port-case CLOCK_REFERENCE=...
CLOCK_PORT_CASE = $(CHECK_DIR)/clocks_port_case

check-clocks-port-case:
	@mkdir -p $(CLOCK_PORT_CASE)/reference
	@for corner in ss ff; do \
	  awk '/^check_clocks: [0-9]* port registers, / { sub(/mean [0-9.]+ ps/, sprintf("mean %.1f ps", substr($$0, index($$0, "mean ") + 5) + 12)) } { print }' \
	    $(CHECK_DIR)/clocks/$$corner.log > $(CLOCK_PORT_CASE)/reference/$$corner.log || exit 1; \
	done
	@if ( $(call check_clocks,$(CLOCK_PORT_CASE)) ); then \
	  echo "check-clocks-port-case: FAIL, the shifted port register mean was not caught"; exit 1; \
	elif grep -q "FAIL port register mean .* over 10 ps" $(CLOCK_PORT_CASE)/ss.log $(CLOCK_PORT_CASE)/ff.log; then \
	  echo "check-clocks-port-case: PASS, the check refused the port registers' mean 12 ps from the reference"; \
	else \
	  echo "check-clocks-port-case: FAIL, the check stopped for another reason"; exit 1; \
	fi

check-clocks-port-case: CLOCK_REFERENCE = $(CLOCK_PORT_CASE)/reference
check-clocks-port-case: CLOCK_MEAN_SCOPE = ports

# M7 groups of the final layout
M7_ENV = FLOW_LEFS="$(KIT_TECH_LEF) $(KIT_LEF) $(KIT_MACRO_LEF)"

check-m7:
	@mkdir -p $(CHECK_DIR)/m7
	@$(M7_ENV) M7_DEF=$(FINAL_DEF) $(CHECK_OPENROAD) scripts/check_m7.tcl > $(CHECK_DIR)/m7/check.log 2>&1; status=$$?; \
	grep '^check_m7:\|ERROR' $(CHECK_DIR)/m7/check.log; \
	test $$status -eq 0

# Show the check failing on a DEF copy in which the first routed M7 wire is moved into the
# group whose west edge lies 6.144 um east of the die's
M7_CASE_DEF = $(CHECK_DIR)/m7_case/final_moved.def

check-m7-case:
	@mkdir -p $(dir $(M7_CASE_DEF))
	awk '!moved && /^ *(\+ ROUTED|NEW) M7 \( [0-9]+ [0-9]+ \) \( \* [0-9]+ \)/ { \
	    line = $$0; sub(/\( [0-9]+ /, "( 6656 ", line); sub(/^.*M7 /, "", $$0); \
	    print "m7 case: moved " $$0 " to x = 6.656 um" > "/dev/stderr"; $$0 = line; moved = 1 } { print }' \
	  $(FINAL_DEF) > $(M7_CASE_DEF)
	@if $(M7_ENV) M7_DEF=$(M7_CASE_DEF) $(CHECK_OPENROAD) scripts/check_m7.tcl > $(M7_CASE_DEF).log 2>&1; then \
	  echo "check-m7-case: FAIL, the moved wire was not caught"; exit 1; \
	else \
	  grep '^check_m7:' $(M7_CASE_DEF).log; \
	  echo "check-m7-case: PASS, the check refused the moved wire"; \
	fi
