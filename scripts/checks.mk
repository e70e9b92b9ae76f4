# PROJECT CHECKS
# Scratch files go to CHECKS_DIR, because BUILD_DIR belongs to the flow.
CHECKS_DIR ?= $(PROJECT_DIR)/build/checks
CHECKS_OPENROAD := openroad -exit -no_init -no_splash -threads 3
CHECKS_LANE_ODB ?= $(BUILD_DIR)/bf_lane/6_placed.odb
CHECKS_TOP_ODB ?= $(BUILD_DIR)/pinedale_bf/6_placed.odb
GRAY_ODB ?= $(CHECKS_LANE_ODB)
GRAY_SPEF ?=
CHECKS_SIGNOFF_DIR ?= $(PROJECT_DIR)/build/signoff

.PHONY: checks check-scan check-scan-bad check-xprop check-xprop-bad check-gray check-gray-bad check-targets check-targets-bad

# Every check, then each on its bad input. All run before the verdict.
CHECKS := check-scan check-xprop check-gray check-targets check-flat
checks:
	status=0; \
	for check in $(CHECKS) $(addsuffix -bad,$(CHECKS)); do \
	  $(MAKE) --no-print-directory $$check || { echo "FAIL $$check"; status=1; }; \
	done; exit $$status

# SCAN SHIFT
# The top reads the lane as a black box, so the lane's netlist is linked in. Both levels run
# before the verdict.
check-scan:
	status=0; \
	python3 scripts/scan_shift_sim.py --top bf_lane --odb $(CHECKS_LANE_ODB) --work $(CHECKS_DIR)/scan_lane || status=1; \
	python3 scripts/scan_shift_sim.py --top pinedale_bf --odb $(CHECKS_TOP_ODB) --odb $(CHECKS_LANE_ODB) --work $(CHECKS_DIR)/scan_top || status=1; \
	exit $$status

# One link in the middle of the lane's core chain is left open.
check-scan-bad:
	python3 scripts/scan_shift_sim.py --top bf_lane --odb $(CHECKS_LANE_ODB) --work $(CHECKS_DIR)/scan_bad \
	  --cut 1 --output $(CHECKS_DIR)/scan_bad/bf_lane_cut.v
	python3 scripts/scan_shift_sim.py --top bf_lane --netlist $(CHECKS_DIR)/scan_bad/bf_lane_cut.v \
	  --work $(CHECKS_DIR)/scan_bad --expect-fail 1

# FOUR-STATE RESET
check-xprop:
	FLOW_HOME=$(FLOW_HOME) scripts/xprop_sim.sh $(CHECKS_DIR)/xprop

# The copy of the RTL loses the reset of beam_valid, and exactly that line.
check-xprop-bad:
	rm -rf $(CHECKS_DIR)/xprop_bad
	mkdir -p $(CHECKS_DIR)/xprop_bad
	cp -r rtl $(CHECKS_DIR)/xprop_bad/rtl
	sed -i '/^ *beam_valid <= 1.b0;/d' $(CHECKS_DIR)/xprop_bad/rtl/bf_output.sv
	test "$$(diff rtl/bf_output.sv $(CHECKS_DIR)/xprop_bad/rtl/bf_output.sv | grep -c '^<')" = 1
	FLOW_HOME=$(FLOW_HOME) scripts/xprop_sim.sh --expect-fail $(CHECKS_DIR)/xprop_bad $(CHECKS_DIR)/xprop_bad/rtl

# GRAY POINTERS
check-gray:
	mkdir -p $(CHECKS_DIR)/gray
	FLOW_HOME=$(FLOW_HOME) GRAY_DATABASE=$(GRAY_ODB) GRAY_SPEF=$(GRAY_SPEF) GRAY_REPORT=$(CHECKS_DIR)/gray/gray_report.txt \
	  $(CHECKS_OPENROAD) -log $(CHECKS_DIR)/gray/gray.log scripts/gray_report.tcl

# A copy of the database with bit 0 of the read pointer pulled across the die. It must fail on
# its figures, not on an error. It is made from the placed lane, whose wires are estimated, since
# a routed SPEF would not follow the move.
check-gray-bad:
	mkdir -p $(CHECKS_DIR)/gray_bad
	GRAY_SOURCE=$(BUILD_DIR)/bf_lane/6_placed.odb GRAY_BAD=$(CHECKS_DIR)/gray_bad/moved.odb \
	  $(CHECKS_OPENROAD) -log $(CHECKS_DIR)/gray_bad/move.log tests/cases/gray_bad_move.tcl
	if FLOW_HOME=$(FLOW_HOME) GRAY_DATABASE=$(CHECKS_DIR)/gray_bad/moved.odb GRAY_SPEF= GRAY_REPORT=$(CHECKS_DIR)/gray_bad/gray_report.txt \
	  $(CHECKS_OPENROAD) -log $(CHECKS_DIR)/gray_bad/gray.log scripts/gray_report.tcl; then \
	  echo "FAIL the bad database passed"; exit 1; fi
	grep -E "^FAIL (slow|fast) u_eb read" $(CHECKS_DIR)/gray_bad/gray_report.txt
	@echo "the bad database failed as it should"

# TARGETS
check-targets:
	openroad -python -exit scripts/check_targets.py --lane $(CHECKS_LANE_ODB) --top $(CHECKS_TOP_ODB) --signoff $(CHECKS_SIGNOFF_DIR)

check-targets-bad:
	openroad -python -exit scripts/check_targets.py --only utilization --lane tests/cases/targets_bad_util.def --expect-fail
	openroad -python -exit scripts/check_targets.py --only channels --top tests/cases/targets_bad_channels.def \
	  --lef tests/cases/targets_bad_lane.lef --expect-fail
	openroad -python -exit scripts/check_targets.py --only slvt --lane tests/cases/targets_bad_slvt.def \
	  --top tests/cases/targets_bad_slvt.def --expect-fail
	openroad -python -exit scripts/check_targets.py --only ir --signoff tests/cases/targets_bad_ir --expect-fail

# FLAT TIMING
# The top and its four partitions from each level's sign-off outputs, both modes at SS and FF.
FLAT_LANE_DIR ?= $(CHECKS_SIGNOFF_DIR)/bf_lane
FLAT_TOP_DIR ?= $(CHECKS_SIGNOFF_DIR)/pinedale_bf
FLAT_SCRIPTS := $(call stamp,scripts/flat_timing.tcl scripts/flat_read.tcl)
.PHONY: check-flat
check-flat: $(FLAT_SCRIPTS)
	mkdir -p $(CHECKS_DIR)/flat
	status=0; \
	for mode in func shift; do for corner in SS FF; do \
	  SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner FLAT_LANE_DIR=$(FLAT_LANE_DIR) FLAT_TOP_DIR=$(FLAT_TOP_DIR) \
	  FLAT_REPORT=$(CHECKS_DIR)/flat/$$mode.$$corner.txt PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) \
	  sta -exit scripts/flat_timing.tcl > $(CHECKS_DIR)/flat/$$mode.$$corner.log 2>&1 || status=1; \
	  tail -n 8 $(CHECKS_DIR)/flat/$$mode.$$corner.log; \
	done; done; exit $$status

# Each bad case slows the H's leaf buffer ahead of one partition, core_clk's in func and
# scan_clk's in shift, and the clock line must fail.
.PHONY: check-flat-bad
check-flat-bad: $(FLAT_SCRIPTS) $(call stamp,tests/cases/flat_bad_skew.tcl tests/cases/flat_bad_scan_skew.tcl)
	mkdir -p $(CHECKS_DIR)/flat_bad
	! SIGNOFF_MODE=func FLAT_CORNER=SS FLAT_LANE_DIR=$(FLAT_LANE_DIR) FLAT_TOP_DIR=$(FLAT_TOP_DIR) \
	  FLAT_CASE=tests/cases/flat_bad_skew.tcl FLAT_REPORT=$(CHECKS_DIR)/flat_bad/func.SS.txt \
	  PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) \
	  sta -exit scripts/flat_timing.tcl > $(CHECKS_DIR)/flat_bad/func.SS.log 2>&1
	grep -E "^clock core_clk .* FAIL$$" $(CHECKS_DIR)/flat_bad/func.SS.log
	! SIGNOFF_MODE=shift FLAT_CORNER=SS FLAT_LANE_DIR=$(FLAT_LANE_DIR) FLAT_TOP_DIR=$(FLAT_TOP_DIR) \
	  FLAT_CASE=tests/cases/flat_bad_scan_skew.tcl FLAT_REPORT=$(CHECKS_DIR)/flat_bad/shift.SS.txt \
	  PROJECT_DIR=$(PROJECT_DIR) FLOW_HOME=$(FLOW_HOME) \
	  sta -exit scripts/flat_timing.tcl > $(CHECKS_DIR)/flat_bad/shift.SS.log 2>&1
	grep -E "^clock scan_clk .* FAIL$$" $(CHECKS_DIR)/flat_bad/shift.SS.log
