export DESIGN_NAME = fcg_engine
export DESIGN_NICKNAME = fcg_engine

include $(PROJECT_ROOT)/flow/common/asap7.mk

# SOURCES
export VERILOG_FILES = $(ENGINE_VERILOG_FILES)
export SDC_FILE = $(PROJECT_ROOT)/flow/fcg_engine/func.sdc
export FLOW_SDC_FILE = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 909

# MACROS
MACRO_NAMES = fakeram_256x64 fakeregfile_128x64 fakeram7_128x64
export MACRO_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export MACRO_LIBS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# FLOORPLAN
export ENGINE_UTILIZATION ?= 54
export ENGINE_CORE_MARGIN ?= 1.08
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/fcg_engine/floorplan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
# The pin script runs as FOOTPRINT_TCL, so that ORFS places no pin itself.
export FOOTPRINT_TCL = $(PROJECT_ROOT)/flow/fcg_engine/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/fcg_engine/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.08
export FRAME_CHANNEL_WIDTH ?= 12.0
export FRAME_ROW_GAP ?= 0.54
export PDN_TCL = $(PROJECT_ROOT)/flow/fcg_engine/pdn.tcl
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY ?= 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export POST_RESIZE_TCL = $(PROJECT_ROOT)/flow/common/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/release_blockages.tcl
export SCAN_CHAINS = core_clk:scan_in[0]:scan_out[0] core_clk:scan_in[1]:scan_out[1] \
                     core_clk:scan_in[2]:scan_out[2] core_clk:scan_in[3]:scan_out[3]

# The scan outputs get their port buffers at the stitch, and repair must not
# take out the port buffers.
export SCAN_OUT_BUFFER = BUFx4_ASAP7_75t_L
export SKIP_BUFFER_REMOVAL = 1

# CLOCK TREE
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/common/pre_cts.tcl
