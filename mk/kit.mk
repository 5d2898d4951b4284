# Restricted cell list

KIT_PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT_DIR := $(CURDIR)/$(BUILD)/kit
KIT_VTS := LVT RVT SLVT
KIT_VT_TAGS := L R SL

# Liberty of one corner, every Vt, the macro last
kit_libs = $(foreach vt,$(KIT_VTS),$(addprefix $(KIT_DIR)/lib/$(1)/asap7sc7p5t_, \
	AO_$(vt)_$(1)_nldm_211120.lib \
	INVBUF_$(vt)_$(1)_nldm_220122.lib \
	OA_$(vt)_$(1)_nldm_211120.lib \
	SEQ_$(vt)_$(1)_nldm_220123.lib \
	SIMPLE_$(vt)_$(1)_nldm_211120.lib))

KIT_MACRO_LIB := $(KIT_PLATFORM)/lib/NLDM/fakeram_256x128.lib
KIT_MACRO_LEF := $(KIT_PLATFORM)/lef/fakeram_256x128.lef
KIT_LIB_SS := $(call kit_libs,SS) $(KIT_MACRO_LIB)
KIT_LIB_TT := $(call kit_libs,TT) $(KIT_MACRO_LIB)
KIT_LIB_FF := $(call kit_libs,FF) $(KIT_MACRO_LIB)
KIT_LEF := $(foreach tag,$(KIT_VT_TAGS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
KIT_TECH_LEF := $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef
KIT_DONE := $(KIT_DIR)/kit.done

.PHONY: kit cell-report cell-report-case unit-cells

kit: $(KIT_DONE)

# Rebuild only when the script changes, because the installed kit is fixed
$(KIT_DONE): $(call stamp,kit,scripts/restricted_kit.py)
	@echo "kit: building the restricted Liberty and LEF in $(KIT_DIR)"
	rm -rf $(KIT_DIR)
	python3 scripts/restricted_kit.py --platform $(KIT_PLATFORM) --out $(KIT_DIR)
	touch $@

# Banned cells, SLVT share and physical cells of a netlist, with the DEF's components
# when CELL_DEF names one, since the final netlist leaves out fill, decap and tap cells
NETLIST ?= $(BUILD)/synth/$(TOP).v
CELL_DEF ?=
CELL_REPORT := python3 scripts/cell_report.py --max-slvt 28

cell-report:
	$(CELL_REPORT) $(if $(CELL_DEF),--def $(CELL_DEF)) $(NETLIST)

# Cells, registers and area of the synthesized netlist by unit
unit-cells: $(BUILD)/synth/$(TOP).v
	set -o pipefail; python3 scripts/unit_cells.py $< $(KIT_LIB_SS) | tee $(BUILD)/synth/unit_cells.txt

# Show the report failing for the expected reason: $(call cell_case,LOG NAME,ARGUMENTS,REASON,WHAT)
CELL_CASE_DIR = $(BUILD)/checks/cell_report_case

define cell_case
	@$(CELL_REPORT) $(2) > $(CELL_CASE_DIR)/$(1).log 2>&1; status=$$?; \
	grep -E "^(FAIL|  .*\(.*\))" $(CELL_CASE_DIR)/$(1).log; \
	if [ $$status -ne 0 ] && grep -qE "$(3)" $(CELL_CASE_DIR)/$(1).log; then \
		echo "cell-report-case: PASS, the report refused $(4)"; \
	else \
		echo "cell-report-case: FAIL, $(4) was not refused for its fault"; exit 1; \
	fi
endef

# Cases: a netlist with removed cells, a DEF whose hold buffer sits on a removed master,
# and a copy of that DEF with a component line that can't be read
cell-report-case:
	@mkdir -p $(CELL_CASE_DIR)
	$(call cell_case,netlist,tests/cases/banned_cell_netlist.v,^banned cells 2$$,the netlist with removed cells)
	$(call cell_case,hold_buffer,--def tests/cases/removed_hold_buffer.def,^  INVxp33_ASAP7_75t_R: 1 \(drive 0.33\)$$,the removed hold buffer)
	sed 's/^    - hold1 /    hold1 /' tests/cases/removed_hold_buffer.def > $(CELL_CASE_DIR)/unreadable.def
	$(call cell_case,unreadable,--def $(CELL_CASE_DIR)/unreadable.def,can't read 'hold1,the unreadable component line)
