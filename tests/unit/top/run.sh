#!/usr/bin/env bash
# Unit tests of the top's core units; exits non-zero on any failure
set -euo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
here="$root/tests/unit/top"
rtl="${RTL_DIR:-$root/rtl}"
build="${BUILD_DIR:-$root/build/unit/top}"
mkdir -p "$build"

units=(
  fre_pkg.sv fre_reset_sync.sv fre_clock_gate.sv fre_spine_skid.sv fre_spine.sv
  fre_timestamp.sv fre_epoch.sv fre_top_slice_stage.sv fre_waterfill_merge.sv
  fre_waterfill.sv fre_divider.sv fre_counters.sv fre_probe_route.sv
)
sources=()
for unit in "${units[@]}"; do
  sources+=("$rtl/$unit")
done

status=0

# Lint of the top with the stand-in slice and register block
if ! verilator --lint-only -Wall --top-module fre_top "$here/lint.vlt" \
    "${sources[@]}" "$here/icg_model.sv" "$here/slice_model.sv" "$here/ahb_model.sv" \
    "$rtl/fre_top.sv" >"$build/lint.log" 2>&1; then
  echo "lint: FAIL (see $build/lint.log)"
  status=1
else
  echo "lint: pass"
fi

# BENCHES, when set, names the benches to run (the lint runs always)
run_bench() {
  local bench="$1"
  shift
  if [ -n "${BENCHES:-}" ] && [[ " $BENCHES " != *" $bench "* ]]; then
    return
  fi
  local log="$build/$bench.log"
  if ! verilator --binary --timing --assert -Wno-fatal --top-module "$bench" \
      -Mdir "$build/$bench" -o "$bench" "$@" "$here/$bench.sv" >"$build/$bench.build.log" 2>&1; then
    echo "$bench: FAIL (build, see $build/$bench.build.log)"
    status=1
    return
  fi
  if ! "$build/$bench/$bench" >"$log" 2>&1; then
    echo "$bench: FAIL (see $log)"
    status=1
    return
  fi
  # The bench must have run its checks and counted no failure
  if ! grep -Eq '^[1-9][0-9]* passed, 0 failed$' "$log"; then
    echo "$bench: FAIL (no result line, see $log)"
    status=1
    return
  fi
  echo "$bench: $(grep -E ' passed, ' "$log")"
}

run_bench tb_divider "$rtl/fre_divider.sv"
# The wide reference arithmetic unrolls into about 180 MB of C++, which builds in about 6 minutes
# unoptimized on three jobs and in over 15 optimized on one
run_bench tb_waterfill -j 3 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" "$rtl/fre_pkg.sv" "$root/model/fre_model_pkg.sv" "$rtl/fre_clock_gate.sv" "$here/icg_model.sv" \
  "$rtl/fre_divider.sv" "$rtl/fre_waterfill_merge.sv" "$rtl/fre_waterfill.sv"
run_bench tb_spine "$rtl/fre_pkg.sv" "$rtl/fre_spine_skid.sv" "$rtl/fre_spine.sv"
run_bench tb_top_core "${sources[@]}" "$here/icg_model.sv" "$here/slice_model.sv" \
  "$here/ahb_model.sv" "$rtl/fre_top.sv"

exit "$status"
