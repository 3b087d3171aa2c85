#!/bin/sh
# Sequencer smoke test: builds the top with the macro models and runs it.
# Usage: tests/unit/seq_smoke.sh [plusargs...]   (from the repository root)
set -eu

out=build/r2b/seq_smoke
mkdir -p "$out"

echo "seq_smoke: building in $out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module seq_smoke_tb -Mdir "$out" -o seq_smoke_tb \
  rtl/pnt_pkg.sv $(ls rtl/pnt*.sv | grep -v pnt_pkg.sv) \
  tb/models/*.sv tests/models/*.sv tests/unit/seq_smoke_tb.sv > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "seq_smoke: build failed"
  exit 1
}

echo "seq_smoke: running"
"$out/seq_smoke_tb" "$@" | tee "$out/run.log"
grep -q "^SEQ SMOKE PASS" "$out/run.log"
