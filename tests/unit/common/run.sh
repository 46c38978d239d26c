#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/common
mkdir -p "$out"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_async_fifo --Mdir "$out/obj" -o tb_async_fifo \
  "$root/rtl/common/npb_reset_sync.sv" \
  "$root/rtl/common/npb_pair_reset.sv" \
  "$root/rtl/common/npb_async_fifo.sv" \
  "$root/tests/unit/common/tb_async_fifo.sv" > "$out/build.log" 2>&1 \
  || { cat "$out/build.log"; echo "common: 0 passed, 1 failed (build)"; exit 1; }

"$out/obj/tb_async_fifo" | tee "$out/run.log"
grep -q "^common: [0-9]* passed, 0 failed" "$out/run.log"
