#!/bin/sh
# Usage: tests/eco/status.sh [RTL_DIR]    STATUS shows velocity busy during a commit's computation (rtl by default)
set -u
cd "$(dirname "$0")/../.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
rtl=${1:-rtl}
out=build/eco/status_$(echo "$rtl" | tr '/' '_')
rm -rf "$out"
mkdir -p "$out"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module oga_eco_status_tb -Mdir "$out/obj" \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  models/fakeregfile_128x64.sv models/oga_pll.sv "$rtl"/*.sv tests/eco/oga_eco_status_tb.sv \
  >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "STATUS BENCH BUILD FAILED"; exit 1; }

"$out/obj/Voga_eco_status_tb" +period_ns=10 >"$out/run.log" 2>&1
result=$(grep "^BENCH" "$out/run.log" | tail -n 1)
echo "$rtl: ${result:-no verdict}"
grep -v -e "^BENCH" -e "^- " "$out/run.log" | sed 's/^/  /'
if [ "$result" = "BENCH PASS" ]; then
  echo "STATUS BENCH AS EXPECTED (pass on $rtl)"
  exit 0
fi
echo "STATUS BENCH NOT AS EXPECTED (pass on $rtl)"
exit 1
