export DESIGN_NAME = ebino_fcg
export DESIGN_NICKNAME = ebino_fcg

include $(PROJECT_ROOT)/flow/common/asap7.mk

# SOURCES
export VERILOG_FILES = $(TOP_VERILOG_FILES)
export SDC_FILE = $(PROJECT_ROOT)/flow/ebino_fcg/func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 909

# ENGINE VIEWS
# The engine is a hardened block here, read from its placed views. Its
# Liberty view in ADDITIONAL_LIBS also makes synthesis treat it as a black box.
export BLOCK_LEFS = $(ENGINE_VIEWS)/fcg_engine.lef
export SLOW_BLOCK_LIBS = $(ENGINE_VIEWS)/fcg_engine_slow.lib
export FAST_BLOCK_LIBS = $(ENGINE_VIEWS)/fcg_engine_fast.lib
export TYP_BLOCK_LIBS = $(ENGINE_VIEWS)/fcg_engine_typ.lib
export ADDITIONAL_GDS = $(ENGINE_GDS)

# The engine's sources are read along with the top's, and their memories must
# resolve as black boxes too, although no memory stands at this level.
MACRO_NAMES = fakeram_256x64 fakeregfile_128x64 fakeram7_128x64
export MACRO_LEFS =
export MACRO_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# FLOORPLAN
export TOP_WEST_STRIP ?= 30.0
export TOP_BAND_HEIGHT ?= 31.0
export TOP_CHANNEL_WIDTH ?= 10.0
export TOP_EDGE_STRIP ?= 4.32
export TOP_CORE_MARGIN ?= 2.16
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/ebino_fcg/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
# The pin script runs as FOOTPRINT_TCL, so that ORFS places no pin itself.
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/ebino_fcg/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/ebino_fcg/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PROJECT_ROOT)/flow/ebino_fcg/pdn.tcl
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# The engines leave only M7 above them, so the routability mode reads every
# tile over an engine as overflowed and inflates the top's cells for nothing.
export PLACE_DENSITY ?= 0.55
export GPL_ROUTABILITY_DRIVEN = 0
# Each lane is placed in a region under its pins (lane_regions.tcl); the
# regions go again after global placement (place_band.tcl).
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/ebino_fcg/lane_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/ebino_fcg/place_band.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/common/place_repair.tcl
export SCAN_CHAINS = core_clk:scan_in[32]:scan_out[32] core_clk:scan_in[33]:scan_out[33] \
                     pclk:scan_in[34]:scan_out[34]
# The scan pins stand at the south-west corner, and a chain that ends across
# the die misses its port budget in functional mode, so the chains fold back.
export SCAN_FOLD = 1

# Long nets between the band and the lanes came out of detailed route with
# slews up to 785 ps, after repair at global route had met the 320 ps limit
# on its own estimate, so repair keeps a margin.
export SLEW_MARGIN = 25
export CAP_MARGIN = 20

# CLOCK TREE
# One H-tree feeds the engines and the top's branches from a tap per column.
# Each branch's delay chain matches its registers to the engines'.
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_L
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/ebino_fcg/pre_cts.tcl
# A net of the tree whose registers lie farther than the reach from its
# driver is split into groups at most the span wide, each behind a leaf
# buffer, on a binary tree of node buffers (flow/common/leaf_split.tcl).
export CLOCK_LEAF_REACH = 60
export CLOCK_LEAF_SPAN = 40
export CLOCK_LEAF_LOADS = 12
export CLOCK_LEAF_CELL = BUFx6f_ASAP7_75t_L
export CLOCK_NODE_CELL = BUFx12f_ASAP7_75t_L
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/ebino_fcg/post_cts.tcl

# GLOBAL ROUTE
# M2 and M3 keep a fifth of their tracks in the channels and edge strips, so
# that the lane outputs' long wires take M4 and M5 there.
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/ebino_fcg/grt_layers.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/ebino_fcg/pre_final_report.tcl
