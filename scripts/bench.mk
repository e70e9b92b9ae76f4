# LANE RATE AND SKEW
# The bench is rebuilt with tb/lane_monitor.sv bound into every lane, and the ppm runs are read
# back per lane by scripts/lane_rate.py. The sign-off bench never includes the monitor.
# The ppm runs of the sign-off bench carry invalid headers, and every realignment they cause can
# overflow an elastic buffer while its lane waits at an AM. The lane rate runs are the same lanes
# and pointing with no fault, so that any overflow they show is a real slip.
BENCH_DIR ?= $(PROJECT_DIR)/build/bench
BENCH_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/pinedale_bf.json'))['files']))")
BENCH_MONITOR := $(BENCH_DIR)/monitor/obj/bench
LANE_RATE_RUNS := lane_rate_slow lane_rate_fast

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

# The slip check must fail on a lane pushed past the 16 blocks that the FIFOs hold. The late lane
# is at +100 ppm in lane_rate_fast and at -100 ppm in lane_rate_slow, 20 blocks behind the earliest.
# A single bad header no longer makes a slip, because the lanes realign on it, so it is not a case here.
bench-lane-rate-bad: $(BENCH_MONITOR)
	$(BENCH_MONITOR) +verilator+seed+1 +test=lane_rate_fast +late_lane=3 +late_blocks=8 +period_ns=1 \
	  > $(BENCH_DIR)/monitor/late_fast.log 2>&1 || true
	$(BENCH_MONITOR) +verilator+seed+1 +test=lane_rate_slow +late_lane=0 +late_blocks=8 +period_ns=1 \
	  > $(BENCH_DIR)/monitor/late_slow.log 2>&1 || true
	status=0; \
	for run in late_fast late_slow; do \
	  if python3 scripts/lane_rate.py $(BENCH_DIR)/monitor/$$run.log > $(BENCH_DIR)/monitor/$$run.txt; then \
	    echo "the slip check passed $$run"; status=1; fi; \
	  cat $(BENCH_DIR)/monitor/$$run.txt; \
	  grep -q "^slip check: FAIL" $(BENCH_DIR)/monitor/$$run.txt || status=1; \
	done; exit $$status
