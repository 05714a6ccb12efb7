# PLATFORM
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/asap7
export ASAP7_USE_VT = LVT RVT SLVT

# LIBRARIES AND CORNERS
# Synthesis maps at the slow corner, the later stages repair at slow and
# fast. The typical list serves only the block views.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(SLOW_BLOCK_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(FAST_BLOCK_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(TYP_BLOCK_LIBS)
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(SLOW_BLOCK_LIBS)
export ADDITIONAL_LEFS = $(MACRO_LEFS) $(BLOCK_LEFS)
export GDS_ALLOW_EMPTY = fake.*

include $(PROJECT_ROOT)/flow/common/synthesis.mk

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# PLACEMENT
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN ?= 15
export SETUP_SLACK_MARGIN ?= 0
export PLACE_SETUP_MARGIN ?= 60
export SCAN_PORTS_FREE = 1

# LATER STAGES
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export SKIP_REPORT_METRICS ?= 0
