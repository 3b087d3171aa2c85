#!/bin/sh
# Detector unit test
# Pass --wrong to run against one spoiled expectation, which must fail.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/unit}/det
cases=$root/tests/cases/unit_det
mkdir -p "$out"

# Use spoiled vectors on request
if [ "${1:-}" = "--wrong" ]; then
  cases=$out/wrong
  python3 "$root/tests/unit/det_golden.py" --wrong --out "$cases"
fi

# Build the bench
echo "run_det: building in $out"
verilator --binary --timing -Wno-fatal -j 4 --top-module tb_pnt_detector \
  --Mdir "$out/obj" -o tb_pnt_detector \
  "$root/rtl/pnt_pkg.sv" "$root/rtl/pnt_phase_error.sv" "$root/rtl/pnt_detector.sv" \
  "$root/tests/unit/tb_pnt_detector.sv" > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "FAIL run_det: build failed"
  exit 1
}

# Run it
echo "run_det: running against $cases"
"$out/obj/tb_pnt_detector" +cases="$cases" +seed="${SEED:-1}"
