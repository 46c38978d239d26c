#!/usr/bin/env bash
# Place and route the synthesized broker on the LFE5U-85F-8BG381 with one seed.
# usage: flow/pnr.sh SEED [NETLIST] [OUTDIR]
set -euo pipefail
seed=$1
netlist=$(realpath "${2:-build/synth/npb_top.json}")
out=$(realpath -m "${3:-build/pnr/seed$seed}")
cd "$(dirname "$0")/.."

mkdir -p "$out"
rm -f "$out/status" "$out/report.json" "$out/routed.json" "$out/stopped"
start=$(date +%s)
# HeAP with its density capped at 70%: at 73% of the logic cells the static placer's
# placements left router2 with thousands of overused wires (runs/pnr, run 6).
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json "$netlist" --lpf constraints/npb.lpf --pre-place constraints/npb_floorplan.py \
  --placer heap --placer-heap-beta 0.7 --router "${NPB_ROUTER:-router2}" --seed "$seed" --threads "${NPB_THREADS:-2}" \
  --write "$out/routed.json" --textcfg "$out/npb_top.config" \
  --report "$out/report.json" --detailed-timing-report \
  --log "$out/pnr.log" -q &
nextpnr=$!

# WALL-CLOCK LIMIT
# A routed seed takes 14 to 18 minutes. A router2 run that diverges never ends by itself, so
# it is stopped by its own process id at the limit and the log is kept for the report.
limit=${NPB_SEED_LIMIT:-2700}
while kill -0 "$nextpnr" 2>/dev/null; do
  if [ $(( $(date +%s) - start )) -ge "$limit" ]; then
    echo "$limit" > "$out/stopped"
    kill -TERM "$nextpnr" 2>/dev/null || true
    for _ in $(seq 30); do kill -0 "$nextpnr" 2>/dev/null || break; sleep 1; done
    kill -KILL "$nextpnr" 2>/dev/null || true
    break
  fi
  sleep 5
done
wait "$nextpnr" && status=0 || status=$?
echo $(( $(date +%s) - start )) > "$out/seconds"
echo "$status" > "$out/status"
grep -E "Max frequency for clock|ERROR" "$out/pnr.log" || true

if [ -e "$out/stopped" ]; then
  rm -f "$out/report.json" "$out/routed.json" "$out/npb_top.config"
  echo "pnr: seed $seed stopped at the limit of $limit s, see $out/pnr.log" >&2
  grep -E "iter=[0-9]+ .*overuse=" "$out/pnr.log" | tail -n 3 >&2 || true
  exit 1
fi

# A timing miss ends nextpnr with status 1 after every output is written, and the report
# stage judges it. Any other failure leaves no usable result.
if [ "$status" -gt 1 ] || [ ! -s "$out/report.json" ] || [ ! -s "$out/routed.json" ]; then
  echo "pnr: seed $seed failed with status $status, see $out/pnr.log" >&2
  exit 1
fi
