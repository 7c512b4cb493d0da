#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/signoff-all
mkdir -p "$out"
rm -f "$out"/*.routed "$out"/*.repaired "$out"/*.signed

# A run takes longer than a working session. With --resume, a step that passed in an earlier run in this build
# folder is kept, and so is each finished ECO round (ECO_RESUME in the Makefile), so use it only where no
# committed file has changed since that run began.
resume=0
eco_resume=()
if [ "${1:-}" = --resume ]; then
  resume=1
  eco_resume=(ECO_RESUME=1)
else
  rm -f "$out"/*.status
fi

# Each step leaves its exit status beside its log, so steps can run side by side.
run() {
  local name=$1
  shift
  if [ $resume = 1 ] && passed "$name"; then
    echo "== $name: passed in an earlier run, kept"
    return 0
  fi
  echo "== $name: $*"
  "$@" >"$out/$name.log" 2>&1
  echo $? >"$out/$name.status"
}

passed() {
  [ "$(cat "$out/$1.status" 2>/dev/null)" = 0 ]
}

await() {
  until [ -f "$out/$1" ]; do
    sleep 60
  done
}

# PARTITIONS
# sign-off exits 0 for PASS, and for OPEN where every failure is on the pending list. The markers let the top
# start once both partitions are routed, and again once both are repaired.
partition() {
  local level=$1 cores=$2
  run "$level-layout" make "$level-finish"
  touch "$out/$level.routed"
  passed "$level-layout" && run "$level-eco" make "$level-eco" "${eco_resume[@]}"
  touch "$out/$level.repaired"
  passed "$level-eco" && run "$level-signoff" signoff run "signoff/oga_$level.toml" -j "$cores"
  touch "$out/$level.signed"
}

partition tile 4 &
partition frontend 8 &

# TOP
# The top is placed, given its tree and routed against views of the partitions' routed databases while their ECO
# runs, which saves about an hour. Its own ECO and every sign-off use the views of the ECO databases.
base_views=(ABSTRACT_DIR="$PWD/build/oga_top/abstract_base" TOP_ABSTRACT_VARIANT=base)
await tile.routed
await frontend.routed
if passed tile-layout && passed frontend-layout; then
  run top-base-abstracts make top-abstracts "${base_views[@]}" &&
    run top-route make top-route "${base_views[@]}"
fi

await tile.repaired
await frontend.repaired
run top-abstracts make top-abstracts
run top-layout make top-finish "${base_views[@]}"
run top-eco make top-eco "${eco_resume[@]}"
run top-signoff signoff run signoff/oga_top.toml -j 8

# OWN CHECKS
# They read the timing-ECO databases and the sign-off reports of every level, so they wait for the partitions'
# sign-offs as well.
await tile.signed
await frontend.signed
run scan make scan-check
run xprop make xprop-check
run pll make pll-check
run flat-sta make flat-sta
run targets make targets
run power make power-check
run latency tests/latency/run.sh
wait

failed=""
for step in tile-layout tile-eco tile-signoff frontend-layout frontend-eco frontend-signoff \
    top-base-abstracts top-route top-abstracts top-layout top-eco top-signoff \
    scan xprop pll flat-sta targets power latency; do
  status=$(cat "$out/$step.status" 2>/dev/null || echo "not run")
  if [ "$status" = 0 ]; then
    echo "PASS $step"
  else
    echo "FAIL $step ($status, log: $out/$step.log)"
    failed="$failed $step"
  fi
done
for level in tile frontend top; do
  grep -h '^SIGNOFF' "$out/$level-signoff.log" 2>/dev/null
done
if [ -n "$failed" ]; then
  echo "failed:$failed"
  exit 1
fi
