#!/usr/bin/env bash
# Build the fre_ahb unit testbench and run every test; exits non-zero on any failure
set -euo pipefail
here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-$root/build/ahb}"
jobs="${JOBS:-2}"
mkdir -p "$build"

rtl=(fre_pkg.sv fre_sync.sv fre_reset_sync.sv fre_clock_gate.sv fre_cdc_sender.sv
     fre_cdc_receiver.sv fre_ahb_regs.sv fre_ahb_core.sv fre_ahb.sv)
sources=()
for file in "${rtl[@]}"; do
  sources+=("$root/rtl/$file")
done

# Lint the block alone
verilator --lint-only --quiet -Wall "$here/lint.vlt" "${sources[@]}" "$here/ICGx1_ASAP7_75t_R.sv" \
  --top-module fre_ahb

verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$build/obj" -I"$here" --top-module fre_ahb_tb -o fre_ahb_tb \
  "${sources[@]}" "$here/ICGx1_ASAP7_75t_R.sv" "$here/fre_ahb_tb.sv" > "$build/build.log" 2>&1 \
  || { cat "$build/build.log"; exit 1; }

# Each run: test, seed and reset lengths; the last two use the shortest resets
# that the crossings allow (rst_n 6.8 ns, hresetn 2.6 ns)
runs=(
  "+test=registers +seed=1"
  "+test=errors +seed=2"
  "+test=probe +seed=3"
  "+test=abort +seed=4"
  "+test=sequence +seed=5"
  "+test=resets +seed=6"
  "+test=random +seed=7"
  "+test=random +seed=8 +rst_ps=6800 +hrst_ps=2600"
  "+test=resets +seed=9 +rst_ps=6800 +hrst_ps=2600"
  "+test=writes +seed=10"
  "+test=image +seed=11"
  "+test=image +seed=12 +rst_ps=6800 +hrst_ps=2600"
  "+test=first +seed=13"
)

failed=0
for run in "${runs[@]}"; do
  name="$(echo "$run" | tr -d '+' | tr ' =' '_-')"
  # shellcheck disable=SC2086
  if "$build/obj/fre_ahb_tb" +verilator+quiet $run > "$build/$name.log" 2>&1 \
     && grep -qx "BENCH PASS" "$build/$name.log" \
     && ! grep -q "BENCH FAIL" "$build/$name.log"; then
    echo "pass  $run"
  else
    echo "FAIL  $run (see $build/$name.log)"
    failed=1
  fi
done
exit "$failed"
