#!/usr/bin/env bash
# Usage: tests/release/coverage.sh [scenario...]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
python=${PYTHON:-/usr/bin/python3}
out=build/coverage
jobs=${COVERAGE_JOBS:-3}
run_limit=${TOP_RUN_LIMIT:-1800}
seed=${TOP_SEED:-7}
started=$(date +%s)
for tool in verilator verilator_coverage; do
  command -v $tool > /dev/null || { echo "coverage: $tool not found"; exit 1; }
done

# SCENARIO LIST
# The checker self-tests carry planted errors in their expected files and prove the
# testbench, not the RTL, so they are left out of the figure.
names=("$@")
if [ ${#names[@]} -eq 0 ]; then
  mapfile -t names < <(grep -v '^\s*#' tests/top/short.txt | awk 'NF && $1 !~ /^checker_selftest_/ {print $1}')
fi
if [ ${#names[@]} -eq 0 ]; then
  echo "coverage: no scenarios in tests/top/short.txt"
  exit 1
fi
rm -rf "$out/data" "$out/logs"
mkdir -p "$out/data" "$out/logs"

# BUILD
sources=$("$python" flow/filelist.py) || { echo "coverage: file list failed"; exit 1; }
bench="tests/top/tb_pkg.sv tests/top/tb_rgmii_phy.sv tests/top/tb_rgmii_monitor.sv
  tests/top/tb_mdio_phy.sv tests/top/tb_owner_probe.sv tests/top/tb_top.sv"
echo "coverage: commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)"
if [ ! -x "$out/obj/tb_top" ] || [ -n "$(find $sources $bench tests/release/coverage.sh -newer "$out/obj/tb_top")" ]; then
  echo "coverage: building into $out/obj"
  rm -rf "$out/obj"
  verilator --binary --timing --coverage-line -O3 -j "$jobs" --x-assign unique --x-initial unique \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O0 OPT_GLOBAL=-O2" --output-split 8000 \
    --top-module tb_top --Mdir "$out/obj" -o tb_top \
    $sources $bench > "$out/build.log" 2>&1
  if [ $? -ne 0 ] || [ ! -x "$out/obj/tb_top" ]; then
    tail -30 "$out/build.log"
    echo "coverage: build failed"
    exit 1
  fi
fi
echo "coverage: build step took $(( $(date +%s) - started )) s"

# RUNS
# A scenario counts only when it passes, and any failure fails the check.
run_one() {
  local name=$1 log=$out/logs/$1.log begin=$(date +%s) status score plusargs=""
  [ -f "tests/cases/$name/plusargs.txt" ] && plusargs=$(cat "tests/cases/$name/plusargs.txt")
  timeout "$run_limit" "$out/obj/tb_top" +scenario="tests/cases/$name" +mdio \
    +verilator+rand+reset+2 +verilator+seed+$seed \
    +verilator+coverage+file+"$out/data/$name.dat" $plusargs > "$log" 2>&1
  status=$?
  score=$(grep -E "^$name: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
  if [ $status -eq 0 ] && [[ $score =~ \ 0\ failed$ ]] && [ -s "$out/data/$name.dat" ]; then
    echo "PASS $name: ${score#*: } in $(( $(date +%s) - begin )) s" > "$out/logs/$name.verdict"
  else
    echo "FAIL $name: exit $status, ${score#*: }" > "$out/logs/$name.verdict"
    rm -f "$out/data/$name.dat"
  fi
}

for name in "${names[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  run_one "$name" &
done
wait

failed=0
for name in "${names[@]}"; do
  line=$(cat "$out/logs/$name.verdict" 2>/dev/null || echo "FAIL $name: no verdict")
  echo "$line"
  [[ $line == PASS* ]] || failed=$((failed + 1))
done

# MERGE AND REPORT
data=("$out"/data/*.dat)
if [ ! -s "${data[0]}" ]; then
  echo "coverage: no coverage data written"
  exit 1
fi
verilator_coverage --write "$out/merged.dat" --write-info "$out/merged.info" "${data[@]}" \
  > "$out/merge.log" 2>&1 || { cat "$out/merge.log"; echo "coverage: merge failed"; exit 1; }
"$python" tests/release/coverage_report.py --info "$out/merged.info" --sources $sources \
  --exclusions tests/release/coverage_exclusions.txt --bar 90 --output "$out/summary.txt"
report=$?

echo "coverage: ${#names[@]} scenarios, $failed failed, $(( $(date +%s) - started )) s in all"
[ $failed -eq 0 ] && [ $report -eq 0 ]
