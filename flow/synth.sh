#!/usr/bin/env bash
# Synthesize the whole broker for the LFE5U-85F.
# usage: flow/synth.sh [OUTDIR]
set -euo pipefail
out=$(realpath -m "${1:-build/synth}")
cd "$(dirname "$0")/.."

mkdir -p "$out"
sources=$(${PYTHON:-/usr/bin/python3} flow/filelist.py | tr '\n' ' ')

# Every unit of a slice is synthesized as its own module and flattened only after mapping.
# Flattened first, opt_merge would merge identical registers that the four slices fill from
# one broadcast bus, and one slice's copy would feed the others across the die.
# scripts/check_slices.py lists those modules from the RTL and fails the netlist if a merge
# between slices or between crossbar ports happens again. The crossbar's ports are checked
# but not kept apart: kept, the same RTL missed core_clk on every seed that routed (runs/pnr,
# run 37). The $scopeinfo markers that flattening leaves are deleted, because they have no
# simulation model.
kept=$(${PYTHON:-/usr/bin/python3} scripts/check_slices.py --kept-modules slices | tr '\n' ' ')
TMPDIR=/tmp yosys -l "$out/synth.log" -q -p "
read_slang -D SYNTHESIS --top npb_top --keep-hierarchy $sources
hierarchy -top npb_top
setattr -mod -set keep_hierarchy 1 $kept
synth_ecp5 -top npb_top -nowidelut
setattr -mod -unset keep_hierarchy *
flatten
delete t:\$scopeinfo
clean
tee -q -o $out/utilization.txt stat
write_json $out/npb_top.json.tmp
"
mv "$out/npb_top.json.tmp" "$out/npb_top.json"
grep -E "LUT4|TRELLIS_FF|DP16KD|EHXPLLL|Number of cells" "$out/utilization.txt" | tail -n 12
