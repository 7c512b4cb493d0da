export DESIGN_NAME = oga_top
include $(dir $(lastword $(MAKEFILE_LIST)))/../common.mk

# SYNTHESIS
# The partitions and the PLL enter as macros, declared by their Liberty views, so their sources stay out.
export VERILOG_FILES = $(filter-out $(addprefix $(ROOT_DIR)/rtl/,oga_tile%.sv oga_frontend%.sv oga_sram_128x64.sv), \
                         $(sort $(wildcard $(ROOT_DIR)/rtl/*.sv)))
export SDC_FILE = $(ROOT_DIR)/constraints/oga_top/flow.sdc

# MACRO VIEWS
export ABSTRACT_DIR ?= $(ROOT_DIR)/build/oga_top/abstract
export PLL_VIEW_DIR ?= $(ROOT_DIR)/views
export ADDITIONAL_LEFS = $(ABSTRACT_DIR)/oga_frontend.lef $(ABSTRACT_DIR)/oga_tile.lef $(PLL_VIEW_DIR)/oga_pll.lef
export ADDITIONAL_LIBS = $(ABSTRACT_DIR)/oga_frontend_ss.lib $(ABSTRACT_DIR)/oga_tile_ss.lib $(PLL_VIEW_DIR)/oga_pll_ss.lib
export FAST_MACRO_LIBS = $(ABSTRACT_DIR)/oga_frontend_ff.lib $(ABSTRACT_DIR)/oga_tile_ff.lib $(PLL_VIEW_DIR)/oga_pll_ff.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)

# FLOORPLAN
# floorplan.tcl sets the die from the partitions' outlines.
export PRE_FLOORPLAN_TCL = $(ROOT_DIR)/flow/oga_top/floorplan.tcl
export TOP_CHANNEL = 10
export TOP_EAST_COLUMN = 24
export TOP_EDGE_MARGIN = 5
export PLL_HALO = 4
export MACRO_PLACEMENT_TCL = $(ROOT_DIR)/flow/oga_top/macros.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(ROOT_DIR)/flow/oga_top/pdn.tcl
export POST_PDN_TCL = $(ROOT_DIR)/flow/oga_top/bumps.tcl
export PRE_IO_PLACEMENT_TCL = $(ROOT_DIR)/flow/oga_top/pins.tcl
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# Distribution nets run to all four tiles, and routing adds to their slew, so every repair before routing
# leaves 20% of the slew limit in hand.
export SLEW_MARGIN = 20
# The top stitches its own chains by clock domain, before the ports are buffered.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(ROOT_DIR)/flow/oga_top/scan_stitch.tcl
# A tile chain holds 1,492 flops and a front-end chain 1,592, so these shares of the top's 3,111 core flops
# bring every chain to about 1,746.
export TOP_SCAN_TILE_SHARE = 256
export TOP_SCAN_FRONTEND_SHARE = 156
export POST_GLOBAL_PLACE_TCL =
export PLACE_DENSITY = 0.55

# CLOCK TREE
# The partitions stay sinks of the tree builder, which reads their insertion delay from the views.
export TREE_MACRO_MASTERS =
export TREE_CLOCK_PORTS = clk_out_west clk_out_east
export TREE_PARTITION_MASTERS = oga_tile oga_frontend
export TREE_PARTITION_CLOCK_PIN = clk
export TREE_PARTITION_BUFFER = BUFx24_ASAP7_75t_L
# The tree builder stops splitting a region once it holds 15 sinks, so sparse registers across the die hung
# on leaf wires of up to 90 um at 175 ps of slew (top-eco-3); its cluster settings did not change that. Sinks
# over 20 um from their leaf buffer get buffers of their own (cts_post.tcl). At 25 um one timer register still
# saw 61.3 ps of clock slew at TT (top-eco-4).
export TREE_LEAF_REACH = 20
export TREE_LEAF_BUFFER = BUFx12f_ASAP7_75t_L
# Port registers are held within 20 ps of the mean arrival at the tree stage (cts_port_registers.tcl), which
# leaves the rest of sign-off's 45.45 ps window for routing.
export TREE_PORT_WINDOW = 20
export TREE_PORT_CLOCKS = clk_core
export TREE_PORT_IGNORE = scan_.*|test_mode|rst_n|presetn
export ECO_CLOCK_REPAIR = 1
# The routed clock wires moved a readout slot register from within 20 ps to 49.4 ps (top-eco-10), so the ECO
# steps port registers again on its extracted wires, in every round but the last, where they lie over 35 ps
# from the mean: that leaves 10 ps of sign-off's window for one more route.
export ECO_PORT_WINDOW = 35
# The ECO's routing moves every wire, and eleven long distribution nets of top-eco-4 ended up to 56 ps over the
# slew limit after a repair with 5% in hand, so the top repairs slew with 20%.
export ECO_SLEW_MARGIN = 20
# top-eco-7 ended with 4.9 ps of hold in the ECO's own timing and -2.3 ps at FF in sign-off's functional mode,
# so the top's ECO repairs hold with 10 ps beyond the flow's margin.
export ECO_HOLD_MARGIN = 10
# In top-eco-9 and top-eco-10 each round's hold buffers on the trunk from a readout slot flag to a tile's clock
# gate (shared with its activity timer, whose late clock wants the hold) cost 30 to 35 ps of setup once routed,
# against the 15 ps margin that the repair kept. Hold buffers now go only where 45 ps of setup slack is left.
export ECO_HOLD_SETUP_MARGIN = 45
# With that margin the repair added nothing at the front end's detection_valid pin, which top-eco-15 left
# 15.7 ps short of hold after two rounds. The hold ladder steps such an endpoint with single buffers, slowest
# first, while the pin keeps 15 ps of setup, the ECO's setup margin.
export ECO_HOLD_LADDER = BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL
export ECO_HOLD_LADDER_SETUP = 15
# The third round and later ones, where needed, first take setup paths off their high-fanout buffers and split
# nets over their slew limit on the extracted wires (flow/eco_structural.tcl), as the front end's do. The fourth
# and fifth also give a net of fewer than four loads over its limit a buffer halfway along: in top-eco-18 one such
# net (net2742, 129 um to one load, 360.6 ps) stood at the start of rounds 2 and 3, the third round's reroute
# cleared it, and a later reroute of the whole block brought it back.
export ECO_STRUCTURAL = 3 4 5
export ECO_STRUCTURAL_REPEATER = 4 5
# A round is clean only with every port register within 35 ps of the mean, as the rounds' port step keeps them,
# and the fourth and fifth rounds give a late one's clock path the leaf buffer's drive (flow/eco_clock.tcl),
# keeping setup and hold at 10 ps or more (or where they were, if lower). In top-eco-18 three rounds left
# u_readout_stage.stage[1] 65.5 ps late behind a BUFx2 that repair had put on its clock wire, where no port step
# could move it.
export ECO_CLOCK_WINDOW = 35
export ECO_CLOCK_ROUNDS = 4 5
export ECO_CLOCK_SLACK = 10

# GDS
# The PLL is a black box with no layout here, and the grid macros inside the partitions have none either.
export ADDITIONAL_GDS = $(ROOT_DIR)/build/oga_tile/results/asap7/oga_tile/eco/6_final.gds \
                        $(ROOT_DIR)/build/oga_frontend/results/asap7/oga_frontend/eco/6_final.gds
export GDS_ALLOW_EMPTY = (fake.*|oga_pll)
