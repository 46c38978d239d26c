#!/usr/bin/env bash
# Pack the synthesized broker for the LFE5U-85F-8BG381 with the real constraints.
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/pack
mkdir -p "$out"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
  --json build/synth/npb_top.json --lpf constraints/npb.lpf \
  --pack-only --log "$out/pack.log" -q

grep -A40 "Device utilisation" "$out/pack.log" | grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|EHXPLLL|TRELLIS_IO|DCCA" \
  || { echo "pack: no utilisation table in $out/pack.log" >&2; exit 1; }
