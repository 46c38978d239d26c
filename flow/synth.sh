#!/usr/bin/env bash
# Synthesize the whole broker for the LFE5U-85F.
# usage: flow/synth.sh [OUTDIR]
set -euo pipefail
out=$(realpath -m "${1:-build/synth}")
cd "$(dirname "$0")/.."

mkdir -p "$out"
sources=$(${PYTHON:-/usr/bin/python3} flow/filelist.py | tr '\n' ' ')

TMPDIR=/tmp yosys -l "$out/synth.log" -q -p "
read_slang -D SYNTHESIS --top npb_top $sources
synth_ecp5 -top npb_top -nowidelut -json $out/npb_top.json.tmp
tee -q -o $out/utilization.txt stat
"
mv "$out/npb_top.json.tmp" "$out/npb_top.json"
grep -E "LUT4|TRELLIS_FF|DP16KD|EHXPLLL|Number of cells" "$out/utilization.txt" | tail -n 12
