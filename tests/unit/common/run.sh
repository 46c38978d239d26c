#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/common
mkdir -p "$out"

# ASYNCHRONOUS FIFO, VERILATOR
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_async_fifo --Mdir "$out/obj" -o tb_async_fifo \
  "$root/rtl/common/npb_reset_sync.sv" \
  "$root/rtl/common/npb_pair_reset.sv" \
  "$root/rtl/common/npb_async_fifo.sv" \
  "$root/tests/unit/common/tb_async_fifo.sv" > "$out/build.log" 2>&1 \
  || { cat "$out/build.log"; echo "common: 0 passed, 1 failed (build)"; exit 1; }

"$out/obj/tb_async_fifo" > "$out/run.log" 2>&1 || true
cat "$out/run.log"

# FOUR-STATE CHECK OF THE TAP AND TOOL PORTS, ICARUS
sources=$(cat "$root/rtl/tap/files.f" "$root/rtl/tool/files.f" | grep -v '^\s*$' | awk '!seen[$0]++' \
          | sed "s#^#$root/#")
iverilog -g2012 -o "$out/xcheck.vvp" $sources "$root/tests/unit/common/tb_xcheck.sv" \
  > "$out/xcheck_build.log" 2>&1 \
  || { cat "$out/xcheck_build.log"; echo "common: 0 passed, 1 failed (build)"; exit 1; }
vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || true
cat "$out/xcheck.log"

# SUMMARY
fifo=$(grep -E "^async_fifo: [0-9]+ passed, [0-9]+ failed" "$out/run.log" | tail -1 || true)
xcheck=$(grep -E "^xcheck: [0-9]+ passed, [0-9]+ failed" "$out/xcheck.log" | tail -1 || true)
if [[ -z $fifo || -z $xcheck ]]; then
  echo "common: 0 passed, 1 failed (a testbench did not report)"
  exit 1
fi
passed=$(( $(echo "$fifo" | awk '{print $2}') + $(echo "$xcheck" | awk '{print $2}') ))
failed=$(( $(echo "$fifo" | awk '{print $4}') + $(echo "$xcheck" | awk '{print $4}') ))
echo "common: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
