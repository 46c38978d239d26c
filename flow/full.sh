#!/usr/bin/env bash
# Full-size build of the committed tree: synthesis, out-of-context timing, four seeds, reports, bitstream.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp PYTHON=${PYTHON:-/usr/bin/python3}

# A job takes one core, and two while a seed routes, so six jobs fit the machine's 15 cores.
jobs_max=${JOBS:-6}
out=build/full
src=$out/src
# Seed 1 for release 2.3, chosen before the release run: on this logic, synthesized with the
# crossbar flattened as here, seed 1 had the most core_clk slack of release 2.2 (0.93 ns in
# runs 31 and 32).
committed_seed=1
seeds="1 2 3 4"

# COMMITTED TREE
# Build from an export of HEAD, so edits in the working tree never reach a release result.
commit=$(git rev-parse HEAD) || { echo "full: not a git checkout" >&2; exit 1; }
rm -rf "$src" "$out/state"
mkdir -p "$src" "$out/state" "$out/logs"
git archive "$commit" | tar -x -C "$src" || { echo "full: cannot export $commit" >&2; exit 1; }
echo "$commit" > "$out/commit"
echo "full: commit $commit, $jobs_max jobs at a time, seeds stopped after ${NPB_SEED_LIMIT:-2700} s"

declare -A pid
run() {
  local name=$1
  shift
  while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do wait -n; done
  echo "full: start $name"
  ( "$@" > "$out/logs/$name.log" 2>&1; echo $? > "$out/state/$name" ) &
  pid[$name]=$!
}
passed() { [ "$(cat "$out/state/$1" 2>/dev/null)" = 0 ]; }

# SYNTHESIS
rtl=$(cd "$src" && $PYTHON flow/filelist.py | sed "s#^#$src/#" | tr '\n' ' ')
run synth "$src/flow/stage.sh" full-synth "$rtl $src/flow/synth.sh $src/flow/filelist.py $src/scripts/check_slices.py" "$out/synth/npb_top.json" \
  -- "$src/flow/synth.sh" "$out/synth"

# OUT-OF-CONTEXT TIMING AT 120 MHZ
# A third above core_clk, so the units keep margin for the full placement.
for unit in owner xbar parser; do
  dir=$out/ooc/$unit
  mkdir -p "$dir"
  list=$src/rtl/$unit/files.f
  sources=$(grep -v '^\s*#' "$list" | grep -v '^\s*$' | sed "s#^#$src/#" | tr '\n' ' ')
  run "ooc-$unit" "$src/flow/stage.sh" "full-ooc-$unit" "$sources $list $src/flow/ooc.sh" "$dir/report.json" \
    -- bash -c "$src/flow/ooc.sh npb_$unit $list 120 $dir || test \"\$(cat $dir/status 2>/dev/null)\" = 1"
done

# SLICE CHECK
# No register may be shared between slices or crossbar ports (runs/synth).
wait "${pid[synth]}"
if passed synth; then
  $PYTHON "$src/scripts/check_slices.py" "$out/synth/npb_top.json" --root "$src" > "$out/logs/slices.log" 2>&1
  echo $? > "$out/state/slices"
  tail -n 1 "$out/logs/slices.log"
fi

# FIT
# A netlist over the device's capacity never places, and the placer would spin for hours.
fits=no
if passed synth; then
  mkdir -p "$out/pack"
  "$src/flow/stage.sh" full-pack "$out/synth/npb_top.json $src/constraints/npb.lpf" "$out/pack/pack.log" \
    -- nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/synth/npb_top.json" \
       --lpf "$src/constraints/npb.lpf" --pack-only --log "$out/pack/pack.log" -q > "$out/logs/pack.log" 2>&1
  echo $? > "$out/state/pack"
  awk '/Device utilisation/ { table = 1 }
       table && $3 ~ /^[0-9]+\/$/ { used = $3 + 0; if (used > $4 + 0) { print "full: " $2 " " used " of " $4; over = 1 } }
       END { exit over || !table }' "$out/pack/pack.log" > "$out/logs/fit.log"
  echo $? > "$out/state/fit"
  cat "$out/logs/fit.log"
  passed pack && passed fit && fits=yes
fi

# PLACE AND ROUTE
if [ "$fits" = yes ]; then
  for seed in $seeds; do
    dir=$out/pnr/seed$seed
    run "pnr-$seed" "$src/flow/stage.sh" "full-pnr-$seed" "$out/synth/npb_top.json $src/constraints/npb.lpf $src/constraints/npb_floorplan.py $src/flow/pnr.sh" \
      "$dir/report.json" -- "$src/flow/pnr.sh" "$seed" "$out/synth/npb_top.json" "$dir"
  done
else
  rm -rf "$out/pnr"
  echo "full: no placement, the netlist did not synthesize or does not fit the device" >&2
fi

# VERIFICATION ON THE NETLIST
# Coverage, the netlist smoke test and the four-state run need only the netlist, so they run
# beside the seeds. Verilator's own process runs beside the compiler jobs, so the netlist
# build takes two jobs.
export NPB_NETLIST=$PWD/$out/synth/npb_top.json NETLIST_JOBS=2
for check in coverage netlist_smoke four_state; do
  script=$src/tests/release/$check.sh
  if [ -f "$script" ]; then
    run "$check" bash -c "cd $src && bash tests/release/$check.sh"
  else
    echo "full: tests/release/$check.sh does not exist in $commit, so $check did not run" >&2
    echo missing > "$out/state/$check"
  fi
done

# UNIT UTILIZATION
# Synthesis alone for the units that are timed in their own notes.
for unit in tap tool host; do
  dir=$out/ooc/$unit
  mkdir -p "$dir"
  list=$src/rtl/$unit/files.f
  sources=$(grep -v '^\s*#' "$list" | grep -v '^\s*$' | sed "s#^#$src/#" | tr '\n' ' ')
  run "unit-$unit" "$src/flow/stage.sh" "full-unit-$unit" "$sources $list" "$dir/utilization.txt" \
    -- yosys -q -l "$dir/synth.log" -p "read_slang -D SYNTHESIS --top npb_$unit $sources
synth_ecp5 -top npb_$unit -nowidelut
tee -q -o $dir/utilization.txt stat"
done
wait

# REPORTS
$PYTHON "$src/flow/report.py" --synth "$out/synth" --pack "$out/pack/pack.log" --ooc "$out/ooc" --pnr "$out/pnr" \
  --seeds "${seeds// /,}" --committed "$committed_seed" --output "$out/report.md"
echo $? > "$out/state/report"

# PICTURE AND BITSTREAM
# Never --spimode qspi: W1 and Y2 are flash D3 and D2 and carry MDC and MDIO.
seed_dir=$out/pnr/seed$committed_seed
if [ -s "$seed_dir/routed.json" ] && [ -s "$seed_dir/npb_top.config" ]; then
  $PYTHON "$src/flow/placement_png.py" "$seed_dir/routed.json" "$out/placement.png"
  echo $? > "$out/state/placement"
  "$src/flow/stage.sh" full-bitstream "$seed_dir/npb_top.config" "$out/npb_top.bit" \
    -- ecppack "$seed_dir/npb_top.config" "$out/npb_top.bit"
  echo $? > "$out/state/bitstream"
else
  echo "full: seed $committed_seed has no routed design, so there is no placement picture and no bitstream" >&2
fi

# RESULT
# A seed that misses counts against the aim of all four seeds, which the report judges with the
# requirements' bar, so the seeds' own stages do not set the status.
echo
echo "full: commit $commit"
status=0
for stage in synth slices pack fit ooc-owner ooc-xbar ooc-parser $(printf 'pnr-%s ' $seeds) unit-tap unit-tool unit-host \
    report placement bitstream coverage netlist_smoke four_state; do
  state=$(cat "$out/state/$stage" 2>/dev/null || echo "not run")
  if [ "$state" = 0 ]; then
    result=pass
  else
    result="FAIL ($state)"
    case $stage in pnr-*) ;; *) status=1 ;; esac
  fi
  printf '  %-14s %s\n' "$stage" "$result"
done
echo "full: report in $out/report.md"
grep -E '^- (bar|aim) ' "$out/report.md" 2>/dev/null || { echo "full: the report has no verdict" >&2; status=1; }
exit $status
