export DESIGN_NAME = pinedale_bf
export PLATFORM = asap7

# RTL
RTL_DIR ?= $(PROJECT_DIR)/rtl
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(RTL_DIR)/bf_pkg.sv $(filter-out %/bf_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/flow/sdc/pinedale_bf.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# HARDENED LANE AND SRAMS
LANE_VIEWS ?= $(BUILD_DIR)/bf_lane/views
export SYNTH_BLACKBOXES = bf_lane
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(LANE_VIEWS)/bf_lane.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(LANE_VIEWS)/bf_lane_slow.lib

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT ?= RVT LVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
