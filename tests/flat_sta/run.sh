#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
here=tests/flat_sta

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export FLOW_HOME
platform=$FLOW_HOME/platforms/asap7

levels="oga_tile oga_frontend oga_top"
modes="func shift capture"
corners="slow fast"
jobs=1
out=build/flat_sta
sdc_root=$root
views=${ABSTRACT_DIR:-build/oga_top/abstract}
self_test=0
declare -A netlist spef odb
for level in $levels; do
  base=build/$level/results/asap7/$level/eco
  netlist[$level]=$base/6_final.v
  odb[$level]=$base/6_final.odb
  spef[$level]=""
done

usage() {
  echo "usage: $0 [--mode M]... [--corner slow|fast]... [--jobs N] [--out DIR] [--sdc-root DIR]"
  echo "          [--netlist LEVEL=FILE]... [--odb LEVEL=FILE]... [--spef LEVEL=FILE]... [--views DIR]"
  echo "          [--self-test]"
  exit 2
}

override() {
  local table=$1
  local pair=$2
  local level=${pair%%=*}
  [[ " $levels " == *" $level "* && "$pair" == *=* ]] || usage
  eval "$table[\$level]=\${pair#*=}"
}

chosen_modes=""
chosen_corners=""
while [ $# -gt 0 ]; do
  case $1 in
    --mode) chosen_modes="$chosen_modes $2"; shift ;;
    --corner) chosen_corners="$chosen_corners $2"; shift ;;
    --jobs) jobs=$2; shift ;;
    --out) out=$2; shift ;;
    --sdc-root) sdc_root=$(cd "$2" && pwd) || usage; shift ;;
    --netlist) override netlist "$2"; shift ;;
    --odb) override odb "$2"; shift ;;
    --spef) override spef "$2"; shift ;;
    --views) views=$2; shift ;;
    --self-test) self_test=1 ;;
    *) usage ;;
  esac
  shift
done
modes=${chosen_modes:-$modes}
corners=${chosen_corners:-$corners}
mkdir -p "$out"

failed=0
problem() {
  echo "FAIL flat $*"
  failed=1
}

# TOOLS
for tool in sta openroad make perl; do
  command -v $tool >/dev/null || problem "tool: $tool is not installed"
done
[ -f "$platform/config.mk" ] || problem "kit: no $platform/config.mk"
[ -f /opt/signoff/sdc.tcl ] || problem "sign-off helper /opt/signoff/sdc.tcl is missing"
[ $failed -eq 0 ] || exit 1

# PARTITION EXCEPTIONS
# The top's SDC names no path inside a partition. An exception in a partition's own mode constraints would be
# lost here, so any that appears must be carried over under its instance paths before this run can pass.
for level in oga_tile oga_frontend; do
  for file in constraints/$level/ports.sdc constraints/$level/func.sdc constraints/$level/shift.sdc constraints/$level/capture.sdc; do
    [ -f "$file" ] || { problem "constraints: $file is missing"; continue; }
    found=$(sed 's/#.*//' "$file" | grep -nE '\b(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_clock_groups|set_data_check)\b')
    [ -z "$found" ] || problem "constraints: $file holds an exception that the flat run does not apply: $(echo "$found" | head -n 1)"
  done
done
[ $failed -eq 0 ] || exit 1
echo "partition exceptions: none in the mode constraints of oga_tile and oga_frontend"

# INPUTS
for level in $levels; do
  [ -s "${netlist[$level]}" ] || problem "input: $level netlist ${netlist[$level]} is missing"
  if [ -n "${spef[$level]}" ]; then
    [ -s "${spef[$level]}" ] || problem "input: $level SPEF ${spef[$level]} is missing"
  else
    [ -s "${odb[$level]}" ] || problem "input: $level database ${odb[$level]} is missing, so its SPEF can't be extracted"
  fi
done
for mode in $modes; do
  [ -f "$sdc_root/constraints/oga_top/$mode.sdc" ] || problem "input: $sdc_root/constraints/oga_top/$mode.sdc is missing"
done
[ -s "$platform/lib/NLDM/fakeregfile_128x64.lib" ] || problem "input: the grid macro's Liberty is missing"
for corner in $corners; do
  view=views/oga_pll_$([ "$corner" = slow ] && echo ss || echo ff).lib
  [ -s "$view" ] || problem "input: $view is missing"
done
abstract=$(cd "$views" 2>/dev/null && pwd) || abstract=$root/$views
for corner in $corners; do
  for level in oga_tile oga_frontend; do
    view=$abstract/${level}_$([ "$corner" = slow ] && echo ss || echo ff).lib
    [ -s "$view" ] || problem "input: the partition view $view is missing"
  done
done
[ $failed -eq 0 ] || exit 1

# LIBRARIES
# The platform's own lists for SS and FF with every Vt in use. ICG's falling-edge arc carries a condition that
# disables the gate's default arc when ENA or SE is held at 1, so a clock gate in shift mode would pass no edge.
# A copy without that condition lets the gated registers be timed.
libraries=$(printf 'include $(PLATFORM_DIR)/config.mk\nlists:\n\t@echo slow $(WC_NLDM_LIB_FILES)\n\t@echo fast $(BC_NLDM_LIB_FILES)\n' |
  make -s -f - PLATFORM_DIR="$platform" ASAP7_USE_VT="LVT RVT SLVT" lists) || problem "libraries: the platform's lists can't be read"
declare -A libs
for corner in $corners; do
  list=$(echo "$libraries" | sed -n "s/^$corner //p")
  [ -n "$list" ] || problem "libraries: no $corner list"
  mkdir -p "$out/liberty/$corner"
  libs[$corner]=""
  for lib in $list; do
    [ -s "$lib" ] || { problem "libraries: $lib is missing"; continue; }
    case $(basename "$lib") in
      *_SEQ_*)
        mended=$out/liberty/$corner/$(basename "$lib")
        if [ ! -s "$mended" ] || [ "$lib" -nt "$mended" ]; then
          perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$1/g' "$lib" >"$mended" ||
            problem "libraries: $lib can't be copied"
        fi
        lib=$mended
        ;;
    esac
    libs[$corner]="${libs[$corner]} $lib"
  done
  libs[$corner]="${libs[$corner]} $platform/lib/NLDM/fakeregfile_128x64.lib $root/views/oga_pll_$([ "$corner" = slow ] && echo ss || echo ff).lib"
done
[ $failed -eq 0 ] || exit 1

# PARASITICS
# ASAP7 has one set of extraction rules, so one SPEF per level serves both corners. A SPEF is extracted again
# whenever its database or the extraction script is newer.
mkdir -p "$out/spef"
for level in $levels; do
  [ -n "${spef[$level]}" ] && continue
  target=$out/spef/$level.spef
  if [ ! -s "$target" ] || [ "${odb[$level]}" -nt "$target" ] || [ $here/extract.tcl -nt "$target" ]; then
    echo "extracting $level from ${odb[$level]}"
    rm -f "$target"
    EXTRACT_ODB=${odb[$level]} EXTRACT_SPEF=$target.part \
      openroad -no_init -no_splash -threads 1 -exit $here/extract.tcl >"$out/spef/$level.log" 2>&1
    if [ $? -ne 0 ] || ! grep -q '^\*D_NET' "$target.part" 2>/dev/null; then
      problem "parasitics: extraction of $level failed (see $out/spef/$level.log)"
      continue
    fi
    mv "$target.part" "$target"
  fi
  spef[$level]=$target
done
[ $failed -eq 0 ] || exit 1

# SELF-TEST
# Each bad input must make the run fail, for the reason that it was built to show. The inputs are the ones
# resolved above, with one of them spoiled at a time.
if [ $self_test -eq 1 ]; then
  work=$out/self_test
  rm -rf "$work"
  mkdir -p "$work"
  given=()
  for level in $levels; do
    given+=(--netlist "$level=${netlist[$level]}" --spef "$level=${spef[$level]}")
  done
  status=0

  expect_failure() {
    local name=$1
    local pattern=$2
    shift 2
    "$0" "${given[@]}" --sdc-root "$sdc_root" --out "$work/$name" --mode func --corner slow "$@" >"$work/$name.log" 2>&1
    local code=$?
    if [ $code -ne 0 ] && grep -Eq "$pattern" "$work/$name.log"; then
      echo "SELF-TEST PASS $name: the run failed as it must (exit $code)"
      grep -E "$pattern" "$work/$name.log" | head -n 1 | cut -c1-240 | sed 's/^/  /'
    else
      echo "SELF-TEST FAIL $name: exit $code, no line matching '$pattern' in $work/$name.log"
      status=1
    fi
  }

  expect_failure missing_spef "^FAIL flat input: oga_tile SPEF .*/does_not_exist.spef is missing" \
    --spef oga_tile="$work/does_not_exist.spef"

  # One cell of the tile gets a master that no library holds.
  perl -pe 'if (!$done && s/^(\s*)[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)(\s)/$1NO_SUCH_CELL_ASAP7$3/) { $done = 1 }' \
    "${netlist[oga_tile]}" >"$work/oga_tile_broken.v"
  expect_failure broken_netlist "^FAIL flat func slow link: .*NO_SUCH_CELL_ASAP7" --netlist oga_tile="$work/oga_tile_broken.v"

  # The tile's SPEF loses the first net that joins a cell output to a cell input.
  awk '
    /^\*D_NET / { held = $0 "\n"; inside = 1; load = 0; driver = 0; next }
    inside { held = held $0 "\n" }
    inside && /^\*I .* I( |$)/ { load = 1 }
    inside && /^\*I .* O( |$)/ { driver = 1 }
    inside && /^\*END/ {
      inside = 0
      if (!dropped && load && driver) { dropped = 1; next }
      printf "%s", held
      next
    }
    !inside { print }
  ' "${spef[oga_tile]}" >"$work/oga_tile_short.spef"
  expect_failure unannotated_net "^FAIL flat func slow annotation: [0-9]+ drivers with loads have no parasitics, first .*u_tile0/" \
    --spef oga_tile="$work/oga_tile_short.spef"

  echo "self-test: $([ $status -eq 0 ] && echo PASS || echo FAIL)"
  exit $status
fi

# TIMING
# One session per mode and corner, as the mode's constraints can't be taken back in a session.
session() {
  local mode=$1
  local corner=$2
  local folder=$out/${mode}_$corner
  local extra=()
  if [ "$mode" = func ] && [ -s "$out/views_$corner/pins.txt" ]; then
    extra=(FLAT_BOUNDARY="$out/views_$corner/pins.txt")
  fi
  rm -rf "$folder"
  mkdir -p "$folder"
  env "${extra[@]}" \
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$folder FLAT_ROOT=$sdc_root FLAT_SDC=constraints/oga_top/$mode.sdc \
    FLAT_LIBS="${libs[$corner]}" \
    FLAT_NETLIST_oga_tile=${netlist[oga_tile]} FLAT_NETLIST_oga_frontend=${netlist[oga_frontend]} \
    FLAT_NETLIST_oga_top=${netlist[oga_top]} \
    FLAT_SPEF_oga_tile=${spef[oga_tile]} FLAT_SPEF_oga_frontend=${spef[oga_frontend]} FLAT_SPEF_oga_top=${spef[oga_top]} \
    sta -no_init -no_splash -exit $here/flat.tcl >"$folder/sta.log" 2>&1
  echo $? >"$folder/status"
}

# VIEWS AGAINST FLAT TIMING
# In the functional mode the top is also timed with the partitions as blocks, by the views that its own sign-off
# reads, or by those in --views. The eight pins with the worst hold slack there and the eight with the worst setup
# slack are then timed through in flat timing, and boundary_<corner>.txt sets the two side by side.
views_session() {
  local corner=$1
  local folder=$out/views_$corner
  local suffix=$([ "$corner" = slow ] && echo ss || echo ff)
  rm -rf "$folder"
  mkdir -p "$folder"
  FLAT_VIEWS=1 FLAT_BOUNDARY=all FLAT_MODE=func FLAT_CORNER=$corner FLAT_OUT=$folder FLAT_ROOT=$sdc_root \
    FLAT_SDC=constraints/oga_top/func.sdc \
    FLAT_LIBS="${libs[$corner]} $abstract/oga_tile_$suffix.lib $abstract/oga_frontend_$suffix.lib" \
    FLAT_NETLIST_oga_top=${netlist[oga_top]} FLAT_SPEF_oga_top=${spef[oga_top]} \
    sta -no_init -no_splash -exit $here/flat.tcl >"$folder/sta.log" 2>&1
  echo $? >"$folder/status"
  if grep -q "^DONE flat func $corner" "$folder/sta.log" && [ -s "$folder/boundary.txt" ]; then
    { sort -g -k3 "$folder/boundary.txt" | head -n 8; sort -g -k2 "$folder/boundary.txt" | head -n 8; } |
      awk '!seen[$1]++ { print $1 }' >"$folder/pins.txt"
  fi
}
if [[ " $modes " == *" func "* ]]; then
  for corner in $corners; do
    views_session $corner &
  done
  wait
  for corner in $corners; do
    [ -s "$out/views_$corner/pins.txt" ] ||
      problem "views $corner: no partition pins were timed with the views (see $out/views_$corner/sta.log)"
  done
fi

running=0
for corner in $corners; do
  for mode in $modes; do
    session $mode $corner &
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
  done
done
wait

# RESULTS
: >"$out/figures.txt"
for corner in $corners; do
  for mode in $modes; do
    folder=$out/${mode}_$corner
    grep -E '^(FIGURE|FAIL|NOTE) ' "$folder/sta.log" | tee -a "$out/figures.txt"
    if ! grep -q "^DONE flat $mode $corner" "$folder/sta.log"; then
      problem "$mode $corner: the session ended early with exit $(cat "$folder/status"): $(grep -E '^Error' "$folder/sta.log" | head -n 1)"
    elif grep -q "^FAIL " "$folder/sta.log" || [ "$(cat "$folder/status")" != 0 ]; then
      failed=1
    fi
    for figure in setup_wns_ps setup_tns_ps setup_violating_endpoints hold_wns_ps hold_tns_ps hold_violating_endpoints; do
      grep -q "^FIGURE flat $mode $corner $figure " "$folder/sta.log" || problem "$mode $corner: no $figure"
    done
  done
done
# The table of views against flat timing, in ps.
for corner in $corners; do
  [ -s "$out/views_$corner/boundary.txt" ] && [ -s "$out/func_$corner/boundary.txt" ] || continue
  {
    echo "pin view_setup flat_setup view_hold flat_hold"
    awk 'NR == FNR { view[$1] = $2 " " $3; next } { split(view[$1], v, " "); print $1, v[1], $2, v[2], $3 }' \
      "$out/views_$corner/boundary.txt" "$out/func_$corner/boundary.txt"
  } >"$out/boundary_$corner.txt"
  echo "views against flat timing at $corner: $out/boundary_$corner.txt"
done
echo "reports: $out/<mode>_<corner>/{setup,hold}_worst3.rpt, annotation.rpt, sta.log"
if [ $failed -ne 0 ]; then
  echo "flat timing: FAIL"
  exit 1
fi
echo "flat timing: PASS"
