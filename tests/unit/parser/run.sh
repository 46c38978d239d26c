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
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 \
  --top-module tb_parser -Mdir "$build/obj" -o tb_parser \
  $sources tests/unit/parser/tb_parser.sv > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  echo "parser: 0 passed, 1 failed (build)"
  exit 1
}

timeout 120 "$build/obj/tb_parser" +vectors="$vectors" | tee "$build/run.log" || true
tail -n 1 "$build/run.log" | grep -Eq '^parser: [0-9]+ passed, 0 failed$'
