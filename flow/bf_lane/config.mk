export DESIGN_NAME = bf_lane
export PLATFORM = asap7

# RTL
RTL_DIR ?= $(PROJECT_DIR)/rtl
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(RTL_DIR)/bf_pkg.sv $(filter-out %/bf_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/bf_lane.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT ?= RVT LVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
