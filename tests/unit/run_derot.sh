#!/bin/sh
# Derotation unit tests: sine and cosine, CORDIC, pilot, pass 1, and pass 2
# for K = 3 to 6. Each bench must pass on its vectors and fail once one
# expected value is spoiled.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/r1/unit}
rtl=$root/rtl
mkdir -p "$out"
failures=0

# Check the committed vectors against the golden model
echo "run_derot: checking the vectors"
python3 "$root/tests/unit/derot_golden.py" --check --out "$root/tests/cases"

# Build one bench
build() {
  name=$1
  shift
  echo "run_derot: building $name"
  verilator --binary --timing -j 4 --top-module "tb_pnt_${name%%_k*}" \
    --Mdir "$out/$name" -o tb "$@" > "$out/$name.build.log" 2>&1 || {
    tail -20 "$out/$name.build.log"
    echo "run_derot: FAIL $name: build failed"
    exit 1
  }
}

# Run it on good and on spoiled vectors
check() {
  name=$1
  cases=$2
  if "$out/$name/tb" +cases="$cases" > "$out/$name.run.log" 2>&1; then
    grep "^tb_pnt" "$out/$name.run.log"
  else
    cat "$out/$name.run.log"
    echo "run_derot: FAIL $name"
    failures=$((failures + 1))
  fi
  if "$out/$name/tb" +cases="$cases" +spoil > "$out/$name.spoil.log" 2>&1; then
    echo "run_derot: FAIL $name: the bench passed a spoiled expected value"
    failures=$((failures + 1))
  else
    echo "run_derot: $name fails on a spoiled expected value, as it must"
  fi
}

build sincos "$rtl/pnt_sine_table.sv" "$rtl/pnt_sincos.sv" "$root/tests/unit/tb_pnt_sincos.sv"
check sincos "$root/tests/cases/unit_sincos"

build cordic "$rtl/pnt_cordic.sv" "$root/tests/unit/tb_pnt_cordic.sv"
check cordic "$root/tests/cases/unit_cordic"

build pilot "$rtl/pnt_pkg.sv" "$rtl/pnt_cordic.sv" "$rtl/pnt_pilot.sv" "$root/tests/unit/tb_pnt_pilot.sv"
check pilot "$root/tests/cases/unit_pilot"

derotator="$rtl/pnt_sine_table.sv $rtl/pnt_sincos.sv $rtl/pnt_phase_ramp.sv $rtl/pnt_derotator.sv"
# shellcheck disable=SC2086
build derot1 "$rtl/pnt_pkg.sv" $derotator "$rtl/pnt_derot1.sv" "$root/tests/unit/tb_pnt_derot1.sv"
check derot1 "$root/tests/cases/unit_derot1"

# Pass 2 takes K from the package, so each K gets its own copy of it
for k in 3 4 5 6; do
  package=$out/pass2_k$k.pkg.sv
  sed "s/parameter int K = [0-9]*;/parameter int K = $k;/" "$rtl/pnt_pkg.sv" > "$package"
  grep -q "parameter int K = $k;" "$package" || {
    echo "run_derot: FAIL pass2_k$k: no K in the package"
    exit 1
  }
  # shellcheck disable=SC2086
  build "pass2_k$k" "$package" $derotator "$rtl/pnt_phase_rebuild.sv" "$rtl/pnt_pass2.sv" \
    "$root/tests/unit/tb_pnt_pass2.sv"
  check "pass2_k$k" "$root/tests/cases/unit_pass2_k$k"
done

if [ "$failures" -ne 0 ]; then
  echo "run_derot: FAIL ($failures)"
  exit 1
fi
echo "run_derot: PASS"
