#!/usr/bin/env bash
# Ager unit tests on one slice: a sweep under saturated one-lane traffic and a stamp wrap on a silent port
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=${BUILD:-build/tb/unit/ager}
mkdir -p "$build"

rtl=(rtl/fre_pkg.sv)
for file in $(grep -l '^package' rtl/*.sv | sort); do
  [ "$file" = rtl/fre_pkg.sv ] || rtl+=("$file")
done
for file in $(ls rtl/*.sv | sort); do
  grep -q '^package' "$file" || rtl+=("$file")
done

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "${THREADS:-3}" \
  --top-module ager_tb -Mdir "$build/obj" \
  "${rtl[@]}" tb/models/fakeram_256x64.v \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  tests/unit/ager/ager_tb.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

status=0
for test in sweep wrap; do
  log="$build/$test.log"
  "$build/obj/Vager_tb" +test=$test "$@" > "$log" 2>&1 || true
  grep -v '^- ' "$log" | tail -6
  grep -q "^AGER PASS $test\$" "$log" || status=1
done
exit $status
