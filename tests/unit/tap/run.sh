#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/tap
mkdir -p "$out"

sources=$(grep -v '^\s*$' "$root/rtl/tap/files.f" | sed "s#^#$root/#")

verilator --binary --timing -j 2 --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_tap --Mdir "$out/obj" -o tb_tap \
  $sources "$root/tests/unit/tap/tb_tap.sv" > "$out/build.log" 2>&1 \
  || { cat "$out/build.log"; echo "tap: 0 passed, 1 failed (build)"; exit 1; }

"$out/obj/tb_tap" | tee "$out/run.log"
grep -q "^tap: [0-9]* passed, 0 failed" "$out/run.log"
