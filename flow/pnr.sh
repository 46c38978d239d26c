#!/usr/bin/env bash
# Place and route the synthesized broker on the LFE5U-85F-8BG381 with one seed.
# usage: flow/pnr.sh SEED [NETLIST] [OUTDIR]
set -euo pipefail
seed=$1
netlist=$(realpath "${2:-build/synth/npb_top.json}")
out=$(realpath -m "${3:-build/pnr/seed$seed}")
cd "$(dirname "$0")/.."

mkdir -p "$out"
rm -f "$out/status" "$out/report.json" "$out/routed.json"
start=$(date +%s)
# HeAP with its density capped at 70%: at 73% of the logic cells the static placer's
# placements left router2 with thousands of overused wires (runs/pnr, run 6).
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$netlist" --lpf constraints/npb.lpf --pre-place constraints/npb_floorplan.py \
  --placer heap --placer-heap-beta 0.7 --router "${NPB_ROUTER:-router2}" --seed "$seed" --threads "${NPB_THREADS:-2}" \
  --write "$out/routed.json" --textcfg "$out/npb_top.config" \
  --report "$out/report.json" --detailed-timing-report \
  --log "$out/pnr.log" -q && status=0 || status=$?
echo $(( $(date +%s) - start )) > "$out/seconds"
echo "$status" > "$out/status"
grep -E "Max frequency for clock|ERROR" "$out/pnr.log" || true

# A timing miss ends nextpnr with status 1 after every output is written, and the report
# stage judges it. Any other failure leaves no usable result.
if [ "$status" -gt 1 ] || [ ! -s "$out/report.json" ] || [ ! -s "$out/routed.json" ]; then
  echo "pnr: seed $seed failed with status $status, see $out/pnr.log" >&2
  exit 1
fi
