# Bubaque-IRX flow settings

IRX_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
IRX_BUILD ?= $(IRX_ROOT)/build/irx_top
export IRX_ROOT
export IRX_BUILD
export IRX_FLOW = $(IRX_ROOT)/flow/irx_top

# Design
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = irx_top
export DESIGN_NICKNAME = irx_top
IRX_RTL ?= $(sort $(wildcard $(IRX_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(IRX_RTL)
export SDC_FILE = $(IRX_ROOT)/flow/constraints/irx_top.sdc
export IRX_SDC = $(SDC_FILE)
export NUM_CORES = 8
export OR_SEED = 1

# Libraries, with the SRAM views at every corner.
# The SRAM views come from the kit, because the flow's copy of its Liberty
# gives A_DOUT a max_capacitance of 6.4e-14 pF.
IRX_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
IRX_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(IRX_SRAM_DIR)/lef/$(IRX_SRAM).lef
export ADDITIONAL_LIBS = $(IRX_SRAM_DIR)/lib/$(IRX_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_SLOW_LIBS = $(IRX_SRAM_DIR)/lib/$(IRX_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(IRX_SRAM_DIR)/lib/$(IRX_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(IRX_SRAM_DIR)/lib/$(IRX_SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(IRX_SRAM_DIR)/gds/$(IRX_SRAM).gds
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HDL_FRONTEND = slang
# Keep every module, so that the sixteen cube ports keep their own copy of
# registers that flat synthesis would merge into one flop for the whole die
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Map register arrays to flip-flops right after reading, so that each word
# keeps its RTL name for the comparison with the RTL
export SYNTH_CANONICALIZE_TCL = $(IRX_FLOW)/synth_names.tcl
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 7407
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS += sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*

# Floorplan
-include $(IRX_BUILD)/outline.mk
export IRX_UTILIZATION = 53
export IRX_PLACE_GROWTH = 1.20
# Growth by placement's own repair, before the trees
export IRX_PLACED_GROWTH = 1.08
export IRX_RING_GAP = 50
export IRX_MOST_PADS = 24
export IRX_CHANNEL_DEPTH = 120
# Gap between the strips of a back-to-back pair: the kit's N-well spacing
# to another net (NW.b1, 1.8 um) rounded up to half a row
export IRX_STRIP_GAP = 1.89
# Global routing tile: 15 Metal2 tracks of 0.48 um
export IRX_ROUTING_TILE = 7.2
export IRX_CHANNEL_DENSITY = 35
export IRX_WEST_CORRIDOR = 30
export MAKE_TRACKS = $(IRX_FLOW)/tracks.tcl
export FASTROUTE_TCL = $(IRX_FLOW)/routing.tcl
export FOOTPRINT_TCL = $(IRX_FLOW)/floorplan.tcl
export TAPCELL_TCL = $(IRX_FLOW)/tapcell.tcl
export SKIP_REPAIR_TIE_FANOUT = 1
export DONT_BUFFER_PORTS = 1
export POST_FLOORPLAN_TCL = $(IRX_FLOW)/scan.tcl
export MACRO_PLACEMENT_TCL = $(IRX_FLOW)/macros.tcl
export PDN_TCL = $(IRX_FLOW)/pdn.tcl

# Wire parasitics of every estimate, fitted to the sign-off's extraction
export LAYER_PARASITICS_FILE = $(IRX_FLOW)/set_rc.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(IRX_FLOW)/channel_density.tcl
export POST_GLOBAL_PLACE_TCL = $(IRX_FLOW)/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(IRX_FLOW)/channels.tcl

# The detailed improver moves a few grouped cells out of their channel
export ENABLE_DPO = 0

# Routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Clock trees
# The trees are built by hand in PRE_CTS_TCL (see clock_tree.tcl). The tree
# builder is then pointed at the first core_clk trunk net, which has a single
# sink, so it adds nothing. Its other flags keep the kit's fanout limit of 8
# in case it is ever pointed at a real net.
export CTS_ARGS = -clk_nets clktree_core_trunk_0_net -sink_clustering_enable \
  -sink_clustering_size 8 -sink_clustering_max_diameter 60 -distance_between_buffers 200
export PRE_CTS_TCL = $(IRX_FLOW)/pre_cts.tcl
# Setup and hold are repaired after the trees, with the constraints read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(IRX_FLOW)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
# Slew and capacitance are repaired after the trees with a margin for the
# extracted wires, which came out longer than the estimates on the first
# layout. Placement's own repair keeps none, since with it the repair took
# three times as long.
export IRX_SLEW_MARGIN = 20
export IRX_CAP_MARGIN = 20
# Setup keeps the plan's 0.3 ns for the 140 MHz timing ECO
export SETUP_SLACK_MARGIN = 0.3
# Timing repair keeps the design-rule repair's buffers. Removing them left
# 183 nets with fanouts of up to 30 on the first closure layout.
export SKIP_BUFFER_REMOVAL = 1

# Global routing: the layer adjustments are set here, where the placer no
# longer reads them. Setup and hold are repaired again on the global routes.
export PRE_GLOBAL_ROUTE_TCL = $(IRX_FLOW)/pre_grt.tcl
export SKIP_INCREMENTAL_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill cells without decap cells, which break Metal1 spacing
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# Reports: the project's checks and sign-off measure the final layout
export SKIP_REPORT_METRICS = 1
