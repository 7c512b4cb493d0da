#!/bin/sh
# Usage: tests/eco/run.sh [--expect-fail] RTL_DIR
set -u
cd "$(dirname "$0")/../.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
expect=pass
if [ "${1:-}" = "--expect-fail" ]; then
  expect=fail
  shift
fi
rtl=${1:?RTL folder}
out=build/eco/bench_$(echo "$rtl" | tr '/' '_')
mkdir -p "$out"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module oga_eco_readout_tb -Mdir "$out/obj" \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  models/fakeregfile_128x64.sv models/oga_pll.sv "$rtl"/*.sv tests/eco/oga_eco_readout_tb.sv \
  >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "ECO BENCH BUILD FAILED"; exit 1; }

# Every request must pass on RTL that qualifies readout_last with the readout stage, as rtl/ does, and every one
# must fail on RTL that does not (--expect-fail).
status=0
for request in pin software lock; do
  "$out/obj/Voga_eco_readout_tb" +reset=$request +period_ns=10 >"$out/$request.log" 2>&1
  result=$(grep "^BENCH" "$out/$request.log" | tail -n 1)
  echo "$request: ${result:-no verdict}"
  grep -v -e "^BENCH" -e "^- " "$out/$request.log" | sed 's/^/  /'
  case "$expect:$result" in
    pass:"BENCH PASS" | fail:"BENCH FAIL") ;;
    *) status=1 ;;
  esac
done
if [ $status = 0 ]; then
  echo "ECO BENCH AS EXPECTED ($expect on $rtl)"
else
  echo "ECO BENCH NOT AS EXPECTED ($expect on $rtl)"
fi
exit $status
