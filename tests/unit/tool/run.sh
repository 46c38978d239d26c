#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/tool
mkdir -p "$out"

sources=$(grep -v '^\s*$' "$root/rtl/tool/files.f" | sed "s#^#$root/#")

verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_tool --Mdir "$out/obj" -o tb_tool \
  $sources "$root/tests/unit/tool/tb_tool.sv" > "$out/build.log" 2>&1 \
  || { cat "$out/build.log"; echo "tool: 0 passed, 1 failed (build)"; exit 1; }

"$out/obj/tb_tool" | tee "$out/run.log"
grep -q "^tool: [0-9]* passed, 0 failed" "$out/run.log"
