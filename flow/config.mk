# Liger-OLM layout settings

FLOW_SCRIPTS := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))

# Design
export PLATFORM = asap7
export DESIGN_NAME = olm_slice
export DESIGN_NICKNAME = olm_slice
export SYNTH_NETLIST_FILES ?= $(abspath $(FLOW_SCRIPTS)/../build/synth/olm_slice.v)
export SDC_FILE ?= $(abspath $(FLOW_SCRIPTS)/../build/synth/olm_slice.sdc)
export NUM_CORES = 8

# Restricted kit, for synthesis-side reads and every later stage
override export TECH_LEF = $(KIT_TECH_LEF)
export SC_LEF = $(firstword $(KIT_LEF))
export ADDITIONAL_LEFS = $(wordlist 2,$(words $(KIT_LEF)),$(KIT_LEF)) $(KIT_MACRO_LEF)
export CORNER = WC
export WC_NLDM_LIB_FILES = $(KIT_LIB_SS)
export TC_NLDM_LIB_FILES = $(KIT_LIB_TT)
export BC_NLDM_LIB_FILES = $(KIT_LIB_FF)
override export GDS_FILES = $(foreach tag,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# Corners for repair: setup at SS, hold at SS and FF
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_SS)
export FAST_LIB_FILES = $(KIT_LIB_FF)

# Cells the flow may not add. The kit holds no removed cell, and these patterns keep
# it so if a stock Liberty is ever read. DFFHQx4 has no scan twin.
override export DONT_USE_CELLS = DFFHQx4_ASAP7_75t_* \
  *xp25_ASAP7_75t_* *xp33_ASAP7_75t_* \
  AO33x* AOI33x* OA33x* OAI33x* AO333x* AOI333x* OA333x* OAI333x* \
  NAND4x* NOR4x* \
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL

# Floorplan
# Outline at RTL freeze. Synthesis at QUEUE_DEPTH 8 gives 4,042 um2 of cells and
# 11,236 um2 of SRAMs; the scan swap adds 6,767 x 0.0729 = 493 um2. At 53% the core
# needs 29,757 um2: 145.80 x 204.12 um (2,700 sites, 756 rows, height 1.400 x width),
# with a 1.08 um margin to the die (147.96 x 206.28 um, aspect 1.394).
export DIE_AREA = 0 0 147.96 206.28
export CORE_AREA = 1.08 1.08 146.88 205.2
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)scan_insert.tcl
export IO_CONSTRAINTS = $(FLOW_SCRIPTS)pins.tcl

# Macro placement, taps and grid
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)channels.tcl
export PDN_TCL = $(FLOW_SCRIPTS)pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)m7_reservation.tcl

# Placement. The density target also bounds the bank channels, since a density cap
# of their own left them empty.
export PLACE_DENSITY = 0.55

# Slew and load margins in percent for every repair. The scan-enable tree that
# repair builds at placement ended 5% over the slew limit at sign-off's SS corner.
export SLEW_MARGIN = 15
export CAP_MARGIN = 10
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)scan_stitch.tcl

# Clock tree. The cells, clustering, layers and spacing rules of the tree are set in
# clock_tree.tcl. Timing is repaired after the SDC is read again behind the tree.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)post_cts.tcl
export OLM_SDC_FILE = $(SDC_FILE)
# Hold margin in ps, since hold inside a block reads a few ps worse in flat timing at the top
export HOLD_SLACK_MARGIN = 10

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Fill in every threshold, since each implant region needs its own fillers
export FILL_CELLS = $(foreach tag,L R SL,FILLERxp5_ASAP7_75t_$(tag) FILLER_ASAP7_75t_$(tag) \
  DECAPx1_ASAP7_75t_$(tag) DECAPx2_ASAP7_75t_$(tag) DECAPx4_ASAP7_75t_$(tag) DECAPx6_ASAP7_75t_$(tag) DECAPx10_ASAP7_75t_$(tag))

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)layer_rc.tcl
