#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/unit/owner
mkdir -p "$out"

sources=$(grep -v '^\s*#' "$root/rtl/owner/files.f" | grep -v '^\s*$' | sed "s#^#$root/#")

verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_owner -Mdir "$out/obj" -I"$root/tests/unit/owner" \
  $sources "$root/tests/unit/owner/tb_owner.sv" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; echo "owner: 0 passed, 1 failed"; exit 1; }

"$out/obj/Vtb_owner" | tee "$out/run.log"
grep -q "^owner: [0-9]* passed, 0 failed$" "$out/run.log"
