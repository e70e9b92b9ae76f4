# REPORTS
# Figures for the documents and run records, from the routed databases and the sign-off outputs.
REPORTS_DIR ?= $(PROJECT_DIR)/build/reports
REPORTS_SIGNOFF_DIR ?= $(PROJECT_DIR)/build/signoff

.PHONY: cell-table cell-table-bad gray-report gray-report-bad

# CELLS BY KIND
# The table in doc/specification.rst is rewritten in place. CELL_TABLE_SOURCE names the runs that
# made the databases, and goes into the table's caption.
CELL_TABLE_SOURCE ?= the lane of runs/r11 and the top of runs/r14, on the flow of commit 74fd267
CELL_KINDS := openroad -python -exit -threads 2 scripts/cell_kinds.py count
cell-table:
	rm -rf $(REPORTS_DIR)/cells
	mkdir -p $(REPORTS_DIR)/cells
	$(CELL_KINDS) --level bf_lane --build $(BUILD_DIR)/bf_lane --signoff $(REPORTS_SIGNOFF_DIR)/bf_lane \
	  --out $(REPORTS_DIR)/cells/bf_lane.json
	$(CELL_KINDS) --level pinedale_bf --build $(BUILD_DIR)/pinedale_bf --signoff $(REPORTS_SIGNOFF_DIR)/pinedale_bf \
	  --out $(REPORTS_DIR)/cells/pinedale_bf.json
	python3 scripts/cell_kinds.py table --lane $(REPORTS_DIR)/cells/bf_lane.json --top $(REPORTS_DIR)/cells/pinedale_bf.json \
	  --source "$(CELL_TABLE_SOURCE)" --document doc/specification.rst

# A copy of the routed lane with one cell under a name that no flow step gives. It must stop the
# count as unclassified.
cell-table-bad:
	rm -rf $(REPORTS_DIR)/cells_bad
	mkdir -p $(REPORTS_DIR)/cells_bad
	openroad -python -exit tests/cases/cells_bad_stray.py --source $(BUILD_DIR)/bf_lane/final.odb \
	  --out $(REPORTS_DIR)/cells_bad/final.odb
	! $(CELL_KINDS) --level bf_lane --build $(BUILD_DIR)/bf_lane --final $(REPORTS_DIR)/cells_bad/final.odb \
	  --signoff $(REPORTS_SIGNOFF_DIR)/bf_lane --out $(REPORTS_DIR)/cells_bad/bf_lane.json \
	  > $(REPORTS_DIR)/cells_bad/cells.log 2>&1
	grep -E "^FAIL .*unclassified.*stray_cell" $(REPORTS_DIR)/cells_bad/cells.log
	@echo "the bad database failed as it should"

# GRAY BUSES ON THE PLACED PARTITIONS
# Flat reads of the top with its four partitions, from each level's sign-off outputs, in func at
# SS and FF. Each corner has a session of its own, one after the other, so that one flat read is
# in memory at a time. Both corners run before the verdict.
GRAY_LANE_DIR ?= $(REPORTS_SIGNOFF_DIR)/bf_lane
GRAY_TOP_DIR ?= $(REPORTS_SIGNOFF_DIR)/pinedale_bf
GRAY_SCRIPTS := $(call stamp,scripts/gray_top.tcl scripts/flat_read.tcl)
gray_top = PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) GRAY_LANE_DIR=$(GRAY_LANE_DIR) GRAY_TOP_DIR=$(GRAY_TOP_DIR) \
	GRAY_CORNER=$(1) GRAY_REPORT=$(2).txt GRAY_CASE=$(3) sta -no_splash -exit scripts/gray_top.tcl > $(2).log 2>&1

gray-report: $(GRAY_SCRIPTS)
	rm -rf $(REPORTS_DIR)/gray
	mkdir -p $(REPORTS_DIR)/gray
	status=0; \
	for corner in SS FF; do \
	  $(call gray_top,$$corner,$(REPORTS_DIR)/gray/$$corner,) || status=1; \
	  grep -E "^(FAIL|corner|SS |FF |gray report (SS|FF))" $(REPORTS_DIR)/gray/$$corner.log || status=1; \
	done; \
	cat $(REPORTS_DIR)/gray/SS.txt $(REPORTS_DIR)/gray/FF.txt > $(REPORTS_DIR)/gray/gray_report.txt || status=1; \
	exit $$status

# Bit 1 of lane 2's write pointer is launched 300 ps after its clock. The report must fail on that
# bus's skew.
gray-report-bad: $(GRAY_SCRIPTS) $(call stamp,tests/cases/gray_top_late_bit.tcl)
	rm -rf $(REPORTS_DIR)/gray_bad
	mkdir -p $(REPORTS_DIR)/gray_bad
	! $(call gray_top,SS,$(REPORTS_DIR)/gray_bad/SS,tests/cases/gray_top_late_bit.tcl)
	grep -E "^FAIL SS u_lane2 write: skew" $(REPORTS_DIR)/gray_bad/SS.log
	@echo "the bad case failed as it should"

# HOLD ESTIMATES AGAINST SIGN-OFF
# Each repair stage's hold read at FF against sign-off's extracted read of the final netlist on the
# same endpoints, in both modes. A tree or global-route stage is read on its output database with
# its own estimate, where its repair ended, and an ECO on its input database with the extraction
# that it repairs on. The
# lane's own sign-off read is also set against the flat read of each of its four copies. Every read
# is a session of its own, so make -j runs them side by side.
HOLD_DIR := $(REPORTS_DIR)/hold
HOLD_CORES ?= 2
HOLD_STAGES := tree_func tree_shift grt eco_func eco_shift
HOLD_MODES := func shift
hold_read_tree_func = placement 7_2_cts
hold_read_tree_shift = placement 7_cts
hold_read_grt = global_route 8_grt
hold_read_eco_func = extracted 9_drt $(BUILD_DIR)/$(1)/9_drt.spef
hold_read_eco_shift = extracted 9_eco_func $(BUILD_DIR)/$(1)/9_eco_func.spef
hold_read_signoff = signoff $(REPORTS_SIGNOFF_DIR)/$(1)
hold_read_flat = flat $(REPORTS_SIGNOFF_DIR)/bf_lane $(REPORTS_SIGNOFF_DIR)/pinedale_bf
HOLD_SCRIPTS := $(call stamp,scripts/hold_correlation.tcl scripts/flat_read.tcl)

hold_session = mkdir -p $(HOLD_DIR) && cd $(BUILD_DIR)/$(1) && SIGNOFF_MODE=$(3) HOLD_READ="$(call hold_read_$(2),$(1))" \
	HOLD_OUT=$(HOLD_DIR)/$(1)_$(2)_$(3).tsv PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$(1) NUM_CORES=$(HOLD_CORES) openroad -exit -no_init -no_splash -threads $(HOLD_CORES) \
	-log $(HOLD_DIR)/$(1)_$(2)_$(3).log $(PROJECT_DIR)/scripts/hold_correlation.tcl > /dev/null

hold_flat_session = mkdir -p $(HOLD_DIR) && SIGNOFF_MODE=$(1) HOLD_READ="$(call hold_read_flat)" \
	HOLD_OUT=$(HOLD_DIR)/bf_lane_flat_$(1).tsv PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) \
	sta -no_splash -exit scripts/hold_correlation.tcl > $(HOLD_DIR)/bf_lane_flat_$(1).log 2>&1

define hold_read_rule
$(HOLD_DIR)/$(1)_$(2)_$(3).tsv: $(HOLD_SCRIPTS) FORCE
	$$(if $$(filter flat,$(2)),$$(call hold_flat_session,$(3)),$$(call hold_session,$(1),$(2),$(3)))
endef
$(foreach level,$(LEVELS),$(foreach read,$(HOLD_STAGES) signoff,$(foreach mode,$(HOLD_MODES),\
  $(eval $(call hold_read_rule,$(level),$(read),$(mode))))))
$(foreach mode,$(HOLD_MODES),$(eval $(call hold_read_rule,bf_lane,flat,$(mode))))

hold_row = --row "$(1) $(2) $(3)" $(HOLD_DIR)/$(1)_$(2)_$(3).tsv $(HOLD_DIR)/$(1)_signoff_$(3).tsv
hold_flat_row = --row "bf_lane alone, u_lane$(1), $(2)" $(HOLD_DIR)/bf_lane_signoff_$(2).tsv $(HOLD_DIR)/bf_lane_flat_$(2).tsv \
	--prefix "bf_lane alone, u_lane$(1), $(2)" u_lane$(1)/

.PHONY: hold-correlation hold-correlation-bad
hold-correlation: $(foreach level,$(LEVELS),$(foreach read,$(HOLD_STAGES) signoff,$(foreach mode,$(HOLD_MODES),\
	  $(HOLD_DIR)/$(level)_$(read)_$(mode).tsv))) $(foreach mode,$(HOLD_MODES),$(HOLD_DIR)/bf_lane_flat_$(mode).tsv) \
	$(call stamp,scripts/hold_correlation.py)
	python3 scripts/hold_correlation.py --out $(HOLD_DIR)/hold_correlation.rst \
	  $(foreach level,$(LEVELS),$(foreach stage,$(HOLD_STAGES),$(foreach mode,$(HOLD_MODES),$(call hold_row,$(level),$(stage),$(mode))))) \
	  $(foreach mode,$(HOLD_MODES),$(foreach lane,0 1 2 3,$(call hold_flat_row,$(lane),$(mode))))

# A stage read that lost a fifth of its endpoints, and one with a line that has no slack. Each must fail.
hold-correlation-bad: $(HOLD_DIR)/bf_lane_signoff_func.tsv
	mkdir -p $(HOLD_DIR)/bad
	awk 'NR % 5' $< > $(HOLD_DIR)/bad/short.tsv
	python3 scripts/hold_correlation.py --out $(HOLD_DIR)/bad/short.rst --expect-fail \
	  --row short $(HOLD_DIR)/bad/short.tsv $<
	{ cat $<; printf 'u_stray/D\tslack\n'; } > $(HOLD_DIR)/bad/unread.tsv
	python3 scripts/hold_correlation.py --out $(HOLD_DIR)/bad/unread.rst --expect-fail \
	  --row unread $(HOLD_DIR)/bad/unread.tsv $<
	@echo "both bad reads failed as they should"

# CLOCK SLEWS OF THE TOP
# The top's clock ports and the partitions' clock pins at each corner, from the top's sign-off
# outputs. The lane views and the top's hand-off views take their clock slews from this table.
SLEW_TOP_DIR ?= $(REPORTS_SIGNOFF_DIR)/pinedale_bf
.PHONY: clock-slews hold-groups
clock-slews: $(call stamp,scripts/clock_slews.tcl scripts/flat_read.tcl)
	rm -rf $(REPORTS_DIR)/slews
	mkdir -p $(REPORTS_DIR)/slews
	for corner in SS FF TT; do for mode in func shift; do \
	  PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) SLEW_CORNER=$$corner SIGNOFF_MODE=$$mode SLEW_TOP_DIR=$(SLEW_TOP_DIR) \
	  SLEW_LANE_VIEWS=$(BUILD_DIR)/bf_lane/views SLEW_REPORT=$(REPORTS_DIR)/slews/$$corner.$$mode.tsv \
	  sta -no_splash -exit scripts/clock_slews.tcl > $(REPORTS_DIR)/slews/$$corner.$$mode.log 2>&1 || \
	  { tail $(REPORTS_DIR)/slews/$$corner.$$mode.log; exit 1; }; \
	  cat $(REPORTS_DIR)/slews/$$corner.$$mode.tsv; \
	done; done

# HOLD BUFFERS BY PATH
# Each level's hold buffers by the stage that inserted them and the owners of the worst hold path's
# start and end (top, partition, SRAM or port), and whether it ends on a scan chain.
hold-groups: $(call stamp,scripts/hold_groups.tcl)
	mkdir -p $(REPORTS_DIR)/hold
	for level in $(LEVELS); do \
	  cd $(BUILD_DIR)/$$level && PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	  FLOW_LEVEL=$$level NUM_CORES=4 HOLD_GROUPS_OUT=$(REPORTS_DIR)/hold/groups_$$level.tsv \
	  openroad -exit -no_init -no_splash -threads 4 -log $(REPORTS_DIR)/hold/groups_$$level.log \
	  $(PROJECT_DIR)/scripts/hold_groups.tcl > /dev/null || exit 1; \
	  cat $(REPORTS_DIR)/hold/groups_$$level.tsv; \
	done
