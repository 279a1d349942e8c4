#!/usr/bin/env bash
# Build and run the model self-test with Verilator
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/model"
mkdir -p "$build"

verilator --binary --timing -j 2 \
  --top-module fre_model_tb --Mdir "$build/obj" -o fre_model_tb \
  "$root/model/fre_model_pkg.sv" "$root/tests/model/fre_model_tb.sv"

"$build/obj/fre_model_tb" | tee "$build/run.log"

# A crash or an early finish leaves no pass line
grep -q '^MODEL PASS' "$build/run.log"
