#!/usr/bin/env bash
# Unit tests of the cost unit alone against the reference model, and of its reciprocal for every divisor
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/cost2/unit
rounds=${ROUNDS:-300}
seed=${SEED:-1}
mkdir -p "$out"
cd "$root"

build() {
  local top=$1
  shift
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module "$top" -Mdir "$out/$top" -j 4 "$@" \
    > "$out/$top.log" 2>&1 || { tail -20 "$out/$top.log"; exit 1; }
}

build cost_tb tests/unit/cost/cost_tb.sv rtl/spce_cost.sv rtl/spce_recip.sv rtl/spce_clock_gate.sv \
  tb/models/ICGx1_ASAP7_75t_R.v
build recip_tb tests/unit/cost/recip_tb.sv rtl/spce_recip.sv

"$out/recip_tb/Vrecip_tb" | grep -E 'divisor|spce_recip'
for lanes in 4 8 9; do
  python3 tests/unit/cost/gen_vectors.py --lanes "$lanes" --rounds "$rounds" --seed "$seed" --out "$out/lanes$lanes"
  "$out/cost_tb/Vcost_tb" +vectors="$out/lanes$lanes" | grep -E 'differs|expected|cost unit'
done

# Both benches must fail on a spoiled expectation
python3 tests/unit/cost/gen_vectors.py --rounds 30 --seed "$seed" --break-one --out "$out/broken" > /dev/null
if "$out/cost_tb/Vcost_tb" +vectors="$out/broken" > "$out/broken.log" 2>&1; then
  echo "the cost unit bench passed a spoiled expectation"
  exit 1
fi
if "$out/recip_tb/Vrecip_tb" +spoil > "$out/recip_spoiled.log" 2>&1; then
  echo "the reciprocal bench passed a spoiled expectation"
  exit 1
fi
echo "spoiled expectations caught"
