#!/bin/bash
# Smoke runs of the control units: every case through the whole block, with stalls, a one-window upstream, a core
# reset in mid-traffic, resets against APB accesses, and the lane counts 4, 8 and 9. Run from the repository root.
set -u

build=build/control/unit
mkdir -p "$build"

passed=0
failed=0

compile() {
  local lanes=$1
  verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -GLANES="$lanes" \
    --top-module control_tb -Mdir "$build/lanes$lanes" -o control_tb \
    tests/unit/control/control_tb.sv rtl/*.sv tb/models/*.v > "$build/lanes$lanes.log" 2>&1
}

run() {
  local lanes=$1
  shift
  local name="lanes$lanes $*"
  if "$build/lanes$lanes/control_tb" "$@" > "$build/last.log" 2>&1 && tail -n 5 "$build/last.log" | grep -q "BENCH PASS"; then
    passed=$((passed + 1))
    echo "pass  $name  $(grep FIGURE "$build/last.log")"
  else
    failed=$((failed + 1))
    echo "FAIL  $name"
    grep -m 3 -E "Error|watchdog" "$build/last.log"
  fi
}

for lanes in 4 8 9; do
  if ! compile "$lanes"; then
    echo "FAIL  build at $lanes lanes, see $build/lanes$lanes.log"
    exit 1
  fi
done

for case in workload stalls single integer edges regs reset; do
  run 8 +case=tests/cases/$case
done
run 8 +case=tests/cases/stalls +stall=30 +res_stall=90 +seed=2
run 8 +case=tests/cases/workload +stall=20 +res_stall=50 +seed=3
run 8 +case=tests/cases/single +lockstep
run 8 +case=tests/cases/reset +reset_after=2300 +stall=10 +res_stall=30
run 8 +case=tests/cases/single +apb_resets
for lanes in 4 9; do
  run "$lanes" +case=tests/cases/stalls +stall=10 +res_stall=30
  run "$lanes" +case=tests/cases/edges
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
