# REPORTS
# Figures for the documents and run records, from the routed databases and the sign-off outputs.
REPORTS_DIR ?= $(PROJECT_DIR)/build/reports
REPORTS_SIGNOFF_DIR ?= $(PROJECT_DIR)/build/signoff

.PHONY: cell-table cell-table-bad

# CELLS BY KIND
# The table in doc/specification.rst is rewritten in place. CELL_TABLE_SOURCE names the runs that
# made the databases, and goes into the table's caption.
CELL_TABLE_SOURCE ?= the lane of runs/r11 and the top of runs/r14, on the flow of commit 74fd267
CELL_KINDS := openroad -python -exit -threads 2 scripts/cell_kinds.py count
cell-table:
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
	mkdir -p $(REPORTS_DIR)/cells_bad
	openroad -python -exit tests/cases/cells_bad_stray.py --source $(BUILD_DIR)/bf_lane/final.odb \
	  --out $(REPORTS_DIR)/cells_bad/final.odb
	! $(CELL_KINDS) --level bf_lane --build $(BUILD_DIR)/bf_lane --final $(REPORTS_DIR)/cells_bad/final.odb \
	  --signoff $(REPORTS_SIGNOFF_DIR)/bf_lane --out $(REPORTS_DIR)/cells_bad/bf_lane.json \
	  > $(REPORTS_DIR)/cells_bad/cells.log 2>&1
	grep -E "^FAIL .*unclassified.*stray_cell" $(REPORTS_DIR)/cells_bad/cells.log
	@echo "the bad database failed as it should"
