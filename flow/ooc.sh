#!/usr/bin/env bash
# Out-of-context synthesis and place-and-route of one unit on the LFE5U-85F.
# usage: flow/ooc.sh TOP FILELIST FREQ_MHZ OUTDIR [SEED]
set -euo pipefail

top=$1
filelist=$2
freq=$3
out=$4
seed=${5:-1}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"
rm -f "$out/status"

sources=$(grep -v '^\s*#' "$filelist" | grep -v '^\s*$' | sed "s#^#$root/#" | tr '\n' ' ')

# SYNTHESIS
TMPDIR=/tmp yosys -q -l "$out/synth.log" -p "
read_slang -D SYNTHESIS --top $top $sources
synth_ecp5 -top $top -nowidelut -json $out/$top.json
tee -o $out/utilization.txt stat
"

# PLACE AND ROUTE
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --json "$out/$top.json" --freq "$freq" --placer static --seed "$seed" --threads 1 \
  --report "$out/report.json" --log "$out/pnr.log" -q && status=0 || status=$?
echo "$status" > "$out/status"

# A timing failure also ends nextpnr with a non-zero status, after the report.
grep -E "Max frequency for clock|ERROR" "$out/pnr.log" || echo "no timing lines in $out/pnr.log" >&2
exit $status
