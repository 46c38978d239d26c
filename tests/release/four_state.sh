#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
python=${PYTHON:-/usr/bin/python3}
out=build/four_state
run_limit=${FOUR_STATE_RUN_LIMIT:-3600}
started=$(date +%s)
for tool in iverilog vvp; do
  command -v $tool > /dev/null || { echo "four_state: $tool not found"; exit 1; }
done
mkdir -p "$out"
echo "four_state: commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)"

# BUILD
# The RTL carries no timescale, and the PLL model's delays need the same one as the testbench.
sources=$("$python" flow/filelist.py) || { echo "four_state: file list failed"; exit 1; }
echo '`timescale 1ns / 1ps' > "$out/timescale.v"
iverilog -g2012 -s tb_four_state -o "$out/tb_four_state.vvp" "$out/timescale.v" $sources tests/release/tb_four_state.sv \
  > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$out/build.log"
  echo "four_state: build failed"
  exit 1
fi
built=$(date +%s)
echo "four_state: build step took $(( built - started )) s"

# RUN
timeout "$run_limit" vvp -n "$out/tb_four_state.vvp" > "$out/run.log" 2>&1
status=$?
# The RTL assertions are gated by their own domain's reset, so every message counts.
messages=$(grep "^ERROR: rtl/" "$out/run.log")
grep "^note\|^ERROR [0-9]\|^ERROR:\|^four_state" "$out/run.log" | grep -v "^ERROR: rtl/" | head -40
if [ -n "$messages" ]; then
  echo "four_state: $(echo "$messages" | wc -l) RTL assertion messages:"
  echo "$messages" | head -10
  status=1
fi
if [ $status -eq 0 ] && grep -q "^four_state: PASS$" "$out/run.log"; then
  echo "four_state: pass in $(( $(date +%s) - built )) s"
  exit 0
fi
[ $status -eq 124 ] && echo "four_state: no result after $run_limit s"
echo "four_state: fail (exit $status) in $(( $(date +%s) - built )) s"
exit 1
