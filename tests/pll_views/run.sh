#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
here=tests/pll_views

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
platform=$FLOW_HOME/platforms/asap7

out=build/pll_views
view_dir=views
sdc_root=$root
odb=build/oga_top/results/asap7/oga_top/eco/6_final.odb
spef=build/oga_top/results/asap7/oga_top/eco/6_final.spef
abstracts=build/oga_top/abstract
modes="func shift capture"
corners="slow fast"
threads=4
self_test=0

usage() {
  echo "usage: $0 [--views DIR] [--sdc-root DIR] [--odb FILE] [--spef FILE] [--abstracts DIR] [--mode M]..."
  echo "          [--corner slow|fast]... [--threads N] [--out DIR] [--self-test]"
  exit 2
}

chosen_modes=""
chosen_corners=""
while [ $# -gt 0 ]; do
  case $1 in
    --views) view_dir=$2; shift ;;
    --sdc-root) sdc_root=$(cd "$2" && pwd) || usage; shift ;;
    --odb) odb=$2; shift ;;
    --spef) spef=$2; shift ;;
    --abstracts) abstracts=$2; shift ;;
    --mode) chosen_modes="$chosen_modes $2"; shift ;;
    --corner) chosen_corners="$chosen_corners $2"; shift ;;
    --threads) threads=$2; shift ;;
    --out) out=$2; shift ;;
    --self-test) self_test=1 ;;
    *) usage ;;
  esac
  shift
done
modes=${chosen_modes:-$modes}
corners=${chosen_corners:-$corners}
mkdir -p "$out"
out=$(cd "$out" && pwd)

failed=0
problem() {
  echo "FAIL pll $*"
  failed=1
}

# SELF-TEST
# A copy of the views without their timing groups, as they stood before the control pins had arcs, must fail
# the view check and leave the control pins untimed on the top.
if [ $self_test -eq 1 ]; then
  work=$out/self_test
  rm -rf "$work"
  mkdir -p "$work/views"
  for corner in ss tt ff; do
    [ -s "$view_dir/oga_pll_$corner.lib" ] || { echo "FAIL pll self-test: $view_dir/oga_pll_$corner.lib is missing"; exit 1; }
    awk '
      /^ *timing \(\) \{/ { skip = 1; depth = 0 }
      skip { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) skip = 0; next }
      { print }
    ' "$view_dir/oga_pll_$corner.lib" >"$work/views/oga_pll_$corner.lib"
  done
  "$0" --views "$work/views" --sdc-root "$sdc_root" --odb "$odb" --spef "$spef" --abstracts "$abstracts" \
    --mode func --corner slow --threads $threads --out "$work/run" >"$work/run.log" 2>&1
  code=$?
  status=0
  for pattern in "^FAIL pll view ss: no recovery arc from ref_clk to pll_reset" \
    "^FAIL pll func slow u_pll/pll_reset: no path checked against ref_clk" \
    "^FAIL pll func slow u_pll/pll_lock: no path from ref_clk through the PLL"; do
    if [ $code -ne 0 ] && grep -q "$pattern" "$work/run.log"; then
      echo "SELF-TEST PASS arcs_removed: $(grep "$pattern" "$work/run.log" | head -n 1)"
    else
      echo "SELF-TEST FAIL arcs_removed: exit $code, no line matching '$pattern' in $work/run.log"
      status=1
    fi
  done
  echo "self-test: $([ $status -eq 0 ] && echo PASS || echo FAIL)"
  exit $status
fi

# TOOLS AND INPUTS
for tool in sta openroad make; do
  command -v $tool >/dev/null || problem "tool: $tool is not installed"
done
[ -f /opt/signoff/sdc.tcl ] || problem "sign-off helper /opt/signoff/sdc.tcl is missing"
for corner in ss tt ff; do
  [ -s "$view_dir/oga_pll_$corner.lib" ] || problem "input: $view_dir/oga_pll_$corner.lib is missing"
done
for file in "$odb" "$spef"; do
  [ -s "$file" ] || problem "input: $file is missing"
done
for corner in $corners; do
  short=$([ "$corner" = slow ] && echo ss || echo ff)
  for partition in oga_tile oga_frontend; do
    [ -s "$abstracts/${partition}_$short.lib" ] || problem "input: $abstracts/${partition}_$short.lib is missing"
  done
done
for mode in $modes; do
  [ -f "$sdc_root/constraints/oga_top/$mode.sdc" ] || problem "input: $sdc_root/constraints/oga_top/$mode.sdc is missing"
done
[ $failed -eq 0 ] || exit 1

# VIEWS
# Every corner must give the control pins the same arcs against ref_clk.
required="ref_clk pll_reset recovery
ref_clk pll_reset removal
ref_clk pll_enable recovery
ref_clk pll_enable removal
ref_clk pll_lock Reg Clk to Q"
for bit in 0 1 2 3 4 5; do
  required="$required
ref_clk pll_divider[$bit] setup
ref_clk pll_divider[$bit] hold"
done
mkdir -p "$out/views"
for corner in ss tt ff; do
  PLL_VIEW=$view_dir/oga_pll_$corner.lib sta -no_init -no_splash -exit $here/views.tcl >"$out/views/$corner.log" 2>&1
  if ! grep -q '^DONE pll view' "$out/views/$corner.log"; then
    problem "view $corner: $view_dir/oga_pll_$corner.lib can't be read (see $out/views/$corner.log)"
    continue
  fi
  sed -n 's/^ARC //p' "$out/views/$corner.log" | sort >"$out/views/$corner.arcs"
  while read -r from to role; do
    grep -qxF "$from $to $role" "$out/views/$corner.arcs" || problem "view $corner: no $role arc from $from to $to"
  done <<<"$required"
done
for corner in tt ff; do
  [ -s "$out/views/$corner.arcs" ] && [ -s "$out/views/ss.arcs" ] || continue
  cmp -s "$out/views/ss.arcs" "$out/views/$corner.arcs" ||
    problem "view $corner: its arcs differ from the ss view's (see $out/views/$corner.arcs)"
done
[ $failed -eq 0 ] && echo "views: the control pins have the same arcs against ref_clk in ss, tt and ff"

# TIMING ON THE TOP
# One session per mode and corner, with the partitions by their views, as sign-off times the top.
libraries=$(printf 'include $(PLATFORM_DIR)/config.mk\nlists:\n\t@echo slow $(WC_NLDM_LIB_FILES)\n\t@echo fast $(BC_NLDM_LIB_FILES)\n' |
  make -s -f - PLATFORM_DIR="$platform" ASAP7_USE_VT="LVT RVT SLVT" lists) || problem "libraries: the platform's lists can't be read"
for corner in $corners; do
  short=$([ "$corner" = slow ] && echo ss || echo ff)
  libs="$(echo "$libraries" | sed -n "s/^$corner //p") $platform/lib/NLDM/fakeregfile_128x64.lib"
  libs="$libs $abstracts/oga_tile_$short.lib $abstracts/oga_frontend_$short.lib $view_dir/oga_pll_$short.lib"
  for mode in $modes; do
    folder=$out/${mode}_$corner
    rm -rf "$folder"
    mkdir -p "$folder"
    PLL_MODE=$mode PLL_CORNER=$corner PLL_OUT=$folder PLL_LIBS="$libs" PLL_ODB=$odb PLL_SPEF=$spef \
      PLL_SDC_ROOT=$sdc_root openroad -no_init -no_splash -threads $threads -exit $here/top.tcl >"$folder/session.log" 2>&1
    code=$?
    grep -E '^(FIGURE|FAIL) ' "$folder/session.log"
    grep -q "^DONE pll $mode $corner" "$folder/session.log" ||
      problem "$mode $corner: the session ended early with exit $code (see $folder/session.log)"
    [ $code -eq 0 ] || failed=1
  done
done

if [ $failed -ne 0 ]; then
  echo "pll views: FAIL"
  exit 1
fi
echo "pll views: PASS"
