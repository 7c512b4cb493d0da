#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
out=build/signoff-all
mkdir -p "$out"
rm -f "$out"/*.routed "$out"/*.repaired "$out"/*.functional "$out"/*.signed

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

# FRONT END'S FUNCTIONAL ECO
# On the front end's ECO database, beside the top. The top's functional sign-off takes its views and GDS.
frontend_functional() {
  run frontend-eco-synth make frontend-eco-synth
  await frontend.repaired
  passed frontend-eco && run frontend-eco-functional make frontend-eco-functional
  touch "$out/frontend.functional"
  passed frontend-eco-functional && run frontend-eco-signoff signoff run signoff/oga_frontend_eco.toml -j 8
}
frontend_functional &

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
{
  run top-signoff signoff run signoff/oga_top.toml -j 8
  touch "$out/top.signed"
} &

# OWN CHECKS
# They read the timing-ECO databases and the sign-off reports of every level, so they run once the three
# sign-offs have ended, beside the functional ECOs.
own_checks() {
  await tile.signed
  await frontend.signed
  await top.signed
  run scan make scan-check
  run xprop make xprop-check
  run pll make pll-check
  run flat-sta make flat-sta
  run targets make targets
  run power make power-check
  run latency tests/latency/run.sh
}
own_checks &

# FUNCTIONAL ECO
# Made beside the top's sign-off, from the same ECO database. Its synthesis reads the partitions' ECO views.
run eco-synth make eco-synth
run top-eco-functional make top-eco-functional
await frontend.functional
passed top-eco-functional && passed frontend-eco-functional &&
  run top-eco-functional-gds make top-eco-functional-gds
run top-abstracts-functional make top-abstracts-functional
# It is the last long step, when little else runs, so it takes twelve cores.
run top-eco-signoff signoff run signoff/oga_top_eco.toml -j 12
run eco-bench tests/eco/run.sh build/eco/rtl
wait

failed=""
for step in tile-layout tile-eco tile-signoff frontend-layout frontend-eco frontend-signoff \
    top-base-abstracts top-route top-abstracts top-layout top-eco top-signoff \
    frontend-eco-synth frontend-eco-functional frontend-eco-signoff \
    eco-synth top-eco-functional top-eco-functional-gds top-abstracts-functional top-eco-signoff eco-bench scan xprop pll flat-sta targets power latency; do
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
