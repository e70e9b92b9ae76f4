PROJECT_DIR := $(CURDIR)
BUILD_DIR := $(PROJECT_DIR)/build/flow
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
NUM_CORES := 8
PYTHON_EXE ?= python3

# The SDC reads the mode from the environment, as sign-off sets it.
export SIGNOFF_MODE ?= func

# The first flavour gives the flops and clock buffers. SLVT stays out until timing needs it.
export ASAP7_USE_VT ?= RVT LVT

RTL_FILES := $(wildcard $(PROJECT_DIR)/rtl/*.sv)
LEVELS := bf_lane pinedale_bf

LANE_VIEWS := $(addprefix $(BUILD_DIR)/bf_lane/views/,bf_lane.lef bf_lane_slow.lib bf_lane_fast.lib bf_lane_typical.lib)

# SOURCE STAMPS
# A new checkout dates every file anew, so the stages depend on a hash of each source and not on
# its date. The hash file is rewritten only when the content changes. A new one takes its source's
# date, so a build made before the stamps existed is not redone.
STAMP_DIR := $(BUILD_DIR)/stamps
stamp = $(patsubst %,$(STAMP_DIR)/%.sha256,$(patsubst $(PROJECT_DIR)/%,%,$(1)))

# The bare .SECONDARY below would let a missing stamp count as intermediate, and then its stage
# runs again. Naming every stamp here prevents that.
.NOTINTERMEDIATE: $(call stamp,$(RTL_FILES) $(wildcard flow/*/* scripts/*) $(LANE_VIEWS))

# The hash is checked on every call, under -n and -q as well, so that they judge the stages on content.
# Each call writes its own temporary file, since two makes in one checkout can check a stamp at once.
.PHONY: FORCE
$(STAMP_DIR)/%.sha256: FORCE
	+@$(if $(wildcard $*),,$(error $* is a listed source and does not exist))
	+@mkdir -p $(@D) && new=$@.$$$$.new && sha256sum $* > $$new && \
	  if [ ! -e $@ ]; then touch -r $* $$new; fi && \
	  if cmp -s $@ $$new; then rm $$new; else mv $$new $@; fi

.PHONY: all lane top signoff clean-flow
all: lane top
lane: $(BUILD_DIR)/bf_lane/final.gds $(LANE_VIEWS) $(BUILD_DIR)/bf_lane/final_timing.txt
top: $(BUILD_DIR)/pinedale_bf/final.gds $(BUILD_DIR)/pinedale_bf/final_timing.txt

# SYNTHESIS
# The platform sets DONT_USE_CELLS outright, so the list goes on make's command line.
# DFFHQx4 is barred because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS_WORK := $(BUILD_DIR)/orfs
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) WORK_HOME=$(ORFS_WORK) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"
orfs_netlist = $(ORFS_WORK)/results/asap7/$(1)/base/1_2_yosys.v

.PHONY: $(foreach stage,synth floorplan pdn scan global_place scan_chains placed timing cts grt drt eco final gds,$(addsuffix -$(stage),$(LEVELS)))
$(addsuffix -synth,$(LEVELS)): %-synth: $(BUILD_DIR)/%/1_synth.v
$(addsuffix -floorplan,$(LEVELS)): %-floorplan: $(BUILD_DIR)/%/2_floorplan.odb
$(addsuffix -pdn,$(LEVELS)): %-pdn: $(BUILD_DIR)/%/3_pdn.odb
$(addsuffix -scan,$(LEVELS)): %-scan: $(BUILD_DIR)/%/4_scan.odb
$(addsuffix -global_place,$(LEVELS)): %-global_place: $(BUILD_DIR)/%/5_global_place.odb
$(addsuffix -scan_chains,$(LEVELS)): %-scan_chains: $(BUILD_DIR)/%/5_scan_chains.odb
$(addsuffix -placed,$(LEVELS)): %-placed: $(BUILD_DIR)/%/6_placed.odb
$(addsuffix -timing,$(LEVELS)): %-timing: $(BUILD_DIR)/%/timing_summary.txt
$(addsuffix -cts,$(LEVELS)): %-cts: $(BUILD_DIR)/%/7_cts.odb
$(addsuffix -grt,$(LEVELS)): %-grt: $(BUILD_DIR)/%/8_grt.odb
$(addsuffix -drt,$(LEVELS)): %-drt: $(BUILD_DIR)/%/9_drt.odb
$(addsuffix -eco,$(LEVELS)): %-eco: $(BUILD_DIR)/%/9_eco.odb
$(addsuffix -final,$(LEVELS)): %-final: $(BUILD_DIR)/%/final.odb
$(addsuffix -gds,$(LEVELS)): %-gds: $(BUILD_DIR)/%/final.gds

$(BUILD_DIR)/%/1_synth.v: $(call stamp,flow/%/config.mk $(RTL_FILES))
	$(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/$*/config.mk clean_synth
	$(ORFS) DESIGN_CONFIG=$(PROJECT_DIR)/flow/$*/config.mk $(call orfs_netlist,$*)
	mkdir -p $(dir $@)
	cp $(call orfs_netlist,$*) $@
	cp $(ORFS_WORK)/reports/asap7/$*/base/synth_stat.txt $(dir $@)1_synth_stat.txt

# The top reads the lane as a black box, so a new lane view needs a new floorplan, not a new netlist.
# The views count by content too, so a lane rebuilt to the same layout leaves the top as it is.
$(BUILD_DIR)/pinedale_bf/1_synth.v: | $(BUILD_DIR)/bf_lane/views/bf_lane.lef $(BUILD_DIR)/bf_lane/views/bf_lane_slow.lib
$(call stamp,$(LANE_VIEWS)): $(LANE_VIEWS)
$(BUILD_DIR)/pinedale_bf/2_floorplan.odb: $(call stamp,$(LANE_VIEWS))

# OPENROAD STAGES
# Each stage reads the previous stage's database and writes its own, with a log beside it.
openroad_stage = cd $(BUILD_DIR)/$* && PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LEVEL=$* NUM_CORES=$(NUM_CORES) \
	openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
	-log $(BUILD_DIR)/$*/$(1).log $(PROJECT_DIR)/$(if $(findstring /,$(2)),$(2),flow/scripts/$(2)).tcl

STAGE_COMMON := $(call stamp,flow/scripts/load.tcl flow/scripts/liberty.tcl flow/%/settings.tcl flow/sdc/%.sdc)

# A stage named by its path under build/flow is the same file as its absolute target.
build/flow/%: $(BUILD_DIR)/% ;

$(BUILD_DIR)/%/2_floorplan.odb: $(BUILD_DIR)/%/1_synth.v $(call stamp,flow/scripts/floorplan.tcl flow/%/floorplan.tcl) $(STAGE_COMMON)
	$(call openroad_stage,2_floorplan,floorplan)

$(BUILD_DIR)/%/3_pdn.odb: $(BUILD_DIR)/%/2_floorplan.odb $(call stamp,flow/scripts/pdn.tcl) $(STAGE_COMMON)
	$(call openroad_stage,3_pdn,pdn)

$(BUILD_DIR)/%/4_scan.odb: $(BUILD_DIR)/%/3_pdn.odb $(call stamp,flow/scripts/scan.tcl) $(STAGE_COMMON)
	$(call openroad_stage,4_scan,scan)

$(BUILD_DIR)/%/5_global_place.odb: $(BUILD_DIR)/%/4_scan.odb $(call stamp,flow/scripts/global_place.tcl) $(STAGE_COMMON)
	$(call openroad_stage,5_global_place,global_place)

$(BUILD_DIR)/%/5_scan_chains.odb: $(BUILD_DIR)/%/5_global_place.odb $(call stamp,flow/scripts/scan_chains.tcl) $(STAGE_COMMON)
	$(call openroad_stage,5_scan_chains,scan_chains)

$(BUILD_DIR)/%/6_placed.odb: $(BUILD_DIR)/%/5_scan_chains.odb $(call stamp,flow/scripts/detail_place.tcl) $(STAGE_COMMON)
	$(call openroad_stage,6_placed,detail_place)

$(BUILD_DIR)/%/timing_summary.txt: $(BUILD_DIR)/%/6_placed.odb $(call stamp,flow/scripts/report_timing.tcl) $(STAGE_COMMON)
	$(call openroad_stage,timing,report_timing)

# CLOCK TREE, ROUTE AND FILL
# The tree, the top's balance in each mode, the repair in func, then the scan chains' hold repair
# in shift.
$(BUILD_DIR)/%/7_cts.odb: $(BUILD_DIR)/%/6_placed.odb \
	$(call stamp,flow/scripts/cts.tcl flow/scripts/cts_repair.tcl flow/scripts/cts_shift.tcl flow/scripts/scan_tree.tcl \
	  flow/%/clock_tree.tcl) \
	$(STAGE_COMMON)
	$(call openroad_stage,7_1_cts,cts)
	$(if $(filter pinedale_bf,$*),$(call openroad_stage,7_1_balance,clock_balance))
	$(if $(filter pinedale_bf,$*),export SIGNOFF_MODE=shift && $(call openroad_stage,7_1_balance_shift,clock_balance))
	$(call openroad_stage,7_2_cts_repair,cts_repair)
	$(call openroad_stage,7_3_cts_shift,cts_shift)

# The top balances its own registers to the partitions in a session of its own for each mode.
$(BUILD_DIR)/pinedale_bf/7_cts.odb: $(call stamp,flow/scripts/clock_balance.tcl flow/pinedale_bf/balance.tcl)

$(BUILD_DIR)/%/8_grt.odb: $(BUILD_DIR)/%/7_cts.odb $(call stamp,flow/scripts/grt.tcl) $(STAGE_COMMON)
	$(call openroad_stage,8_grt,grt)
	$(if $(filter pinedale_bf,$*),$(call openroad_stage,8_grt_again,flow/pinedale_bf/grt))

# The top routes again in full after its repair, in a session of its own.
$(BUILD_DIR)/pinedale_bf/8_grt.odb: $(call stamp,flow/pinedale_bf/grt.tcl)

$(BUILD_DIR)/%/9_drt.odb: $(BUILD_DIR)/%/8_grt.odb $(call stamp,flow/scripts/drt.tcl) $(STAGE_COMMON)
	$(call openroad_stage,9_drt,drt)

# ECO
# Repair on the routed database with its extracted parasitics, in func and then in shift.
$(BUILD_DIR)/%/9_drt.spef: $(BUILD_DIR)/%/9_drt.odb $(call stamp,flow/scripts/extract.tcl) $(STAGE_COMMON)
	export EXTRACT_STAGE=9_drt && $(call openroad_stage,9_drt_extract,extract)

$(BUILD_DIR)/%/9_eco_func.odb: $(BUILD_DIR)/%/9_drt.spef $(call stamp,flow/scripts/eco.tcl) $(STAGE_COMMON)
	export ECO_INPUT=9_drt ECO_OUTPUT=9_eco_func && $(call openroad_stage,9_eco_func,eco)

$(BUILD_DIR)/%/9_eco_func.spef: $(BUILD_DIR)/%/9_eco_func.odb $(call stamp,flow/scripts/extract.tcl) $(STAGE_COMMON)
	export EXTRACT_STAGE=9_eco_func && $(call openroad_stage,9_eco_func_extract,extract)

$(BUILD_DIR)/%/9_eco.odb: $(BUILD_DIR)/%/9_eco_func.spef $(call stamp,flow/scripts/eco.tcl) $(STAGE_COMMON)
	export SIGNOFF_MODE=shift ECO_INPUT=9_eco_func ECO_OUTPUT=9_eco && $(call openroad_stage,9_eco_shift,eco)

# The top's own ECO steps
$(BUILD_DIR)/pinedale_bf/9_eco_func.odb $(BUILD_DIR)/pinedale_bf/9_eco.odb: $(call stamp,flow/pinedale_bf/eco.tcl)

$(BUILD_DIR)/%/final.odb $(BUILD_DIR)/%/final.def $(BUILD_DIR)/%/final.spef &: $(BUILD_DIR)/%/9_eco.odb \
	$(call stamp,flow/scripts/final.tcl) $(STAGE_COMMON)
	$(call openroad_stage,10_final,final)

$(BUILD_DIR)/%/final_timing.txt: $(BUILD_DIR)/%/final.odb $(call stamp,flow/scripts/final_timing.tcl) $(STAGE_COMMON)
	$(call openroad_stage,final_timing,final_timing)

# GDS
# The technology file's LEF paths count from the DEF's folder, or the vias are lost without an error.
STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,$(subst VT,,$(ASAP7_USE_VT)),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
STREAM_GDS = $(foreach flavor,$(subst VT,,$(ASAP7_USE_VT)),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
TOP_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	$(BUILD_DIR)/bf_lane/views/bf_lane.lef

stream = $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD_DIR)/$(1)/klayout.lyt --lef-files $(STREAM_LEFS) $(2) --reference-dir $(BUILD_DIR)/$(1) && \
	$(PYTHON_EXE) flow/scripts/stream.py --def $(BUILD_DIR)/$(1)/final.def --lyt $(BUILD_DIR)/$(1)/klayout.lyt \
	  --top $(1) --gds $(3) --out $@ $(4) > $(BUILD_DIR)/$(1)/gds.log 2>&1 || (tail $(BUILD_DIR)/$(1)/gds.log; exit 1)

$(BUILD_DIR)/bf_lane/final.gds: $(BUILD_DIR)/bf_lane/final.def $(call stamp,flow/scripts/stream.py)
	$(call stream,bf_lane,,$(STREAM_GDS))

# The fakerams have no layout and stay black boxes. The lane's GDS goes first, so that the cells
# it shares with the top are taken once.
$(BUILD_DIR)/pinedale_bf/final.gds: $(BUILD_DIR)/pinedale_bf/final.def $(BUILD_DIR)/bf_lane/final.gds \
	$(call stamp,flow/scripts/stream.py)
	$(call stream,pinedale_bf,$(TOP_MACRO_LEFS),$(BUILD_DIR)/bf_lane/final.gds $(STREAM_GDS),--allow-empty 'fakeram.*')

# LANE VIEWS FOR THE TOP
# One session a corner, from the routed and extracted lane.
.PHONY: bf_lane-views
bf_lane-views: $(LANE_VIEWS)

$(LANE_VIEWS) &: $(BUILD_DIR)/bf_lane/final.odb $(BUILD_DIR)/bf_lane/final.spef \
	$(call stamp,flow/scripts/views.tcl flow/scripts/timing_model.tcl flow/scripts/abstract_obs.py \
	  flow/scripts/load.tcl flow/scripts/liberty.tcl flow/bf_lane/settings.tcl flow/sdc/bf_lane.sdc)
	for corner in slow fast typical; do \
	  cd $(BUILD_DIR)/bf_lane && VIEW_CORNER=$$corner PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_LEVEL=bf_lane NUM_CORES=$(NUM_CORES) \
	  openroad -exit -no_init -no_splash -threads $(NUM_CORES) \
	  -log $(BUILD_DIR)/bf_lane/views_$$corner.log $(PROJECT_DIR)/flow/scripts/views.tcl || exit 1; \
	done

# SIGN-OFF
# Both levels from a clean checkout to GDS, the installed sign-off on each, lane first, then the
# project's own checks on the routed databases.
# Under make -j 2 the lane's run overlaps the top's flow, so the two share the cores between them.
# SIGNOFF_RECORD=--record adds each run to runs/signoff.csv.
SIGNOFF_DIR := $(PROJECT_DIR)/build/signoff
SIGNOFF_RECORD ?=
.PHONY: signoff signoff-lane signoff-top
signoff: signoff-lane signoff-top
	$(MAKE) checks CHECKS_LANE_ODB=$(BUILD_DIR)/bf_lane/final.odb CHECKS_TOP_ODB=$(BUILD_DIR)/pinedale_bf/final.odb \
	  GRAY_SPEF=$(BUILD_DIR)/bf_lane/final.spef
signoff-lane: lane
	signoff run signoff/bf_lane.toml -j 6 $(SIGNOFF_RECORD) --out $(SIGNOFF_DIR)/bf_lane
signoff-top: top signoff-lane
	signoff run signoff/pinedale_bf.toml -j 14 $(SIGNOFF_RECORD) --out $(SIGNOFF_DIR)/pinedale_bf

# A release run applies the release bars and compares its figures with runs/signoff.csv, so it
# follows a recorded run of the same design (make signoff SIGNOFF_RECORD=--record).
.PHONY: release
release:
	signoff run signoff/bf_lane.toml --release -j 6 --out $(SIGNOFF_DIR)/bf_lane.release
	signoff run signoff/pinedale_bf.toml --release -j 14 --out $(SIGNOFF_DIR)/pinedale_bf.release

# LAYOUT PICTURES
.PHONY: pictures
pictures: doc/images/bf_lane.png doc/images/pinedale_bf.png
doc/images/%.png: $(BUILD_DIR)/%/final.def $(call stamp,scripts/layout_picture.py)
	mkdir -p $(dir $@)
	$(PYTHON_EXE) scripts/layout_picture.py --def $< --out $@ \
	  $(addprefix --lef ,$(STREAM_LEFS) $(if $(filter pinedale_bf,$*),$(TOP_MACRO_LEFS)))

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

-include scripts/ci.mk
-include scripts/checks.mk
-include scripts/reports.mk
-include scripts/bench.mk
-include scripts/handoff.mk
-include scripts/boundary.mk
