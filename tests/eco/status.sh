#!/bin/sh
# STATUS velocity busy.
# Usage: tests/eco/status.sh            fails on the frozen RTL, passes with the front end's patch in eco/frontend
#        tests/eco/status.sh RTL_DIR    passes on an RTL folder that carries the patch (the front end's ECO
#                                       sign-off runs it on its own copy, build/eco_frontend/rtl, with a fault
#                                       planted)
set -u
cd "$(dirname "$0")/../.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

bench() {
  variant=$1 rtl=$2
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
    --top-module oga_eco_status_tb -Mdir "$out/obj_$variant" \
    "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    models/fakeregfile_128x64.sv models/oga_pll.sv "$rtl"/*.sv tests/eco/oga_eco_status_tb.sv \
    >"$out/build_$variant.log" 2>&1 || { tail -20 "$out/build_$variant.log"; echo "STATUS BENCH BUILD FAILED"; exit 1; }
  "$out/obj_$variant/Voga_eco_status_tb" +period_ns=10 >"$out/$variant.log" 2>&1
  result=$(grep "^BENCH" "$out/$variant.log" | tail -n 1)
  echo "$variant: ${result:-no verdict}"
  grep -v -e "^BENCH" -e "^- " "$out/$variant.log" | sed 's/^/  /'
}

if [ $# -gt 0 ]; then
  rtl=$1
  out=build/eco/status_$(echo "$rtl" | tr '/' '_')
  rm -rf "$out"
  mkdir -p "$out"
  bench patched "$rtl"
  if [ "$result" = "BENCH PASS" ]; then
    echo "STATUS BENCH AS EXPECTED (pass on $rtl)"
    exit 0
  fi
  echo "STATUS BENCH NOT AS EXPECTED (pass on $rtl)"
  exit 1
fi

out=build/eco/status
rm -rf "$out"
mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"
patch --batch --forward --no-backup-if-mismatch -p1 -d "$out/rtl" <eco/frontend/oga_frontend_velocity_busy.patch \
  || { echo "STATUS BENCH PATCH FAILED"; exit 1; }

status=0
for variant in frozen patched; do
  rtl=rtl
  [ $variant = patched ] && rtl="$out/rtl"
  bench $variant "$rtl"
  case "$variant:$result" in
    frozen:"BENCH FAIL" | patched:"BENCH PASS") ;;
    *) status=1 ;;
  esac
done
exit $status
