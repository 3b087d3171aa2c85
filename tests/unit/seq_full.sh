#!/bin/sh
# Sequencer full-mode test: builds the top with the macro models and runs it.
# Usage: tests/unit/seq_full.sh [plusargs...]   (from the repository root)
set -eu

out=build/r2b/seq_full
mkdir -p "$out"

echo "seq_full: building in $out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module seq_full_tb -Mdir "$out" -o seq_full_tb \
  rtl/pnt_pkg.sv $(ls rtl/pnt*.sv | grep -v pnt_pkg.sv) \
  tb/models/*.sv tests/models/*.sv tests/unit/seq_full_tb.sv > "$out/build.log" 2>&1 || {
  tail -20 "$out/build.log"
  echo "seq_full: build failed"
  exit 1
}

echo "seq_full: running"
"$out/seq_full_tb" "$@" | tee "$out/run.log"
grep -q "^SEQ FULL PASS" "$out/run.log"
