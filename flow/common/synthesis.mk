# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 1
export CLOCK_GATES ?= 1
export CLOCK_GATE_MIN_FLOPS ?= 8
ifeq ($(CLOCK_GATES),1)
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/common/synth.tcl
endif
