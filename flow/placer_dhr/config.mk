TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPOSITORY := $(abspath $(TOP_FLOW_DIR)/../..)
BUILD_ROOT ?= $(REPOSITORY)/build

export PLATFORM = asap7
export DESIGN_NAME = placer_dhr
export DESIGN_NICKNAME = placer_dhr
export NUM_CORES ?= 4

# VIEWS
# Partition abstracts come from the partitions' own runs (ORFS
# generate_abstract), the PHY views from views/.
PARTITION_RESULTS ?= $(BUILD_ROOT)/orfs/results/asap7
PLANE_ENGINE_LEF ?= $(PARTITION_RESULTS)/plane_engine/base/plane_engine.lef
PLANE_ENGINE_LIB ?= $(PARTITION_RESULTS)/plane_engine/base/plane_engine_slow.lib
PLANE_ENGINE_FAST_LIB ?= $(PARTITION_RESULTS)/plane_engine/base/plane_engine_fast.lib
PLANE_ENGINE_GDS ?= $(PARTITION_RESULTS)/plane_engine/base/6_final.gds
# The forward unit stands as its timing ECO, the layout that its own sign-off
# judges.
FORWARD_UNIT_VARIANT ?= eco
FORWARD_UNIT_LEF ?= $(PARTITION_RESULTS)/forward_unit/$(FORWARD_UNIT_VARIANT)/forward_unit.lef
FORWARD_UNIT_LIB ?= $(PARTITION_RESULTS)/forward_unit/$(FORWARD_UNIT_VARIANT)/forward_unit_slow.lib
FORWARD_UNIT_FAST_LIB ?= $(PARTITION_RESULTS)/forward_unit/$(FORWARD_UNIT_VARIANT)/forward_unit_fast.lib
FORWARD_UNIT_GDS ?= $(PARTITION_RESULTS)/forward_unit/$(FORWARD_UNIT_VARIANT)/6_final.gds
RX_PHY_FAST_LIB ?= $(REPOSITORY)/views/rx_phy_ff.lib
RX_PHY_TYP_LIB ?= $(REPOSITORY)/views/rx_phy_tt.lib
RX_PHY_LEF ?= $(REPOSITORY)/views/rx_phy.lef
RX_PHY_LIB ?= $(REPOSITORY)/views/rx_phy_ss.lib
PLATFORM_HOME ?= $(FLOW_HOME)/platforms
SRAM_256X128_LEF = $(PLATFORM_HOME)/asap7/lef/fakeram_256x128.lef
SRAM_256X64_LEF = $(PLATFORM_HOME)/asap7/lef/fakeram_256x64.lef

export ADDITIONAL_LEFS += $(SRAM_256X128_LEF) $(SRAM_256X64_LEF) \
  $(PLANE_ENGINE_LEF) $(FORWARD_UNIT_LEF) $(RX_PHY_LEF)
# The engine's phasor SRAM wrapper stands among the RTL files, so its view is
# read although the top holds no such SRAM.
SRAM_LIBS = $(PLATFORM_HOME)/asap7/lib/NLDM/fakeram_256x128.lib \
  $(PLATFORM_HOME)/asap7/lib/NLDM/fakeram_256x64.lib \
  $(PLATFORM_HOME)/asap7/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LIBS += $(SRAM_LIBS) $(PLANE_ENGINE_LIB) $(FORWARD_UNIT_LIB) $(RX_PHY_LIB)
# Partition and SRAM layouts join the top's GDS. The PHY is a black box and
# the SRAMs have no layout in the kit, so both keep their LEF outlines.
export ADDITIONAL_GDS = $(PLANE_ENGINE_GDS) $(FORWARD_UNIT_GDS)
export GDS_ALLOW_EMPTY = fakeram.*|rx_phy

# SYNTHESIS
# Modules are kept whole, so that the receive logic and the strip's muxes
# keep their instance paths for the floorplan's queries. The partitions enter
# by their Liberty views, never by their RTL.
PARTITION_RTL = $(REPOSITORY)/rtl/plane_engine.sv $(REPOSITORY)/rtl/forward_unit.sv
export VERILOG_FILES = $(filter-out $(PARTITION_RTL),$(sort $(wildcard $(REPOSITORY)/rtl/*.sv)))
export SDC_FILE ?= $(REPOSITORY)/constraints/placer_dhr_func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_OPERATIONS_ARGS = -booth -extra-map $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
export ABC_CLOCK_PERIOD_IN_PS = 941

# CORNERS
# Synthesis maps at the slow corner. Later stages read both ends, each with the
# partitions' view written at that corner alone.
export CORNER = WC
ifeq ($(words $(wildcard $(PLANE_ENGINE_FAST_LIB) $(FORWARD_UNIT_FAST_LIB))),2)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PLANE_ENGINE_LIB) $(FORWARD_UNIT_LIB) $(RX_PHY_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PLANE_ENGINE_FAST_LIB) $(FORWARD_UNIT_FAST_LIB) $(RX_PHY_FAST_LIB)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(PLANE_ENGINE_LIB:_slow.lib=_typ.lib) \
  $(FORWARD_UNIT_LIB:_slow.lib=_typ.lib) $(RX_PHY_TYP_LIB)
endif

# FLOORPLAN
# The outline, macro slots, keep-outs and bump lattice come from the
# partitions' and the PHY's abstracts through the floorplan generator.
export TOP_PLAN_DIR ?= $(BUILD_ROOT)/placer_dhr/plan
TOP_PLAN := $(shell python3 $(TOP_FLOW_DIR)/floorplan.py --out $(TOP_PLAN_DIR) \
  --plane-engine-lef $(PLANE_ENGINE_LEF) --forward-unit-lef $(FORWARD_UNIT_LEF) \
  --rx-phy-lef $(RX_PHY_LEF) --sram-256x128-lef $(SRAM_256X128_LEF) --sram-256x64-lef $(SRAM_256X64_LEF))
export DIE_AREA = $(wordlist 1,4,$(TOP_PLAN))
export CORE_AREA = $(wordlist 6,9,$(TOP_PLAN))
export FOOTPRINT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export PRE_TAPCELL_TCL = $(TOP_FLOW_DIR)/keepouts.tcl
export RECEIVE_LOGIC ?= u_receive_fifo u_core_reset_word u_link_reset_word u_word_clock_mux
export SLICE_LOGIC ?= u_receive_slice
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# SCAN
# The top's own four chains take scan ports 12 to 15. The word-clock flops
# make up chain 15 alone.
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/../scan_replace.tcl
export SCAN_CHAINS = 4
export SCAN_FIRST_PORT = 12
export SCAN_OWN_CHAIN_CLOCK = u_word_clock_mux
export SCAN_ENABLE_FREE = 1

# POWER
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/ground_join.tcl

# PLACEMENT
export PLACE_DENSITY ?= 0.55
# Routed slews at SS ran up to 20% over the estimates that repair had met,
# on about a hundred pins of the strip's bank muxes (R13).
export SLEW_MARGIN = 20
export CAP_MARGIN = 10
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place_pre.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/place_post.tcl

# CLOCK TREE
export FLOW_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(TOP_FLOW_DIR)/cts_post.tcl
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 12
# Port registers more than 35 ps from the mean clock arrival move with their
# whole leaf up their branch after the tree build (cts_post.tcl; sign-off
# allows 47 ps). A buffer of their own, the forward unit's way, hung 345 ps of
# wire below a far branch point behind the top's delay chain and clocked the
# result registers 400 ps after the mean (trial on the partitions' base
# views), so the top moves leaves only.
export PORT_CLOCK_LIMIT = 35
export PORT_CLOCK_LEAD = 40
export PORT_CLOCK_MOVE_LEAVES = 1
# Each moved leaf takes its clock through a BUFx12f of its own beside its new
# tap, about 20 ps at SS, so that its wire loads no tree net (R38).
export PORT_CLOCK_LEAF_REPEATER = 20
# SRAM clock branches start with a repeater beside their tree buffer and
# repeat every 80 um, so that their wires load no tree net: unrepeated, eight
# of the twelve SRAMs hung 6 to 104 um of wire each on one third-level buffer,
# which then drove 134 fF and clocked its registers 300 ps after the mean
# (R38 top, global routing).
export SRAM_CLOCK_REPEAT = 80
# A tree buffer that drives registers only stands at their centroid when the
# builder left it more than 20 um away (cts_post.tcl): the spectrum and
# wavenumber write registers and the word-clock capture registers were
# slewed to 60.6 to 86.3 ps at TT behind such buffers, against 60 ps (R38).
export CLOCK_LEAF_OFFSET = 20
# The first repeater of an SRAM branch stands 5 um along its way rather than
# beside its tap, and the k-th repeater of a moved port leaf on one tap k
# times two rows across the rows: four port-leaf repeaters, an SRAM branch
# and the tree buffer that they hang on stood at one row end beside an SRAM,
# and VDD there dropped 2.106% against the top's 2% (R38). With one 5 um step
# along the rows for all, VSS there dropped 2.152% (R44).
export CLOCK_REPEATER_SPREAD = 5
# The partitions' clock pins get a tree of their own with a repeater every
# 40 um, apart from the tree build, and the top's tree a delay chain at the
# port (cts_pre.tcl, clock_align.tcl). The tree builder counts the clock
# gates as macro sinks and by default clusters up to four of them within
# 518 um; each gets a leaf of its own (R12 hung an engine's clock pin 130 um
# away behind such a leaf, when the partitions were sinks of the same tree).
# With the H-tree depth left to the builder, one third-level branch drove 18
# leaf buffers over a 90 um square in the strip's north end, their inputs
# slewed to 267 ps, and the result registers behind them were clocked 105 ps
# after the mean. With four fixed levels the same trial met setup after the
# tree build (-6.4 ps before) and its hold repair started from -150.3 ps
# against -176.8 ps (R20 trial on the partitions' base views).
export PARTITION_CLOCK_STEP = 40
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -macro_clustering_max_diameter 40 -num_static_layers 4

# ROUTING
# The repair and antenna repair after global routing run in the top's own
# hook, with a second hold pass and the crossings bounded.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_post.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1

# FINISHING
# M8 and M9 carry no resistance in the platform, which stops the drop
# analysis of the final report.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
export SKIP_REPORT_METRICS = 1

# HOOK DEPENDENCIES
TOP_RESULTS = $(WORK_HOME)/results/asap7/$(DESIGN_NICKNAME)/base
$(TOP_RESULTS)/2_1_floorplan.odb: $(TOP_PLAN_DIR)/plan.tcl $(TOP_FLOW_DIR)/pins.tcl
$(TOP_RESULTS)/2_2_floorplan_macro.odb: $(TOP_FLOW_DIR)/macro_place.tcl
$(TOP_RESULTS)/2_3_floorplan_tapcell.odb: $(TOP_FLOW_DIR)/keepouts.tcl
$(TOP_RESULTS)/2_4_floorplan_pdn.odb: $(TOP_FLOW_DIR)/pdn.tcl $(TOP_FLOW_DIR)/ground_join.tcl
$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_FLOW_DIR)/../scan_stitch.tcl $(TOP_FLOW_DIR)/place_pre.tcl \
  $(TOP_FLOW_DIR)/place_post.tcl $(TOP_FLOW_DIR)/crossing_bounds.tcl
$(TOP_RESULTS)/4_1_cts.odb: $(TOP_FLOW_DIR)/../cts_pre.tcl $(TOP_FLOW_DIR)/cts_pre.tcl $(TOP_FLOW_DIR)/../cts_post.tcl \
  $(TOP_FLOW_DIR)/cts_post.tcl $(TOP_FLOW_DIR)/clock_align.tcl $(TOP_FLOW_DIR)/clock_levels.tcl \
  $(TOP_FLOW_DIR)/test_clock_advance.tcl \
  $(TOP_FLOW_DIR)/../port_clock_eco.tcl $(TOP_FLOW_DIR)/../port_registers.tcl $(TOP_FLOW_DIR)/crossing_bounds.tcl
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_FLOW_DIR)/grt_pre.tcl $(TOP_FLOW_DIR)/grt_post.tcl $(TOP_FLOW_DIR)/crossing_bounds.tcl
