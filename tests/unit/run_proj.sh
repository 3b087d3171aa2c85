#!/bin/sh
# Projection unit test for K = 3 to 6
# Pass --wrong to run against one spoiled expectation, which must fail.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/unit}/proj
cases=$root/tests/cases
mkdir -p "$out"

# Use spoiled vectors on request
if [ "${1:-}" = "--wrong" ]; then
  cases=$out/wrong
  python3 "$root/tests/unit/proj_golden.py" --wrong --out "$cases"
fi

failed=0
for k in 3 4 5 6; do
  # Build the bench for this K
  echo "run_proj: building K = $k in $out/k$k"
  if ! verilator --binary --timing -Wno-fatal -j 4 --top-module tb_pnt_projection -GK=$k \
      --Mdir "$out/k$k" -o tb_pnt_projection \
      "$root/rtl/pnt_pkg.sv" "$root/rtl/pnt_projection.sv" \
      "$root/tests/unit/tb_pnt_projection.sv" > "$out/build_k$k.log" 2>&1; then
    tail -20 "$out/build_k$k.log"
    echo "FAIL run_proj: build failed for K = $k"
    exit 1
  fi

  # Run it
  if ! "$out/k$k/tb_pnt_projection" +cases="$cases/unit_proj_k$k" +seed="${SEED:-1}"; then
    failed=$((failed + 1))
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "FAIL run_proj: $failed of 4 values of K failed"
  exit 1
fi
echo "PASS run_proj"
