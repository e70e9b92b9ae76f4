#!/usr/bin/env bash
set -u

expect_fail=0
if [ "${1:-}" = "--expect-fail" ]; then
  expect_fail=1
  shift
fi
if [ $# -lt 1 ]; then
  echo "usage: $0 [--expect-fail] WORK_DIR [RTL_DIR]"
  exit 1
fi

project=$(cd "$(dirname "$0")/.." && pwd)
work=$1
rtl=${2:-$project/rtl}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
icg_model=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$work"

fail() {
  echo "FAIL xprop: $1"
  exit 1
}

# INPUTS
command -v iverilog > /dev/null || fail "iverilog is not installed"
command -v vvp > /dev/null || fail "vvp is not installed"
[ -f "$icg_model" ] || fail "no kit model $icg_model"
[ -f "$rtl/bf_pkg.sv" ] || fail "no RTL in $rtl"
sources=("$rtl/bf_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/bf_pkg.sv" ] || sources+=("$file")
done
sources+=("$rtl"/sram/*.sv "$icg_model" "$project/tests/xprop_tb.sv")

# COMPILE AND RUN
# The kit's sequential models bring sorry messages for their specify blocks, which are not used here.
started=$(date +%s)
timeout 300 iverilog -g2012 -s xprop_tb -o "$work/xprop.vvp" "${sources[@]}" > "$work/iverilog.log" 2>&1 \
  || fail "iverilog failed or timed out, see $work/iverilog.log"
timeout 600 vvp -n "$work/xprop.vvp" > "$work/vvp.log" 2>&1
status=$?
[ $status -eq 0 ] || fail "vvp exited with $status, see $work/vvp.log"
grep "^XPROP" "$work/vvp.log"
echo "run time $(( $(date +%s) - started )) s"

# VERDICT
# The bench must reach its last line, which says PASS or FAIL.
verdict=$(grep -E "^XPROP (PASS|FAIL)$" "$work/vvp.log" | tail -1)
[ -n "$verdict" ] || fail "the bench gave no verdict, see $work/vvp.log"
if [ $expect_fail -eq 1 ]; then
  [ "$verdict" = "XPROP FAIL" ] || fail "the bad RTL passed"
  echo "the bad RTL failed as it should"
  exit 0
fi
[ "$verdict" = "XPROP PASS" ] && ! grep -q "^XPROP FAIL" "$work/vvp.log" || fail "control outputs went unknown"
echo "xprop passed"
