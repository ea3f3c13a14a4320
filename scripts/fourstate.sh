#!/usr/bin/env bash
# ============================================================
# fourstate.sh  Four-state simulations of the cluster in Icarus Verilog
# ============================================================
# Two benches, each run on its own, on a cluster of --engines N engines (6, 7 or 8, default 8):
#   scripts/fourstate.sh            reset check (tb/fourstate_tb.sv): control outputs known from reset on
#   scripts/fourstate.sh --decode   decode check (tb/fourstate_decode_tb.sv): the words of every frame of a
#                                   case of tests/cases and every register read known and as expected
#                                   (--case NAME, default short)
# --rtl DIR builds from another copy of rtl/ (macros in DIR/macros), for a run on a changed design.
# Run "scripts/fourstate.sh --skip-core-reset" to see the reset check fail on a cluster whose core reset is
# never applied.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
limit=${FOURSTATE_TIMEOUT:-120}
defines=()
bench=fourstate_tb
check=fourstate
case_name=short
engines=8
rtl=$root/rtl
plusargs=()

# ------------------------------------------------------------
# Options
# ------------------------------------------------------------
while [ $# -gt 0 ]; do
  case "$1" in
    --skip-core-reset)
      defines+=(-DFOURSTATE_SKIP_CORE_RESET)
      shift
      ;;
    --decode)
      bench=fourstate_decode_tb
      check=fourstate-decode
      shift
      ;;
    --case)
      [ $# -ge 2 ] || { echo "FAIL fourstate: --case needs a name"; exit 2; }
      case_name=$2
      shift 2
      ;;
    --engines)
      [ $# -ge 2 ] || { echo "FAIL fourstate: --engines needs a count"; exit 2; }
      engines=$2
      shift 2
      ;;
    --rtl)
      [ $# -ge 2 ] || { echo "FAIL fourstate: --rtl needs a folder"; exit 2; }
      rtl=$(cd "$2" && pwd)
      shift 2
      ;;
    *)
      echo "FAIL fourstate: unknown option $1"
      exit 2
      ;;
  esac
done

case "$engines" in
  6|7|8) ;;
  *) echo "FAIL $check: NUM_ENGINES $engines is not 6, 7 or 8"; exit 2 ;;
esac
defines+=(-P "$bench.NUM_ENGINES=$engines")
if [ "$bench" = fourstate_decode_tb ]; then
  work=${FOURSTATE_WORK:-$root/build/fourstate_decode/engines_$engines}
  plusargs+=("+case=$case_name")
  if [ ! -f "$root/tests/cases/$case_name.info" ]; then
    echo "FAIL $check: no case $case_name in tests/cases"
    exit 1
  fi
else
  work=${FOURSTATE_WORK:-$root/build/fourstate/engines_$engines}
fi
if [ ! -d "$rtl/macros" ] || ! ls "$rtl"/*.sv > /dev/null 2>&1; then
  echo "FAIL $check: no RTL in $rtl"
  exit 1
fi

mkdir -p "$work"

# ------------------------------------------------------------
# Clock gate model
# ------------------------------------------------------------
# The kit's Verilog has the RVT clock gate only, so the LVT name is given
# to a copy of its model in the work directory.
kit_seq="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "$kit_seq" ]; then
  echo "FAIL $check: missing $kit_seq"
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
rm -f "$work/$bench.vvp"
if ! timeout "$limit" iverilog -g2012 -s "$bench" -o "$work/$bench.vvp" "${defines[@]}" \
    "$work/icg_lvt.v" "$rtl"/macros/*.sv "$rtl"/*.sv "$root/tb/$bench.sv" \
    > "$work/build.log" 2>&1; then
  grep -v 'sorry: constant selects' "$work/build.log" | tail -20 || true
  echo "FAIL $check: build failed or timed out, see $work/build.log"
  exit 1
fi

# ------------------------------------------------------------
# Run
# ------------------------------------------------------------
status=0
(cd "$root" && timeout "$limit" vvp -n "$work/$bench.vvp" "${plusargs[@]}") > "$work/run.log" 2>&1 || status=$?
grep -E "^$bench:|^(PASS|FAIL) " "$work/run.log" || true

if [ "$status" -eq 124 ]; then
  echo "FAIL $check: run timed out after $limit s"
  exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q "^PASS $check:" "$work/run.log"; then
  grep -q "^FAIL $check:" "$work/run.log" || echo "FAIL $check: run ended without a verdict, see $work/run.log"
  exit 1
fi
