# LANE RATE AND SKEW
# The bench is rebuilt with tb/lane_monitor.sv bound into every lane, and the ppm runs are read
# back per lane by scripts/lane_rate.py. The sign-off bench never includes the monitor.
BENCH_DIR ?= $(PROJECT_DIR)/build/bench
BENCH_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/pinedale_bf.json'))['files']))")
BENCH_MONITOR := $(BENCH_DIR)/monitor/obj/bench
LANE_RATE_RUNS := ppm_slow_late ppm_fast_late

.PHONY: bench-lane-rate bench-lane-rate-bad

$(BENCH_MONITOR): $(BENCH_RTL) tb/icg_model.sv tb/pinedale_bf_tb.sv tb/lane_monitor.sv
	mkdir -p $(BENCH_DIR)/monitor
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
	  --Mdir $(BENCH_DIR)/monitor/obj --cc --main --exe --prefix Vbench --top-module pinedale_bf_tb -o bench \
	  --x-initial unique --x-assign unique -Irtl -Itb $(BENCH_RTL) rtl/sram/fakeram_256x64.sv rtl/sram/fakeram7_128x64.sv \
	  tb/icg_model.sv tb/pinedale_bf_tb.sv tb/lane_monitor.sv > $(BENCH_DIR)/monitor/build.log 2>&1
	$(MAKE) -s -C $(BENCH_DIR)/monitor/obj -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(BENCH_DIR)/monitor/build.log 2>&1

bench-lane-rate: $(BENCH_MONITOR)
	for run in $(LANE_RATE_RUNS); do \
	  $(BENCH_MONITOR) +verilator+seed+1 +test=$$run +period_ns=1 > $(BENCH_DIR)/monitor/$$run.log 2>&1; \
	done
	python3 scripts/lane_rate.py $(addprefix $(BENCH_DIR)/monitor/,$(addsuffix .log,$(LANE_RATE_RUNS)))

# Each kind of slip must fail the check once. Lane 3 of ppm_fast_late runs 20 blocks late, past
# the 16 that the FIFOs hold, and overflows lane 0. Lane 1 of ppm_slow_late takes one bad header
# on a data block, which drops it.
bench-lane-rate-bad: $(BENCH_MONITOR)
	$(BENCH_MONITOR) +verilator+seed+1 +test=ppm_fast_late +late_lane=3 +late_blocks=8 +period_ns=1 \
	  > $(BENCH_DIR)/monitor/late_lane.log 2>&1 || true
	$(BENCH_MONITOR) +verilator+seed+1 +test=ppm_slow_late +fault_lane=1 +fault_ns=20000 +period_ns=1 \
	  > $(BENCH_DIR)/monitor/dropped_block.log 2>&1 || true
	status=0; \
	for run in late_lane dropped_block; do \
	  if python3 scripts/lane_rate.py $(BENCH_DIR)/monitor/$$run.log > $(BENCH_DIR)/monitor/$$run.txt; then \
	    echo "the slip check passed $$run"; status=1; fi; \
	  cat $(BENCH_DIR)/monitor/$$run.txt; \
	  grep -q "^slip check: FAIL" $(BENCH_DIR)/monitor/$$run.txt || status=1; \
	done; exit $$status
