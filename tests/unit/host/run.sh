#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/host
mkdir -p "$out"
cd "$root"

sources=$(grep -v '^\s*$' rtl/host/files.f | tr '\n' ' ')

# FOUR-STATE SMOKE TEST
iverilog -g2012 -o "$out/tb_host_xcheck" $sources tests/unit/host/tb_host_xcheck.sv
vvp -n "$out/tb_host_xcheck" | tee "$out/xcheck.log"
grep -Eq '^host four-state: [0-9]+ passed, 0 failed$' "$out/xcheck.log"

# FULL TESTBENCH
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_host -Mdir "$out/obj" -o tb_host \
  -Itests/unit/host tests/unit/host/lint.vlt $sources tests/unit/host/tb_host.sv \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }

"$out/obj/tb_host" | tee "$out/run.log"
grep -Eq '^host: [0-9]+ passed, 0 failed$' "$out/run.log"
grep -E '^host: ' "$out/run.log"
