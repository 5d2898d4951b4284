# Synthesis and equivalence with gatesyn and eqcheck

SYNTH_DIR := $(BUILD)/synth
SYNTH_THREADS := $(shell echo $$(( $(THREADS) < 8 ? $(THREADS) : 8 )))
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_SDC := constraints/$(TOP)_func.sdc
SYNTH_INPUTS := $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl

# Settings that the script reads from its environment
synth_env = SYNTH_OUT=$(1) \
	SYNTH_PARAMETERS="$(2)" \
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	SYNTH_LIBS="$(KIT_LIB_SS)" \
	SYNTH_TECH_LEF=$(KIT_TECH_LEF) \
	SYNTH_LEFS="$(KIT_LEF)" \
	SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_SDC=$(SYNTH_SDC)

.PHONY: synth synth-depths equivalence

synth: $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/$(TOP).sdc

$(SYNTH_DIR)/$(TOP).v: $(KIT_DONE) $(call stamp,synth,$(SYNTH_INPUTS))
	@echo "synth: $(TOP) at the SS corner of the restricted list, $(SYNTH_THREADS) threads"
	@mkdir -p $(SYNTH_DIR)
	set -o pipefail; $(call synth_env,$(SYNTH_DIR),) \
		gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl 2>&1 | tee $(SYNTH_DIR)/synth.log
	set -o pipefail; python3 scripts/cell_report.py --max-slvt 28 $@ | tee $(SYNTH_DIR)/cell_report.txt

$(SYNTH_DIR)/$(TOP).sdc: $(SYNTH_SDC) $(SYNTH_DIR)/$(TOP).v
	cp $(SYNTH_SDC) $@

# Queue depth sweep, each depth a run of its own
SYNTH_DEPTHS := 4 5 6 7 8

synth-depths: $(KIT_DONE)
	@mkdir -p $(SYNTH_DIR)/depths
	@printf "depth\tcells\tarea_um2\tslvt\n" > $(SYNTH_DIR)/depths/cells.tsv.new
	set -o pipefail; for depth in $(SYNTH_DEPTHS); do \
		out=$(SYNTH_DIR)/depths/depth_$$depth; \
		echo "synth-depths: QUEUE_DEPTH=$$depth"; \
		$(call synth_env,$$out,QUEUE_DEPTH=$$depth) \
			gatesyn tools/synth.tcl > $$out.log 2>&1 || { tail -20 $$out.log; exit 1; }; \
		python3 scripts/cell_report.py --max-slvt 28 $$out/olm_slice.v > $$out/cell_report.txt \
			|| { cat $$out/cell_report.txt; exit 1; }; \
		cells=$$(sed -n 's/^logic cells \([0-9]*\).*/\1/p' $$out/cell_report.txt); \
		slvt=$$(sed -n 's/^SLVT share \([0-9.]*\)%.*/\1/p' $$out/cell_report.txt); \
		area=$$(grep -io "area[^0-9]*[0-9.]*" $$out/area.txt | grep -o "[0-9.]*$$" | head -1); \
		test -n "$$cells" -a -n "$$area" || { echo "synth-depths: no figures for depth $$depth"; exit 1; }; \
		printf "%s\t%s\t%s\t%s\n" $$depth $$cells $$area $$slvt | tee -a $(SYNTH_DIR)/depths/cells.tsv.new; \
	done
	mv $(SYNTH_DIR)/depths/cells.tsv.new $(SYNTH_DIR)/depths/cells.tsv
	@cat $(SYNTH_DIR)/depths/cells.tsv

# Equivalence of a netlist with the RTL, scan outputs taken off both sides and scan held off
NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQ_PARAMETERS ?=
EQ_HINTS ?= $(SYNTH_DIR)/stages
EQ_DIR = $(shell readlink -f $(BUILD))/eqcheck
EQ_WALL_S ?= 3600
EQ_LIBS = $(foreach library,$(KIT_LIB_SS),$(shell readlink -f $(library)))
eq_comma := ,
eq_empty :=
eq_space := $(eq_empty) $(eq_empty)
EQ_LIB_LIST = '$(subst $(eq_space),'$(eq_comma) ',$(strip $(EQ_LIBS)))'

# Bring the synthesized netlist up to date first, so that it and the RTL agree
equivalence: $(KIT_DONE) $(filter $(SYNTH_DIR)/$(TOP).v,$(NETLIST))
	@test -f $(NETLIST) || { echo "eqcheck: no netlist $(NETLIST)"; exit 1; }
	@echo "eqcheck: $(NETLIST) against the RTL in $(EQ_DIR)"
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) $(addprefix -G,$(EQ_PARAMETERS)) --remove-port scan_out \
		--findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
	python3 tools/eqcheck/remove_port.py --port scan_out --drop-physical $(NETLIST) $(EQ_DIR)/in/net.v
	if [ -d $(EQ_HINTS) ]; then cp -r $(EQ_HINTS) $(EQ_DIR)/in/stages; else mkdir $(EQ_DIR)/in/stages; fi
	sed -e "s|@LIBS@|$(EQ_LIB_LIST)|" -e "s|@TOP@|$(TOP)|g" \
		-e "s|@WALL@|$(EQ_WALL_S)|" -e "s|@THREADS@|$(SYNTH_THREADS)|" tools/eqcheck/job.yaml.in > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml; status=$$?; \
		echo "eqcheck: exit $$status (only 0 is a pass)"; exit $$status
