#!/usr/bin/env bash
# Slice unit tests; exits non-zero when a test fails or cannot run
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
cd "$root"
work="${BUILD_DIR:-build}/unit/slice"
mkdir -p "$work"
threads="${THREADS:-3}"
status=0

models="tests/unit/slice/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x64.v"
packages="rtl/fre_pkg.sv"
[ -f rtl/fre_lane_pkg.sv ] && packages="$packages rtl/fre_lane_pkg.sv"

# Lint of the slice units, at the built size and with one lane
verilator --lint-only -Wall --top-module fre_slice -y rtl $packages rtl/fre_slice.sv $models \
  >"$work/lint.log" 2>&1 || true
if grep -E '^%(Warning|Error)' "$work/lint.log" | grep -E 'fre_(slice|fifo|hist|params)' ; then
  echo "FAIL lint"
  status=1
else
  echo "PASS lint"
fi
sed 's/localparam int LANES = 2;/localparam int LANES = 1;/' rtl/fre_pkg.sv >"$work/fre_pkg_one_lane.sv"
if ! grep -q 'localparam int LANES = 1;' "$work/fre_pkg_one_lane.sv"; then
  echo "FAIL one-lane package: LANES not found in rtl/fre_pkg.sv"
  status=1
fi
verilator --lint-only -Wall -Wno-fatal --top-module fre_slice -y rtl "$work/fre_pkg_one_lane.sv" \
  ${packages#rtl/fre_pkg.sv} rtl/fre_slice.sv $models >"$work/lint_one_lane.log" 2>&1 || true
if grep -q '^%Error' "$work/lint_one_lane.log" \
    || grep -E '^%Warning' "$work/lint_one_lane.log" | grep -E 'fre_(fifo|hist|params)|fre_slice.sv'; then
  echo "FAIL lint with one lane"
  status=1
else
  echo "PASS lint with one lane"
fi

# Build and run one testbench; the run passes only on its closing line
run_bench() {
  local name=$1
  local top=$2
  shift 2
  local dir="$work/$name"
  if ! verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
      --top-module "$top" -Mdir "$dir" -y rtl $packages "$@" $models "tests/unit/slice/$top.sv" \
      >"$dir.build.log" 2>&1; then
    echo "FAIL $name: build, see $dir.build.log"
    status=1
    return
  fi
  for seed in 1 2; do
    local log="$dir.seed$seed.log"
    if "$dir/V$top" +seed=$seed >"$log" 2>&1 && grep -q '^TEST PASS' "$log"; then
      echo "PASS $name seed $seed: $(grep -m1 -e '^FIGURE' -e '^updates' "$log" || true)"
    else
      echo "FAIL $name seed $seed, see $log"
      grep -m5 -e ERROR -e 'Assertion failed' "$log" || true
      status=1
    fi
  done
}

run_bench histogram hist_tb rtl/fre_hist.sv
run_bench fifo fifo_tb rtl/fre_fifo.sv
run_bench params params_tb rtl/fre_params.sv model/fre_model_pkg.sv
run_bench slice slice_tb rtl/fre_slice.sv

# One lane, with the package of the built size changed in a copy
packages="$work/fre_pkg_one_lane.sv ${packages#rtl/fre_pkg.sv}"
run_bench slice_one_lane slice_tb rtl/fre_slice.sv

exit $status
