#!/usr/bin/env bash
# ============================================================
# fourstate.sh  Four-state reset simulation of the cluster
# ============================================================
# Run "scripts/fourstate.sh --skip-core-reset" to see the check fail on a cluster whose core reset is never applied.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${FOURSTATE_WORK:-$root/build/fourstate}
limit=${FOURSTATE_TIMEOUT:-120}
defines=()

# ------------------------------------------------------------
# Options
# ------------------------------------------------------------
while [ $# -gt 0 ]; do
  case "$1" in
    --skip-core-reset)
      defines+=(-DFOURSTATE_SKIP_CORE_RESET)
      shift
      ;;
    *)
      echo "FAIL fourstate: unknown option $1"
      exit 2
      ;;
  esac
done

mkdir -p "$work"

# ------------------------------------------------------------
# Clock gate model
# ------------------------------------------------------------
# The kit's Verilog has the RVT clock gate only, so the LVT name is given
# to a copy of its model in the work directory.
kit_seq="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "$kit_seq" ]; then
  echo "FAIL fourstate: missing $kit_seq"
  exit 1
fi
{
  echo '`timescale 1ns/10ps'
  sed -n '/^`ifdef _udp_def_altos_latch_$/,/^`endif$/p' "$kit_seq"
  echo '`celldefine'
  sed -n '/^module ICGx1_ASAP7_75t_R /,/^endmodule$/p' "$kit_seq" | sed 's/ICGx1_ASAP7_75t_R/ICGx1_ASAP7_75t_L/'
  echo '`endcelldefine'
} > "$work/icg_lvt.v"

# ------------------------------------------------------------
# Build
# ------------------------------------------------------------
rm -f "$work/fourstate.vvp"
if ! timeout "$limit" iverilog -g2012 -s fourstate_tb -o "$work/fourstate.vvp" "${defines[@]}" \
    "$work/icg_lvt.v" "$root"/rtl/macros/*.sv "$root"/rtl/*.sv "$root/tb/fourstate_tb.sv" \
    > "$work/build.log" 2>&1; then
  grep -v 'sorry: constant selects' "$work/build.log" | tail -20 || true
  echo "FAIL fourstate: build failed or timed out, see $work/build.log"
  exit 1
fi

# ------------------------------------------------------------
# Run
# ------------------------------------------------------------
status=0
timeout "$limit" vvp -n "$work/fourstate.vvp" > "$work/run.log" 2>&1 || status=$?
grep -E '^fourstate_tb:|^(PASS|FAIL) ' "$work/run.log" || true

if [ "$status" -eq 124 ]; then
  echo "FAIL fourstate: run timed out after $limit s"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q '^PASS fourstate' "$work/run.log"; then
  grep -q '^FAIL fourstate' "$work/run.log" || echo "FAIL fourstate: run ended without a verdict, see $work/run.log"
  exit 1
fi
