#!/usr/bin/env bash
# Usage: tests/release/netlist_smoke.sh [scenario...]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
python=${PYTHON:-/usr/bin/python3}
out=build/netlist
# The untagged rate run, a run with the tool tags on and a tool disabled and enabled in
# traffic.
scenarios=("$@")
[ $# -eq 0 ] && scenarios=(line_rate_min tag_frames tool_switch_traffic)
run_limit=${NETLIST_RUN_LIMIT:-5400}
seed=${TOP_SEED:-7}
cells=${YOSYS_ECP5_CELLS:-/usr/local/share/yosys/ecp5}
started=$(date +%s)
for tool in yosys verilator; do
  command -v $tool > /dev/null || { echo "netlist: $tool not found"; exit 1; }
done
for file in common_sim.vh ccu2c_sim.vh; do
  [ -f "$cells/$file" ] || { echo "netlist: $cells/$file not found"; exit 1; }
done
mkdir -p "$out"

# SCENARIOS
# The tool ports tag from reset, and a write of TAG_CONTROL (0x0031) can clear the enables in
# bits 7:4, so the last such write tells whether a scenario sends tagged frames.
tagged=0
for scenario in "${scenarios[@]}"; do
  stimulus=tests/cases/$scenario/stimulus.txt
  if [ ! -f "$stimulus" ]; then
    echo "netlist: no scenario tests/cases/$scenario"
    exit 1
  fi
  if grep -q '^X ' "$stimulus"; then
    echo "netlist: $scenario resets a domain, which the netlist cannot do"
    exit 1
  fi
  control=$(awk '$1 == "W" && tolower($3) == "0031" { value = $4 } END { print value }' "$stimulus")
  enables=15
  [ -n "$control" ] && enables=$(( (16#$control >> 4) & 15 ))
  printf 'netlist: %s with tool tag enables %x\n' "$scenario" "$enables"
  [ "$enables" -ne 0 ] && tagged=$((tagged + 1))
done
if [ $tagged -eq 0 ]; then
  echo "netlist: no scenario of ${scenarios[*]} has a tagged tool"
  exit 1
fi

# NETLIST
# The full-size flow passes its own synthesis result. Otherwise the one of make synth is
# taken, and only when no RTL source is newer than it.
sources=$("$python" flow/filelist.py) || { echo "netlist: file list failed"; exit 1; }
netlist=${NPB_NETLIST:-build/synth/npb_top.json}
if [ ! -s "$netlist" ]; then
  echo "netlist: $netlist not found, run make synth first"
  exit 1
fi
if [ -z "${NPB_NETLIST:-}" ] && [ -n "$(find $sources flow/synth.sh -newer "$netlist")" ]; then
  echo "netlist: $netlist is older than the RTL, run make synth first"
  find $sources flow/synth.sh -newer "$netlist" | head -5
  exit 1
fi
echo "netlist: $netlist of $(date -r "$netlist" '+%F %T'), commit $(git rev-parse --short HEAD 2>/dev/null || echo unknown)"

# The netlist is renamed, so a wrapper can stand in for the RTL top with its reset hooks.
# Internal net names are dropped to keep the C++ that Verilator writes small.
if [ ! -s "$out/netlist.v" ] || [ "$netlist" -nt "$out/netlist.v" ]; then
  rm -f "$out/netlist.v"
  TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "read_json $netlist
hierarchy -top npb_top
opt_clean -purge
rename npb_top npb_top_netlist
tee -q -o $out/cells.txt stat
write_verilog -noattr $out/netlist.v.tmp" > /dev/null 2>&1 \
    || { tail -20 "$out/yosys.log"; echo "netlist: Verilog could not be written"; exit 1; }
  mv "$out/netlist.v.tmp" "$out/netlist.v"
fi

# Every primitive in the netlist must have a model here.
models="$cells/common_sim.vh $cells/ccu2c_sim.vh tests/release/DP16KD.v tests/release/netlist_top.sv sim/ecp5/IDDRX1F.v
  sim/ecp5/ODDRX1F.v sim/ecp5/DELAYG.v sim/ecp5/EHXPLLL.v"
unknown=$(awk '/ cells$/ { listing = 1; next } listing && NF == 2 && $1 ~ /^[0-9]+$/ { print $2 }' \
  "$out/cells.txt" | while read -r cell; do
  grep -q "^module \\\\\?$cell\b" $models || echo "$cell"; done)
if [ -n "$unknown" ]; then
  echo "netlist: no simulation model for: $unknown"
  exit 1
fi
awk '/ cells$/ { listing = 1 } listing && NF >= 2' "$out/cells.txt" | sed 's/^ */  /'

# BUILD
bench="tests/top/tb_pkg.sv tests/top/tb_rgmii_phy.sv tests/top/tb_rgmii_monitor.sv
  tests/top/tb_mdio_phy.sv tests/top/tb_owner_probe.sv tests/top/tb_top.sv"
if [ ! -x "$out/obj/tb_top" ] || [ -n "$(find "$out/netlist.v" $models $bench tests/release/netlist_smoke.sh -newer "$out/obj/tb_top")" ]; then
  # Unknown state starts at zero, as the configured device's LUT RAMs and block RAMs do.
  # Every flip-flop model carries its own initial value.
  echo "netlist: building into $out/obj"
  rm -rf "$out/obj"
  verilator --binary --timing -O3 -j "${NETLIST_JOBS:-3}" --x-assign 0 --x-initial 0 +define+NPB_NETLIST \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-SPECIFYIGN \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --output-split 20000 --output-groups 12 \
    --top-module tb_top --Mdir "$out/obj" -o tb_top -I"$cells" \
    $models "$out/netlist.v" $bench > "$out/build.log" 2>&1
  if [ $? -ne 0 ] || [ ! -x "$out/obj/tb_top" ]; then
    grep -m 20 "%Error" "$out/build.log" || tail -30 "$out/build.log"
    echo "netlist: build failed"
    exit 1
  fi
fi
built=$(date +%s)
echo "netlist: build step took $(( built - started )) s"

# RUN
failed=0
for scenario in "${scenarios[@]}"; do
  log=$out/$scenario.log
  begin=$(date +%s)
  timeout "$run_limit" "$out/obj/tb_top" +scenario="tests/cases/$scenario" +mdio \
    +verilator+seed+$seed > "$log" 2>&1
  status=$?
  score=$(grep -E "^$scenario: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
  grep -m 10 "MISMATCH\|%Error\|%Fatal" "$log" | sed 's/^/    /'
  if [ $status -eq 0 ] && [[ $score =~ \ 0\ failed$ ]]; then
    echo "PASS $scenario on the netlist: ${score#*: } in $(( $(date +%s) - begin )) s"
    continue
  fi
  [ $status -eq 124 ] && echo "netlist: no result after $run_limit s"
  echo "FAIL $scenario on the netlist: exit $status, ${score#*: }"
  failed=$((failed + 1))
done
echo "netlist: ${#scenarios[@]} scenarios, $failed failed, $(( $(date +%s) - built )) s after the build"
[ $failed -eq 0 ]
