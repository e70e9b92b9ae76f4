# CONTINUOUS INTEGRATION
# The test command of the README: the sign-off command's early groups, mutants and coverage on both levels,
# the model, the lane through global placement, early constraint runs on both levels and the floorplan check.
SIGNOFF_JOBS ?= 6
SIGNOFF_OUT := $(PROJECT_DIR)/build/ci

.PHONY: ci ci-model ci-function ci-early
ci: ci-model ci-function ci-lane check-floorplan-bad ci-early
	@echo "CI PASS"

ci-model:
	python3 -m pytest -q tests
	python3 -m model.make_cases --check

ci-function:
	signoff lock
	signoff run signoff/pinedale_bf.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/pinedale_bf
	signoff run signoff/bf_lane.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bf_lane

# The top is judged on its synthesized netlist, which reads the placed lane's views.
ci-early: ci-lane bf_lane-views $(BUILD_DIR)/pinedale_bf/1_synth.v
	signoff run signoff/bf_lane.toml --early $(BUILD_DIR)/bf_lane/5_scan_chains.odb -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bf_lane.early
	signoff run signoff/pinedale_bf.toml --early $(BUILD_DIR)/pinedale_bf/1_synth.v -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/pinedale_bf.early
