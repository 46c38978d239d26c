#!/usr/bin/env bash
# Place and route the synthesized broker on the LFE5U-85F-8BG381 with one seed.
# usage: flow/pnr.sh SEED
set -euo pipefail
cd "$(dirname "$0")/.."

seed=$1
out=build/pnr/seed$seed
mkdir -p "$out"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json build/synth/npb_top.json --lpf constraints/npb.lpf \
  --placer static --seed "$seed" \
  --write "$out/routed.json" --textcfg "$out/npb_top.config" \
  --report "$out/report.json" --log "$out/pnr.log" -q && status=0 || status=$?

# A timing miss ends nextpnr with a non-zero status after the report is written.
grep -E "Max frequency for clock|Device utilisation|ERROR" "$out/pnr.log" || true
echo "$status" > "$out/status"
exit $status
