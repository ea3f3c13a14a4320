#!/usr/bin/env bash
# ============================================================
# scan_shift.sh  Gate-level scan flush of every chain
# ============================================================
# Run "scripts/scan_shift.sh engine --skip-flop 5" to see the check fail on a copy of the netlist in which
# one flop of chain 5 is bypassed.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
limit=${SCAN_TIMEOUT:-900}
damage=()

# ------------------------------------------------------------
# Arguments
# ------------------------------------------------------------
usage="usage: scan_shift.sh engine|cluster [--break-chain N | --skip-flop N] [netlist [engine netlist]]"
level=${1:-}
shift || true
netlists=()
while [ $# -gt 0 ]; do
  case "$1" in
    --break-chain) damage=(BREAK_CHAIN "${2:?$usage}"); shift 2 ;;
    --skip-flop)   damage=(SKIP_FLOP "${2:?$usage}"); shift 2 ;;
    -*)            echo "FAIL scan_shift: unknown option $1"; exit 2 ;;
    *)             netlists+=("$1"); shift ;;
  esac
done

case "$level" in
  engine)
    design=tdec_engine
    engine_netlist=${netlists[0]:-$root/build/tdec_engine/final.v}
    top_netlist=""
    ;;
  cluster)
    design=tdec_cluster
    top_netlist=${netlists[0]:-$root/build/tdec_cluster/final.v}
    engine_netlist=${netlists[1]:-$root/build/tdec_engine/final.v}
    ;;
  *)
    echo "FAIL scan_shift: $usage"
    exit 2
    ;;
esac
work=${SCAN_WORK:-$root/build/scan/$level}
engine_lef=${ENGINE_LEF:-$root/build/tdec_engine/views/tdec_engine.lef}

for tool in openroad yosys verilator python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL scan_shift: $tool is not on PATH"
    exit 1
  fi
done
for file in "$engine_netlist" $top_netlist ${top_netlist:+"$engine_lef"}; do
  if [ ! -f "$file" ]; then
    echo "FAIL scan_shift: missing $file"
    exit 1
  fi
done
kit="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"

rm -rf "$work"
mkdir -p "$work"
start=$SECONDS

# ------------------------------------------------------------
# Chain trace
# ------------------------------------------------------------
# Each netlist is traced on its own. The damage of a self-test goes into
# a copy of the netlist that holds the chain, after the trace, so the
# simulation is judged against the intact design.
trace() {
  local name=$1 netlist=$2 level_name=$3
  shift 3
  local status=0
  env LEVEL="$level_name" NETLIST="$netlist" ENGINE_LEF="$engine_lef" CHAIN_TABLE="$work/$name.table" "$@" \
    timeout "$limit" openroad -threads 4 -no_splash -exit "$root/scripts/scan_chains.tcl" \
    > "$work/trace_$name.log" 2>&1 || status=$?
  if [ "$status" -gt 1 ] || [ ! -s "$work/$name.table" ] || ! grep -q '^end ' "$work/$name.table"; then
    echo "FAIL scan_shift: chain trace of $netlist failed (exit $status), see $work/trace_$name.log"
    exit 1
  fi
  grep -E '^(PASS|FAIL) scan_chains|self-test' "$work/trace_$name.log" || true
}

engine_damage=()
top_damage=()
if [ ${#damage[@]} -gt 0 ]; then
  if [ "$level" = engine ]; then
    engine_damage=("${damage[0]}=${damage[1]}" WRITE_NETLIST="$work/engine_damaged.v")
  elif [ "${damage[1]}" -ge 128 ]; then
    top_damage=("${damage[0]}=${damage[1]}" WRITE_NETLIST="$work/top_damaged.v")
  else
    engine_damage=("${damage[0]}=$((damage[1] % 16))" WRITE_NETLIST="$work/engine_damaged.v")
  fi
fi

trace engine "$engine_netlist" tdec_engine "${engine_damage[@]}"
sources=("$engine_netlist")
[ ${#engine_damage[@]} -gt 0 ] && sources=("$work/engine_damaged.v")
header=(--table "$work/engine.table")
masters=("$work/engine.table.masters")
if [ "$level" = cluster ]; then
  trace top "$top_netlist" tdec_cluster "${top_damage[@]}"
  if [ ${#top_damage[@]} -gt 0 ]; then
    sources+=("$work/top_damaged.v")
  else
    sources+=("$top_netlist")
  fi
  header=(--table "$work/top.table" --engine-table "$work/engine.table")
  masters+=("$work/top.table.masters")
fi
for file in "${sources[@]}"; do
  if [ ! -s "$file" ]; then
    echo "FAIL scan_shift: missing $file"
    exit 1
  fi
done

python3 "$root/scripts/scan/shift_setup.py" header "${header[@]}" --output "$work/chains.svh"

# ------------------------------------------------------------
# Cell models
# ------------------------------------------------------------
# Combinational cells come from the kit's Liberty, read without -lib so
# that Yosys keeps their functions. Any corner serves.
libraries=()
for vt in LVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    libraries+=("$(ls "$kit"/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*)")
  done
done
if ! timeout "$limit" yosys -q -p "$(printf 'read_liberty -ignore_miss_func %s; ' "${libraries[@]}") write_verilog -noattr $work/cells_liberty.v" \
    > "$work/yosys.log" 2>&1; then
  echo "FAIL scan_shift: cell models from Liberty failed, see $work/yosys.log"
  exit 1
fi
python3 "$root/scripts/scan/shift_setup.py" models --liberty "$work/cells_liberty.v" \
  --known tdec_engine fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 \
  --output "$work/cells_other.v" "${masters[@]}"

# ------------------------------------------------------------
# Build
# ------------------------------------------------------------
defines=()
[ "$level" = cluster ] && defines=(-DSCAN_CLUSTER)
build_start=$SECONDS

# The flush itself runs for about a second, so the C++ is compiled
# without optimization to shorten the build.
if ! timeout "$limit" verilator --binary --timing -j 4 --top-module scan_shift_tb --timescale 1ns/1ps \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING -Wno-MULTITOP -Wno-LATCH -Wno-COMBDLY \
    -Mdir "$work/obj" -I"$work" "${defines[@]}" \
    "$work/cells_liberty.v" "$work/cells_other.v" "$root"/rtl/macros/*.sv "${sources[@]}" \
    "$root/tb/scan/scan_shift_tb.sv" > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "FAIL scan_shift: build failed or timed out, see $work/build.log"
  exit 1
fi
build_time=$((SECONDS - build_start))

# ------------------------------------------------------------
# Run
# ------------------------------------------------------------
run_start=$SECONDS
status=0
timeout "$limit" "$work/obj/Vscan_shift_tb" > "$work/run.log" 2>&1 || status=$?
grep -E '^FAIL ' "$work/run.log" | head -20 || true
if [ "$status" -eq 124 ]; then
  echo "FAIL scan_shift $design: run timed out after $limit s"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q '^PASS scan_shift' "$work/run.log"; then
  grep -q '^FAIL scan_shift' "$work/run.log" || echo "FAIL scan_shift $design: run ended without a verdict, see $work/run.log"
  exit 1
fi
echo "$(grep '^PASS scan_shift' "$work/run.log" | sed "s/^PASS scan_shift/PASS scan_shift $design/"), build $build_time s, run $((SECONDS - run_start)) s, total $((SECONDS - start)) s"
