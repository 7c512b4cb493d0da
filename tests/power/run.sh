#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

# Idle standard-cell power may be at most this share of the sustained workload's
LIMIT_PCT=15

# Sign-off's own power check asks for simulated activity on 95% of pins, and we keep its bar. With no
# simulated activity at all, the default that the tool assumes (0.1 per clock) puts the idle window at
# about the workload's power, so each per cent of pins left to the default can add about a point to the share.
COVERAGE_MIN_PCT=95

out=build/power
stand_in=0
self_test=0
while [ $# -gt 0 ]; do
  case $1 in
    --stand-in) stand_in=1 ;;
    --out) out=$2; shift ;;
    --self-test) self_test=1 ;;
    *) echo "usage: $0 [--stand-in] [--out DIR] [--self-test]"; exit 2 ;;
  esac
  shift
done
mkdir -p "$out"
out=$(cd "$out" && pwd)

fail() {
  echo "FAIL $*"
  exit 1
}

need_file() {
  for file in "$@"; do
    [ -s "$file" ] || fail "missing file $file"
  done
}

elapsed() {
  echo "$1 done after $((SECONDS / 60)) min $((SECONDS % 60)) s"
}

for tool in verilator sta python3; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done

# LIBRARIES
# Sign-off judges power at the typical corner (TT, 0.7 V, 25 C), since signoff/oga_top.toml names no other.
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
kit_libs=$FLOW_HOME/platforms/asap7/lib/NLDM
cell_libs=""
for vt in RVT LVT SLVT; do
  cell_libs="$cell_libs $kit_libs/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz"
  cell_libs="$cell_libs $kit_libs/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz"
  cell_libs="$cell_libs $kit_libs/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz"
  cell_libs="$cell_libs $kit_libs/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib"
  cell_libs="$cell_libs $kit_libs/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz"
done
macro_libs="$kit_libs/fakeregfile_128x64.lib views/oga_pll_tt.lib"
need_file $cell_libs $macro_libs

# NETLISTS AND PARASITICS
# Stand-ins are the placed databases, with parasitics estimated from placement.
levels="oga_top oga_tile oga_frontend"
declare -A netlist spef
if [ $stand_in -eq 1 ]; then
  command -v openroad >/dev/null || fail "missing tool openroad"
  mkdir -p "$out/stand_in"
  for level in $levels; do
    database=build/$level/results/asap7/$level/base/3_place.odb
    need_file "$database"
    netlist[$level]=$out/stand_in/$level.v
    spef[$level]=$out/stand_in/$level.spef
    key=$(sha256sum "$database" tests/power/stand_in.tcl flow/set_rc.tcl | sha256sum | cut -c1-16)
    if [ "$(cat "$out/stand_in/$level.key" 2>/dev/null)" != "$key" ]; then
      POWER_DATABASE=$database POWER_NETLIST=${netlist[$level]} POWER_SPEF=${spef[$level]} \
        POWER_LIBERTY="$cell_libs $macro_libs" PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
        openroad -no_splash -threads 1 -exit tests/power/stand_in.tcl >"$out/stand_in/$level.log" 2>&1 ||
        fail "stand-in netlist of $level (log: $out/stand_in/$level.log)"
      echo "$key" >"$out/stand_in/$level.key"
    fi
  done
else
  for level in $levels; do
    netlist[$level]=build/$level/results/asap7/$level/eco/6_final.v
    spef[$level]=build/$level/results/asap7/$level/eco/6_final.spef
  done
fi
for level in $levels; do
  need_file "${netlist[$level]}" "${spef[$level]}"
done

# WINDOWS FROM THE RTL RUN
# The windows are known only once the bench has printed them, so the RTL run gives them to the
# gate-level run, which must then print the same figures.
bench="tb/oga_model_pkg.sv tb/oga_tb_if.sv tb/oga_tb_env_pkg.sv tb/oga_tb.sv"
models="models/fakeregfile_128x64.sv models/oga_pll.sv"
need_file $bench $models
verilator_flags="--timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module oga_tb -j 2"
mkdir -p "$out/rtl"
python3 tests/power/cell_models.py --liberty $kit_libs/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib \
  --netlist rtl/*.sv --output "$out/rtl/kit_cells.v" >/dev/null || fail "kit cell models for the RTL"
key=$( (verilator --version; echo "$verilator_flags"; cat rtl/*.sv $models $bench "$out/rtl/kit_cells.v") | sha256sum | cut -c1-16)
if [ "$(cat "$out/rtl/build.key" 2>/dev/null)" != "$key" ] || [ ! -x "$out/rtl/obj/oga_tb_rtl" ]; then
  rm -rf "$out/rtl/obj"
  verilator --binary $verilator_flags --Mdir "$out/rtl/obj" -o oga_tb_rtl \
    rtl/*.sv $models "$out/rtl/kit_cells.v" $bench >"$out/rtl/build.log" 2>&1 ||
    fail "RTL bench build (log: $out/rtl/build.log)"
  echo "$key" >"$out/rtl/build.key"
fi
"$out/rtl/obj/oga_tb_rtl" +test=workload +period_ns=10.0 >"$out/rtl/workload.log" 2>&1
grep -q '^BENCH PASS' "$out/rtl/workload.log" || fail "RTL workload run (log: $out/rtl/workload.log)"

figure() {
  awk -v name="$2" '$1 == "FIGURE" && $2 == name { print $3 }' "$1"
}

declare -A window
for name in workload_start_ns workload_end_ns idle_start_ns idle_end_ns; do
  window[$name]=$(figure "$out/rtl/workload.log" $name)
  [ -n "${window[$name]}" ] || fail "the workload run printed no FIGURE $name"
done
echo "workload window ${window[workload_start_ns]} to ${window[workload_end_ns]} ns," \
  "idle window ${window[idle_start_ns]} to ${window[idle_end_ns]} ns"
elapsed "RTL run"

# GATE-LEVEL SIMULATION
mkdir -p "$out/gate"
python3 tests/power/cell_models.py --liberty $cell_libs --netlist ${netlist[oga_top]} ${netlist[oga_tile]} \
  ${netlist[oga_frontend]} --output "$out/gate/kit_cells.v" >/dev/null || fail "kit cell models"

# The netlist's top sits under a wrapper that copies the inputs written by the bench's class
sed 's/^module oga_top (/module oga_top_gates (/' "${netlist[oga_top]}" >"$out/gate/oga_top_gates.v"
grep -q '^module oga_top_gates (' "$out/gate/oga_top_gates.v" || fail "no module oga_top in ${netlist[oga_top]}"
gate_sources="$models $out/gate/kit_cells.v tests/power/oga_top_inputs.sv $out/gate/oga_top_gates.v
  ${netlist[oga_tile]} ${netlist[oga_frontend]} $bench"
key=$( (verilator --version; echo "$verilator_flags"; cat tests/power/sim_main.cpp $gate_sources) | sha256sum | cut -c1-16)
if [ "$(cat "$out/gate/build.key" 2>/dev/null)" != "$key" ] || [ ! -x "$out/gate/obj/oga_tb_gate" ]; then
  rm -rf "$out/gate/obj"
  verilator --cc --exe --build --trace --trace-underscore -Wno-MULTIDRIVEN $verilator_flags \
    --Mdir "$out/gate/obj" -o oga_tb_gate tests/power/sim_main.cpp $gate_sources >"$out/gate/build.log" 2>&1 ||
    fail "gate-level bench build (log: $out/gate/build.log)"
  echo "$key" >"$out/gate/build.key"
fi
elapsed "gate-level build"

workload_vcd=$out/gate/workload.vcd
idle_vcd=$out/gate/idle.vcd
run_key="$key ${window[*]}"
if [ "$(cat "$out/gate/run.key" 2>/dev/null)" != "$run_key" ] || [ ! -s "$workload_vcd" ] || [ ! -s "$idle_vcd" ]; then
  rm -f "$workload_vcd" "$idle_vcd" "$out/gate/run.key"
  (cd "$out/gate" && ./obj/oga_tb_gate +test=workload +period_ns=10.0 \
    +window=workload.vcd:${window[workload_start_ns]}:${window[workload_end_ns]} \
    +window=idle.vcd:${window[idle_start_ns]}:${window[idle_end_ns]} >workload.log 2>&1)
  status=$?
  if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$out/gate/workload.log"; then
    fail "gate-level workload run (log: $out/gate/workload.log)"
  fi
  for name in "${!window[@]}"; do
    [ "$(figure "$out/gate/workload.log" $name)" = "${window[$name]}" ] ||
      fail "gate-level run prints $name $(figure "$out/gate/workload.log" $name), the RTL run ${window[$name]}"
  done
  echo "$run_key" >"$out/gate/run.key"
fi
elapsed "gate-level run"

# POWER OF ONE WINDOW
# Prints the RESULT lines of tests/power/power.tcl for VCD file $1 read at scope $2, from a
# result file kept for the same inputs when there is one.
window_power() {
  local vcd=$1
  local scope=$2
  [ -s "$vcd" ] || { echo "missing activity file $vcd"; return 1; }
  local key
  key=$(echo "$(stat -c '%s %Y' "$vcd") $vcd $scope" \
    "$(sha256sum tests/power/power.tcl ${netlist[*]} ${spef[*]} | cut -c1-64)" | sha256sum | cut -c1-16)
  local log=$out/sta/$key.log
  mkdir -p "$out/sta"
  if ! grep -q '^RESULT cell_mw.top ' "$log" 2>/dev/null; then
    # The bench's PLL model keeps times in real variables, whose value changes the timer's VCD reader stops on
    # ("Error: stoll"). They drive no cell, so their declarations and changes are left out of the copy it reads.
    local cells_vcd=$out/sta/$key.vcd
    awk '$1 == "$var" && $2 == "real" { real[$4] = 1; next } /^r/ && ($2 in real) { next } { print }' \
      "$vcd" >"$cells_vcd" || { echo "cannot filter $vcd"; return 1; }
    vcd=$cells_vcd
    POWER_LIBERTY="$cell_libs $macro_libs" \
    POWER_NETLISTS="${netlist[oga_top]} ${netlist[oga_tile]} ${netlist[oga_frontend]}" \
    POWER_SPEF=".=${spef[oga_top]} u_tile0=${spef[oga_tile]} u_tile1=${spef[oga_tile]}
      u_tile2=${spef[oga_tile]} u_tile3=${spef[oga_tile]} u_frontend=${spef[oga_frontend]}" \
    POWER_VCD=$vcd POWER_SCOPE=$scope POWER_UNANNOTATED=$out/sta/$key.unannotated.txt \
    POWER_MACROS="fakeregfile_128x64 oga_pll" POWER_PARTITIONS="u_tile0 u_tile1 u_tile2 u_tile3 u_frontend" \
      sta -no_splash -threads 1 -exit tests/power/power.tcl >"$log" 2>&1
    rm -f "$cells_vcd"
    grep -q '^RESULT cell_mw.top ' "$log" || { echo "power analysis of $1 failed (log: $log)"; return 1; }
  fi
  grep '^RESULT ' "$log"
  awk '$1 == "vcd" && NF == 2 { print "RESULT annotated", $2 }
    $1 == "unannotated" && NF == 2 { print "RESULT unannotated", $2 }
    /^Found [0-9]+ (partially )?unannotated drivers/ { missing += $2 }
    END { print "RESULT unextracted", missing + 0 }' "$log"
  echo "RESULT log $log"
}

result() {
  awk -v name="$2" '$1 == "RESULT" && $2 == name { print $3 }' <<<"$1"
}

# COVERAGE
# Prints how many pins of window $1 took their activity from the simulation, from RESULT lines $2.
coverage() {
  local label=$1
  local text=$2
  local share
  share=$(awk -v a="$(result "$text" annotated)" -v u="$(result "$text" unannotated)" \
    'BEGIN { if (a + u > 0) printf "%.2f", 100 * a / (a + u); else print "0.00" }')
  echo "$label window: $(result "$text" annotated) pins annotated from the simulation," \
    "$(result "$text" unannotated) not ($share%), $(result "$text" unextracted) drivers without parasitics;" \
    "report $(result "$text" log)"
  echo "FIGURE ${label}_annotated_pct $share"
  if awk -v c="$share" -v m=$COVERAGE_MIN_PCT 'BEGIN { exit !(c < m) }'; then
    echo "FAIL $label window: annotation coverage $share% is below $COVERAGE_MIN_PCT%, too low to judge"
    return 1
  fi
  # A parasitics file that does not belong to its netlist leaves whole levels without wires
  if [ $(($(result "$text" unextracted) - $(result "$text" loadless))) -gt $(($(result "$text" instances) / 1000)) ]; then
    echo "FAIL $label window: $(result "$text" unextracted) drivers have no parasitics"
    return 1
  fi
  if [ "$(result "$text" macros)" != 33 ]; then
    echo "FAIL $label window: found $(result "$text" macros) macros, expected 32 register files and the PLL"
    return 1
  fi
}

# JUDGEMENT
# Judges the workload VCD $1 against the idle VCD $2, both read at scope $3.
judge() {
  local workload idle
  workload=$(window_power "$1" "$3") || { echo "FAIL $workload"; return 1; }
  coverage workload "$workload" || return 1
  idle=$(window_power "$2" "$3") || { echo "FAIL $idle"; return 1; }
  coverage idle "$idle" || return 1

  local label text
  printf '%-12s %10s %10s %10s %10s %10s\n' "window" "cells mW" "internal" "switching" "leakage" "macros mW"
  for label in workload idle; do
    text=${!label}
    printf '%-12s %10s %10s %10s %10s %10s\n' $label "$(result "$text" cell_mw)" "$(result "$text" cell_internal_mw)" \
      "$(result "$text" cell_switching_mw)" "$(result "$text" cell_leakage_mw)" "$(result "$text" macro_mw)"
  done
  printf '%-12s %10s %10s\n' "level" "workload" "idle"
  for part in u_frontend u_tile0 u_tile1 u_tile2 u_tile3 top; do
    printf '%-12s %10s %10s\n' $part "$(result "$workload" cell_mw.$part)" "$(result "$idle" cell_mw.$part)"
  done

  local idle_mw workload_mw share
  idle_mw=$(result "$idle" cell_mw)
  workload_mw=$(result "$workload" cell_mw)
  echo "FIGURE idle_mw $idle_mw"
  echo "FIGURE workload_mw $workload_mw"
  echo "FIGURE idle_macro_mw $(result "$idle" macro_mw)"
  echo "FIGURE workload_macro_mw $(result "$workload" macro_mw)"
  if ! awk -v w="$workload_mw" 'BEGIN { exit !(w > 0) }'; then
    echo "FAIL workload standard-cell power is $workload_mw mW"
    return 1
  fi
  share=$(awk -v i="$idle_mw" -v w="$workload_mw" 'BEGIN { printf "%.2f", 100 * i / w }')
  echo "FIGURE idle_share_pct $share"
  if awk -v s="$share" -v l=$LIMIT_PCT 'BEGIN { exit !(s <= l) }'; then
    echo "PASS idle standard-cell power is $share% of the workload's (limit $LIMIT_PCT%)"
    return 0
  fi
  echo "FAIL idle standard-cell power is $share% of the workload's (limit $LIMIT_PCT%)"
  return 1
}

scope=TOP/oga_tb/dut/gates
if [ $self_test -eq 0 ]; then
  judge "$workload_vcd" "$idle_vcd" $scope
  status=$?
  elapsed "power analysis"
  exit $status
fi

# SELF-TEST
# Each bad input must end in FAIL. The good pair is judged first, so that a failure below is the bad input's.
judge "$workload_vcd" "$idle_vcd" $scope >"$out/self_test_good.log" || fail "the good pair fails (log: $out/self_test_good.log)"
tail -n 1 "$out/self_test_good.log"
refused=0
check_refused() {
  local name=$1
  shift
  judge "$@" >"$out/self_test_$name.log"
  local status=$?
  local verdict
  verdict=$(grep -m 1 '^FAIL' "$out/self_test_$name.log")
  if [ $status -ne 0 ] && [ -n "$verdict" ]; then
    echo "refused as it must be, $name: $verdict"
    refused=$((refused + 1))
  else
    echo "not refused, $name (log: $out/self_test_$name.log)"
  fi
}
check_refused swapped_windows "$idle_vcd" "$workload_vcd" $scope
check_refused missing_activity "$out/gate/no_such.vcd" "$idle_vcd" $scope
check_refused wrong_scope "$workload_vcd" "$idle_vcd" TOP/oga_tb
elapsed "self-test"
[ $refused -eq 3 ] || fail "self-test: $refused of 3 bad inputs refused"
echo "PASS self-test: 3 of 3 bad inputs refused"
