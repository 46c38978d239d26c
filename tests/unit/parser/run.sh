#!/usr/bin/env bash
# Parser unit testbench: regenerate the command file, build with Verilator and run.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/parser
vectors=$root/tests/cases/parser_unit/vectors.txt
mkdir -p "$build"
cd "$root"

python3 tests/unit/parser/gen_vectors.py "$vectors"

sources=$(grep -v '^\s*#' rtl/parser/files.f | grep -v '^\s*$' | tr '\n' ' ')
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -O2 \
  --top-module tb_parser -Mdir "$build/obj" -o tb_parser \
  $sources tests/unit/parser/tb_parser.sv > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "parser: 0 passed, 1 failed (build)"
  exit 1
}

timeout 120 "$build/obj/tb_parser" +vectors="$vectors" > "$build/run.log" 2>&1 || true
grep -v '^- ' "$build/run.log"

# Verilator's own report follows the summary, so look for the summary line itself.
summary=$(grep -E '^parser: [0-9]+ passed, [0-9]+ failed' "$build/run.log" | tail -n 1)
[ -n "$summary" ] || { echo "parser: 0 passed, 1 failed (no summary)"; exit 1; }
echo "$summary" | grep -Eq ' 0 failed$'
