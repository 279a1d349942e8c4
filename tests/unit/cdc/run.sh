#!/usr/bin/env bash
# Crossing unit test: the sender reset at its minimum length in every phase of a transfer, for the
# configuration direction (hclk to clk, hresetn 8.0 ns), the status direction (clk to hclk, rst_n
# 11.9 ns), and the configuration direction with a core clock of 1.9 ns (hresetn 8 Tc, 15.2 ns)
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=${BUILD:-build/tb/unit/cdc}
mkdir -p "$build"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j "${THREADS:-3}" \
  --top-module cdc_tb -Mdir "$build/obj" \
  rtl/fre_sync.sv rtl/fre_clock_gate.sv rtl/fre_cdc_sender.sv rtl/fre_cdc_receiver.sv \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  tests/unit/cdc/cdc_tb.sv > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

status=0
run() {
  local name=$1
  shift
  local log="$build/$name.log"
  "$build/obj/Vcdc_tb" "$@" > "$log" 2>&1 || true
  echo "== $name"
  grep -v '^- [A-Z] \|^- Verilator' "$log" | tail -6
  grep -q '^CDC PASS held$' "$log" || status=1
}
run config +send_ps=2000 +receive_ps=741 +reset_ps=8000
run status +send_ps=741 +receive_ps=2000 +reset_ps=11856
run config_slow_core +send_ps=2000 +receive_ps=1900 +reset_ps=15200
exit $status
