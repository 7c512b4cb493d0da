#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/signoff-all
mkdir -p "$out"
rm -f "$out"/*.status

# Each step leaves its exit status beside its log, so steps can run side by side.
run() {
  local name=$1
  shift
  echo "== $name: $*"
  "$@" >"$out/$name.log" 2>&1
  echo $? >"$out/$name.status"
}

# PARTITIONS
# sign-off exits 0 for PASS, and for OPEN where every failure is on the pending list.
( run tile-layout make tile-finish && run tile-eco make tile-eco && run tile-signoff signoff run signoff/oga_tile.toml -j 4 ) &
( run frontend-layout make frontend-finish && run frontend-eco make frontend-eco \
    && run frontend-signoff signoff run signoff/oga_frontend.toml -j 8 ) &
wait

# TOP
run top-abstracts make top-abstracts
run top-layout make top-finish
run top-eco make top-eco
run top-signoff signoff run signoff/oga_top.toml -j 8

# FUNCTIONAL ECO
run eco-synth make eco-synth
run top-eco-functional make top-eco-functional
run top-eco-signoff signoff run signoff/oga_top_eco.toml -j 8
run eco-bench tests/eco/run.sh build/eco/rtl

# OWN CHECKS
run scan make scan-check
run xprop make xprop-check
run pll make pll-check
run flat-sta make flat-sta
run targets make targets
run power make power-check
run latency tests/latency/run.sh

failed=""
for step in tile-layout tile-eco tile-signoff frontend-layout frontend-eco frontend-signoff top-abstracts \
    top-layout top-eco top-signoff eco-synth top-eco-functional top-eco-signoff eco-bench scan xprop pll flat-sta targets power latency; do
  status=$(cat "$out/$step.status" 2>/dev/null || echo "not run")
  if [ "$status" = 0 ]; then
    echo "PASS $step"
  else
    echo "FAIL $step ($status, log: $out/$step.log)"
    failed="$failed $step"
  fi
done
grep -h '^SIGNOFF' "$out"/*-signoff.log 2>/dev/null
if [ -n "$failed" ]; then
  echo "failed:$failed"
  exit 1
fi
