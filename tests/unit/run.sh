#!/usr/bin/env bash
# Unit test of the lane array and the cost unit against the reference model, at 4, 8 and 9 lanes
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${UNIT_BUILD:-$root/build/datapath/unit}
rounds=${ROUNDS:-300}
seed=${SEED:-1}
mkdir -p "$out"
cd "$root"

sources=(
  tests/unit/datapath/datapath_tb.sv
  rtl/spce_lanes.sv rtl/spce_hbank.sv rtl/spce_lane.sv rtl/spce_int_lane.sv rtl/spce_interp.sv rtl/spce_accum.sv
  rtl/spce_compress.sv rtl/spce_cost.sv rtl/spce_recip.sv rtl/spce_clock_gate.sv
  tb/models/ICGx1_ASAP7_75t_R.v
)

build() {
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -GLANES="$1" --top-module datapath_tb \
    -Mdir "$out/obj$1" -j 4 "${sources[@]}" > "$out/build$1.log" 2>&1 || { tail -20 "$out/build$1.log"; exit 1; }
}

for lanes in 4 8 9; do
  build "$lanes"
  python3 tests/unit/datapath/gen_vectors.py --lanes "$lanes" --rounds "$rounds" --seed "$seed" --out "$out/lanes$lanes"
  "$out/obj$lanes/Vdatapath_tb" +vectors="$out/lanes$lanes" | grep -E 'differs|expected|datapath LANES'
done

# The bench must fail on a spoiled expectation
python3 tests/unit/datapath/gen_vectors.py --rounds 30 --seed "$seed" --break-one --out "$out/broken" > /dev/null
if "$out/obj8/Vdatapath_tb" +vectors="$out/broken" > "$out/broken.log" 2>&1; then
  echo "the bench passed a spoiled expectation"
  exit 1
fi
echo "spoiled expectation caught"
