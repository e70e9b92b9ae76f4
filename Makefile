PROJECT_DIR := $(CURDIR)
BUILD_DIR := $(PROJECT_DIR)/build/flow
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_CORES := 8

# The SDC reads the mode from the environment, as sign-off sets it.
export SIGNOFF_MODE ?= func

# The first flavour gives the flops and clock buffers. SLVT stays out until timing needs it.
export ASAP7_USE_VT ?= RVT LVT

RTL_FILES := $(wildcard $(PROJECT_DIR)/rtl/*.sv)
LEVELS := bf_lane pinedale_bf

.PHONY: all lane top clean-flow
all: lane top
lane: $(BUILD_DIR)/bf_lane/6_placed.odb $(BUILD_DIR)/bf_lane/timing_summary.txt
top: $(BUILD_DIR)/pinedale_bf/6_placed.odb $(BUILD_DIR)/pinedale_bf/timing_summary.txt

# SYNTHESIS
# The platform sets DONT_USE_CELLS outright, so the list goes on make's command line.
# DFFHQx4 is barred because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS_WORK := $(BUILD_DIR)/orfs
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
orfs_netlist = $(ORFS_WORK)/results/asap7/$(1)/base/1_2_yosys.v

.PHONY: $(foreach stage,synth floorplan pdn scan global_place scan_chains placed timing,$(addsuffix -$(stage),$(LEVELS)))
$(addsuffix -synth,$(LEVELS)): %-synth: $(BUILD_DIR)/%/1_synth.v
$(addsuffix -floorplan,$(LEVELS)): %-floorplan: $(BUILD_DIR)/%/2_floorplan.odb
$(addsuffix -pdn,$(LEVELS)): %-pdn: $(BUILD_DIR)/%/3_pdn.odb
$(addsuffix -scan,$(LEVELS)): %-scan: $(BUILD_DIR)/%/4_scan.odb
$(addsuffix -global_place,$(LEVELS)): %-global_place: $(BUILD_DIR)/%/5_global_place.odb
$(addsuffix -scan_chains,$(LEVELS)): %-scan_chains: $(BUILD_DIR)/%/5_scan_chains.odb
$(addsuffix -placed,$(LEVELS)): %-placed: $(BUILD_DIR)/%/6_placed.odb
$(addsuffix -timing,$(LEVELS)): %-timing: $(BUILD_DIR)/%/timing_summary.txt

$(BUILD_DIR)/%/1_synth.v: flow/%/config.mk $(RTL_FILES)
	$(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/$*/config.mk clean_synth
	$(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/$*/config.mk $(call orfs_netlist,$*)
	mkdir -p $(dir $@)
	cp $(call orfs_netlist,$*) $@
	cp $(ORFS_WORK)/reports/asap7/$*/base/synth_stat.txt $(dir $@)1_synth_stat.txt

# The top reads the lane as a black box, so a new lane view needs a new floorplan, not a new netlist.
$(BUILD_DIR)/pinedale_bf/1_synth.v: | $(BUILD_DIR)/bf_lane/views/bf_lane.lef $(BUILD_DIR)/bf_lane/views/bf_lane_slow.lib
$(BUILD_DIR)/pinedale_bf/2_floorplan.odb: $(BUILD_DIR)/bf_lane/views/bf_lane.lef $(BUILD_DIR)/bf_lane/views/bf_lane_slow.lib

# OPENROAD STAGES
# Each stage reads the previous stage's database and writes its own, with a log beside it.
openroad_stage = cd $(BUILD_DIR)/$* && PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LEVEL=$* NUM_CORES=$(NUM_CORES) \
	openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
	-log $(BUILD_DIR)/$*/$(1).log $(PROJECT_DIR)/flow/scripts/$(2).tcl

STAGE_COMMON := flow/scripts/load.tcl flow/%/settings.tcl flow/sdc/%.sdc

$(BUILD_DIR)/%/2_floorplan.odb: $(BUILD_DIR)/%/1_synth.v flow/scripts/floorplan.tcl flow/%/floorplan.tcl $(STAGE_COMMON)
	$(call openroad_stage,2_floorplan,floorplan)

$(BUILD_DIR)/%/3_pdn.odb: $(BUILD_DIR)/%/2_floorplan.odb flow/scripts/pdn.tcl $(STAGE_COMMON)
	$(call openroad_stage,3_pdn,pdn)

$(BUILD_DIR)/%/4_scan.odb: $(BUILD_DIR)/%/3_pdn.odb flow/scripts/scan.tcl $(STAGE_COMMON)
	$(call openroad_stage,4_scan,scan)

$(BUILD_DIR)/%/5_global_place.odb: $(BUILD_DIR)/%/4_scan.odb flow/scripts/global_place.tcl $(STAGE_COMMON)
	$(call openroad_stage,5_global_place,global_place)

$(BUILD_DIR)/%/5_scan_chains.odb: $(BUILD_DIR)/%/5_global_place.odb flow/scripts/scan_chains.tcl $(STAGE_COMMON)
	$(call openroad_stage,5_scan_chains,scan_chains)

$(BUILD_DIR)/%/6_placed.odb: $(BUILD_DIR)/%/5_scan_chains.odb flow/scripts/detail_place.tcl $(STAGE_COMMON)
	$(call openroad_stage,6_placed,detail_place)

$(BUILD_DIR)/%/timing_summary.txt: $(BUILD_DIR)/%/6_placed.odb flow/scripts/report_timing.tcl $(STAGE_COMMON)
	$(call openroad_stage,timing,report_timing)

# LANE VIEWS FOR THE TOP
.PHONY: bf_lane-views
bf_lane-views: $(BUILD_DIR)/bf_lane/views/bf_lane.lef

# An abstract and a timing model of the placed lane, until the routed views exist.
$(BUILD_DIR)/bf_lane/views/bf_lane.lef $(BUILD_DIR)/bf_lane/views/bf_lane_slow.lib &: $(BUILD_DIR)/bf_lane/6_placed.odb flow/scripts/views.tcl
	cd $(BUILD_DIR)/bf_lane && PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_LEVEL=bf_lane NUM_CORES=$(NUM_CORES) openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
	-log $(BUILD_DIR)/bf_lane/views.log $(PROJECT_DIR)/flow/scripts/views.tcl

# CHECKS
# CI: the lane through global placement, then the constraint, macro and supply checks and the floorplan targets.
.PHONY: ci-lane check-floorplan check-floorplan-top check-floorplan-bad
ci-lane: $(BUILD_DIR)/bf_lane/5_scan_chains.odb
	for mode in func shift; do \
	  cd $(BUILD_DIR)/bf_lane && SIGNOFF_MODE=$$mode CI_STAGE=5_scan_chains.odb \
	  PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_LEVEL=bf_lane NUM_CORES=$(NUM_CORES) openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
	  -log $(BUILD_DIR)/bf_lane/ci_$$mode.log $(PROJECT_DIR)/flow/scripts/ci_checks.tcl || exit 1; \
	  ! grep -E "STA-03(49|50|51|52)" $(BUILD_DIR)/bf_lane/ci_$$mode.log || exit 1; \
	done
	openroad -python -exit scripts/check_floorplan.py --level bf_lane --odb $(BUILD_DIR)/bf_lane/5_scan_chains.odb

check-floorplan: $(BUILD_DIR)/bf_lane/6_placed.odb
	openroad -python -exit scripts/check_floorplan.py --level bf_lane --odb $<

check-floorplan-top: $(BUILD_DIR)/pinedale_bf/6_placed.odb
	openroad -python -exit scripts/check_floorplan.py --level pinedale_bf --odb $<

# The bad case has pins on the wrong edges, plain flops, one chain, M7 routing and 70% utilization, and must fail.
check-floorplan-bad:
	openroad -python -exit scripts/check_floorplan.py --level bf_lane --case tests/cases/floorplan_bad --expect-fail

clean-flow:
	rm -rf $(BUILD_DIR)/bf_lane $(BUILD_DIR)/pinedale_bf $(ORFS_WORK)

.SECONDARY:
