#!/usr/bin/env bash
# Build the crossbar testbench with Verilator and run its tests.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/xbar
mkdir -p "$out"

sources=$(grep -v '^\s*$' "$root/rtl/xbar/files.f" | sed "s#^#$root/#")
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --assert \
     -O2 --build-jobs 3 --top-module tb_xbar --Mdir "$out/obj" -o tb_xbar \
     $sources "$root/tests/unit/xbar/tb_xbar.sv" > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "xbar: 0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

run() {
  local name=$1 test=$2
  shift 2
  if timeout 300 "$out/obj/tb_xbar" +test="$test" "$@" > "$out/$name.log" 2>&1 \
     && grep -q "^$test: PASS, 0 errors" "$out/$name.log" \
     && ! grep -q "%Error" "$out/$name.log"; then
    passed=$((passed + 1))
    grep "^$test:" "$out/$name.log" | sed "s/^/$name /"
  else
    failed=$((failed + 1))
    echo "$name FAILED, see $out/$name.log"
    grep -m 10 -E "ERROR|%Error|FAIL" "$out/$name.log"
  fi
}

run random_1 random +seed=1 +frames=600
run random_2 random +seed=2 +frames=600 +owner_latency=8
run random_3 random +seed=3 +frames=600 +write_lag=4
run line line +frames=2000
run skew_2 skew +frames=300 +owner_latency=2
run skew_8 skew +frames=300 +owner_latency=8
run disable_1 disable +seed=1 +frames=800
run disable_2 disable +seed=2 +frames=800 +owner_latency=8
run flood flood +seed=3
run enable_timing enable_timing +seed=1
run low_tool_1 low_tool +seed=1 +frames=300 +owner_latency=8
run low_tool_2 low_tool +seed=2 +frames=300
run queue_edges queue_edges +seed=1

echo "xbar: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
