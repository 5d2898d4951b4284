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

# Banned cells and SLVT share of a netlist
NETLIST ?= $(BUILD)/synth/$(TOP).v

cell-report:
	python3 scripts/cell_report.py --max-slvt 28 $(NETLIST)

# Cells, registers and area of the synthesized netlist by unit
unit-cells: $(BUILD)/synth/$(TOP).v
	set -o pipefail; python3 scripts/unit_cells.py $< $(KIT_LIB_SS) | tee $(BUILD)/synth/unit_cells.txt

# Show the report failing on a netlist that holds removed cells
cell-report-case:
	@if python3 scripts/cell_report.py --max-slvt 28 tests/cases/banned_cell_netlist.v; then \
		echo "cell-report-case: FAIL, the banned cells were not caught"; exit 1; \
	else \
		echo "cell-report-case: PASS, the report refused the netlist"; \
	fi
