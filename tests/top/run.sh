#!/usr/bin/env bash
# Usage: tests/top/run.sh [short|all|coverage|<scenario>...] or long [<scenario>...]
# TOP_PLUSARGS adds plusargs to every run, +pool_probe for the owner 0 pool probe.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/top
python=${PYTHON:-/usr/bin/python3}
jobs=${TOP_JOBS:-3}
run_limit=${TOP_RUN_LIMIT:-1200}
started=$(date +%s)

# SCENARIO LIST
cases=${TOP_CASES:-tests/cases}
names=()
coverage=""
case "${1:-short}" in
  short)
    mapfile -t names < <(grep -v '^\s*#' tests/top/short.txt | awk 'NF {print $1}')
    ;;
  all)
    mapfile -t names < <(cd "$cases" && ls -d */ | tr -d / | while read -r name; do
      [ -f "$name/stimulus.txt" ] && echo "$name"; done)
    ;;
  coverage)
    out=build/top_cov
    coverage=--coverage-line
    mapfile -t names < <(cd "$cases" && ls -d */ | tr -d / | grep -v '^checker_selftest_' \
      | while read -r name; do [ -f "$name/stimulus.txt" ] && echo "$name"; done)
    ;;
  long)
    # Release-length variants of every scenario and the rate runs, or of those named.
    cases=build/cases_long
    run_limit=${TOP_RUN_LIMIT:-7200}
    shift
    PYTHONPATH=model "$python" -m npbmodel.long --out "$cases" ${1:+--only "$@"} \
      || { echo "top: long scenarios could not be generated"; exit 1; }
    if [ $# -gt 0 ]; then
      names=("$@")
    else
      mapfile -t names < <(cd "$cases" && ls -d */ | tr -d /)
    fi
    ;;
  *)
    names=("$@")
    ;;
esac
if [ ${#names[@]} -eq 0 ]; then
  echo "top: no scenarios to run"
  exit 1
fi
logs=$out/logs/$(basename "$cases")
mkdir -p "$logs"
seed=${TOP_SEED:-7}

# BUILD
rtl_state="RTL at commit $(git rev-parse --short HEAD 2>/dev/null)"
git diff --quiet HEAD -- rtl sim 2>/dev/null || rtl_state="$rtl_state with uncommitted changes"
echo "top: $rtl_state"
# The binary is rebuilt only when a source or this script is newer than it. Smaller output
# files let the compile jobs share the work, and the run-once code is not optimized.
sources=$("$python" flow/filelist.py) || { echo "top: file list failed"; exit 1; }
bench="tests/top/tb_pkg.sv tests/top/tb_rgmii_phy.sv tests/top/tb_rgmii_monitor.sv
  tests/top/tb_mdio_phy.sv tests/top/tb_owner_probe.sv tests/top/tb_top.sv"
status=0
if [ ! -x "$out/obj/tb_top" ] || [ -n "$(find $sources $bench tests/top/run.sh -newer "$out/obj/tb_top")" ]; then
  echo "top: building into $out"
  verilator --binary --timing -O3 -j "$jobs" --x-assign unique --x-initial unique \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O0 OPT_GLOBAL=-O2" --output-split 8000 \
    --top-module tb_top --Mdir "$out/obj" -o tb_top $coverage \
    $sources $bench > "$out/build.log" 2>&1
  status=$?
else
  echo "top: $out/obj/tb_top is up to date"
fi
if [ $status -ne 0 ]; then
  tail -40 "$out/build.log"
  echo "top: build failed, ${#names[@]} scenarios not run"
  exit 1
fi
echo "top: build step took $(( $(date +%s) - started )) s"

# MODEL CHECK
# The PHY model and the tool port monitor against each other and against planted faults.
models="tests/top/tb_pkg.sv tests/top/tb_rgmii_phy.sv tests/top/tb_rgmii_monitor.sv tests/top/tb_loop.sv"
loop_verdict="FAIL loop: build failed"
if [ ! -x "$out/loop/tb_loop" ] || [ -n "$(find $models tests/top/run.sh -newer "$out/loop/tb_loop")" ]; then
  verilator --binary --timing -j "$jobs" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_loop --Mdir "$out/loop" -o tb_loop $models > "$out/loop_build.log" 2>&1
fi
if [ -x "$out/loop/tb_loop" ]; then
  "$out/loop/tb_loop" > "$logs/loop.log" 2>&1
  status=$?
  score=$(grep -E "^loop: [0-9]+ passed, [0-9]+ failed$" "$logs/loop.log")
  loop_verdict="FAIL loop: ${score#*: }"
  [ $status -eq 0 ] && [[ $score =~ \ 0\ failed$ ]] && loop_verdict="PASS loop: ${score#*: }"
fi

# RUNS
# Scenarios named checker_selftest_* carry a planted error and must fail with the report
# named in their planted.txt.
run_one() {
  local name=$1 log=$logs/$1.log begin=$(date +%s) status verdict
  if [ ! -f "$cases/$name/stimulus.txt" ] || [ ! -f "$cases/$name/expected.txt" ]; then
    echo "FAIL $name: no scenario files in $cases/$name" > "$logs/$name.verdict"
    return
  fi
  local plusargs="${TOP_PLUSARGS:-}"
  [ -f "$cases/$name/plusargs.txt" ] && plusargs="$plusargs $(cat "$cases/$name/plusargs.txt")"
  [ -n "$coverage" ] && plusargs="$plusargs +verilator+coverage+file+$logs/$name.dat"
  timeout "$run_limit" "$out/obj/tb_top" +scenario="$cases/$name" +mdio \
    +verilator+rand+reset+2 +verilator+seed+$seed $plusargs > "$log" 2>&1
  status=$?
  local score
  score=$(grep -E "^$name: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
  if [[ $name == checker_selftest_* ]]; then
    verdict="PASS (failed as planted)"
    if [ $status -eq 0 ] || ! [[ $score =~ [1-9][0-9]*\ failed$ ]] || [ ! -s "$cases/$name/planted.txt" ]; then
      verdict="FAIL (planted error not caught)"
    fi
    while read -r report; do
      grep "^MISMATCH" "$log" | grep -qF "$report" || verdict="FAIL (planted error not caught: $report)"
    done < "$cases/$name/planted.txt"
  elif [ $status -eq 0 ] && [[ $score =~ \ 0\ failed$ ]]; then
    verdict=PASS
  elif [ $status -eq 124 ]; then
    verdict="FAIL (no result after $run_limit s)"
  else
    verdict="FAIL (exit $status)"
  fi
  echo "$verdict $name: ${score#*: } in $(( $(date +%s) - begin )) s" > "$logs/$name.verdict"
}

rm -f "$logs"/*.verdict
for name in "${names[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  run_one "$name" &
done
wait

# SUMMARY
failed=0
echo "$loop_verdict"
[[ $loop_verdict == PASS* ]] || { failed=1; grep -m 5 "ERROR" "$logs/loop.log" | sed 's/^/    /'; }
for name in "${names[@]}"; do
  line=$(cat "$logs/$name.verdict" 2>/dev/null || echo "FAIL $name: no verdict")
  echo "$line"
  [[ $line == PASS* ]] || failed=$((failed + 1))
  [[ $line == PASS\ $name* ]] || grep -m 5 "MISMATCH\|%Error\|%Fatal" "$logs/$name.log" 2>/dev/null | sed 's/^/    /'
  # A rate run prints owner 0's bus load, and one without it fails.
  if grep -q "^M " "$cases/$name/expected.txt" 2>/dev/null; then
    bus=$(grep -m 1 "^owner 0 bus: busy" "$logs/$name.log" 2>/dev/null)
    if [ -n "$bus" ]; then
      echo "    $bus"
    else
      echo "FAIL $name: no owner 0 bus figure in its log"
      failed=$((failed + 1))
    fi
  fi
done
# LINE COVERAGE OF THE RTL
if [ -n "$coverage" ]; then
  rm -f "$out/coverage.info"
  verilator_coverage --write-info "$out/coverage.info" "$logs"/*.dat > /dev/null \
    || { echo "top: coverage could not be merged"; failed=$((failed + 1)); }
  awk -F'[:,]' '
    /^SF:/ { file = $2; sub(".*/rtl/", "rtl/", file); keep = file ~ /^rtl\// }
    /^DA:/ && keep { lines[file]++; total++; if ($3 > 0) { hit[file]++; covered++ } }
    END {
      for (f in lines) printf "  %-36s %5d of %5d lines, %5.1f%%\n", f, hit[f], lines[f], 100 * hit[f] / lines[f]
      if (total) printf "top: RTL line coverage %d of %d, %.1f%%\n", covered, total, 100 * covered / total
    }' "$out/coverage.info" | sort
fi
echo "top: ${#names[@]} scenarios and the model check, $failed failed, $(( $(date +%s) - started )) s in all"
[ $failed -eq 0 ]
